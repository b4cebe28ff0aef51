#!/usr/bin/env python3
"""Characterize the SRAM macro at one corner with the memory compiler's characterizer.

Every ngspice run is kept in the pieces folder under the hash of its decks, and a
run found there is read back in place of simulating it again. A stopped
characterization therefore resumes at the simulations that it was in. Every deck
runs in a folder of its own with the same start-up file, whether the characterizer
asks for it or it was started ahead.
"""

import argparse
import atexit
import datetime
import hashlib
import inspect
import json
import os
import re
import shutil
import signal
import subprocess
import sys
import time


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--corner", required=True, help="view corner, such as ss_100C_1v60")
    parser.add_argument("--process", required=True, help="SS, TT or FF")
    parser.add_argument("--vdd", type=float, required=True)
    parser.add_argument("--temp", type=float, required=True)
    parser.add_argument("--netlist", required=True, help="the macro's netlist as ngspice reads it")
    parser.add_argument("--models", required=True, help="the kit's combined sky130.lib.spice")
    parser.add_argument("--slews", required=True, help="input slews in ns, comma separated")
    parser.add_argument("--loads", required=True, help="output loads in fF, comma separated")
    parser.add_argument("--pieces", required=True, help="folder of finished simulations")
    parser.add_argument("--work", required=True)
    parser.add_argument("--lib", required=True, help="Liberty file to write")
    parser.add_argument("--log", required=True, help="one line for each simulation")
    parser.add_argument("--ahead", type=int, default=3, help="decks simulated in the background at once")
    args = parser.parse_args()

    work = os.path.abspath(args.work) + "/"
    out = os.path.join(work, "lib") + "/"
    pieces = os.path.abspath(args.pieces)
    os.makedirs(out, exist_ok=True)
    os.makedirs(pieces, exist_ok=True)
    os.environ["SRAM_VIEW_RUN"] = json.dumps({
        "process": args.process, "vdd": args.vdd, "temp": args.temp, "work": work, "out": out,
        "slews_ns": [float(value) for value in args.slews.split(",")],
        "loads_ff": [float(value) for value in args.loads.split(",")]})

    import openram
    sys.argv = [sys.argv[0]]
    (OPTS, _) = openram.parse_args()
    OPTS.top_process = "memchar"
    openram.init_openram(config_file=os.path.join(os.path.dirname(os.path.abspath(__file__)), "openram_config.py"),
                         is_unit_test=False)

    # the combined models, in place of the ngspice folder that the compiler's technology names
    from openram import tech
    models = os.path.abspath(args.models)
    for process in tech.spice["fet_libraries"]:
        tech.spice["fet_libraries"][process] = [[models, process.lower()]]

    from openram.characterizer import stimuli
    log = open(args.log, "a")
    ahead = os.path.join(work, "ahead")
    running = {}
    queued = []
    atexit.register(lambda: [entry[0].kill() for entry in running.values()])
    signal.signal(signal.SIGTERM, lambda number, frame: sys.exit(f"stopped by signal {number}"))
    signal.signal(signal.SIGHUP, lambda number, frame: sys.exit(f"stopped by signal {number}"))
    version = subprocess.run([OPTS.spice_exe, "-v"], capture_output=True, text=True).stdout
    version = re.search(r"ngspice-\S+", version)
    if not version:
        sys.exit(f"no version from {OPTS.spice_exe} -v")
    release = os.path.join(os.path.dirname(os.path.dirname(os.path.dirname(models))), ".config", "nodeinfo.json")
    setup = version.group(0) + open(release).read()
    compiler = os.path.dirname(os.path.abspath(openram.__file__))

    def note(key, text, title):
        log.write(f"{datetime.datetime.now():%H:%M:%S} {args.corner} {key} {text}: {title}\n")
        log.flush()

    def prepare(name):
        """Tidy the deck that the characterizer wrote and return its key, decks and title."""
        decks = [os.path.join(OPTS.openram_temp, name)]
        tidy(decks[0], open(decks[0]).read())
        # every run reads the kit's models in ngspice's own mode, as the sign-off does, and
        # not in the HSPICE mode that the characterizer sets for its own runs
        with open(os.path.join(OPTS.openram_temp, ".spiceinit"), "w") as handle:
            handle.write("set ng_nomodcheck\n")
        text = open(decks[0]).read()
        for include in re.findall(r"^\.include\s+\"?([^\"\s]+)\"?", text, re.M | re.I):
            decks.append(include)
        # paths are taken out, so that a clone elsewhere finds the same pieces; the
        # simulator's version and start-up file and the kit's release are part of the key
        digest = hashlib.sha256(setup.encode())
        spiceinit = os.path.join(os.path.dirname(decks[0]), ".spiceinit")
        if os.path.exists(spiceinit):
            digest.update(open(spiceinit, "rb").read())
        for path in decks:
            content = open(path).read().replace(OPTS.openram_temp, "WORK/").replace(models, "MODELS")
            content = content.replace(compiler, "COMPILER")
            digest.update(content.encode())
        return digest.hexdigest()[:20], decks, text.splitlines()[0].lstrip("* ").strip()

    def keep(key, result):
        """Keep the measurements of a finished run, or stop on a run that did not finish."""
        text = open(result, errors="replace").read()
        if "Total analysis time" not in text:
            sys.exit(f"the simulation behind {result} did not finish")
        lines = [line.strip() for line in text.splitlines() if re.match(r"^\s*[A-Za-z_]\w*\s*=\s*\S", line)]
        piece = os.path.join(pieces, f"{key}.lis")
        with open(piece + ".new", "w") as handle:
            handle.write("\n".join(lines) + "\n")
        os.replace(piece + ".new", piece)

    def launch(key, folder, title):
        process = subprocess.Popen([OPTS.spice_exe, "-b", "-o", os.path.join(folder, "timing.lis"),
                                    os.path.join(folder, "stim.sp")], cwd=folder,
                                   stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL)
        running[key] = (process, folder, title, time.time())

    def reap(block_on=None):
        """Keep finished decks as pieces and start queued ones while slots are free."""
        while True:
            for key, (process, folder, title, begun) in list(running.items()):
                if process.poll() is not None:
                    del running[key]
                    # the characterizer takes exit status 1 from ngspice as warnings only
                    if process.returncode not in (0, 1):
                        sys.exit(f"ngspice failed on the deck in {folder}")
                    keep(key, os.path.join(folder, "timing.lis"))
                    note(key, f"{time.time() - begun:.0f} s", title)
            while queued and len(running) < args.ahead:
                launch(*queued.pop(0))
            if block_on is None or block_on not in running:
                return
            time.sleep(10)

    def start_ahead(name):
        """Queue the deck just written, to be read when the characterizer asks for it."""
        key, decks, title = prepare(name)
        if os.path.exists(os.path.join(pieces, f"{key}.lis")) or key in running or \
                any(entry[0] == key for entry in queued):
            return key, title
        folder = os.path.join(ahead, key)
        os.makedirs(folder, exist_ok=True)
        spiceinit = os.path.join(os.path.dirname(decks[0]), ".spiceinit")
        if os.path.exists(spiceinit):
            shutil.copyfile(spiceinit, os.path.join(folder, ".spiceinit"))
        text = open(decks[0]).read()
        for include in decks[1:]:
            if os.path.dirname(include) == os.path.normpath(OPTS.openram_temp) and include.endswith("_meas.sp"):
                copy = os.path.join(folder, os.path.basename(include))
                shutil.copyfile(include, copy)
                text = text.replace(include, copy)
        with open(os.path.join(folder, "stim.sp"), "w") as handle:
            handle.write(text)
        queued.append((key, folder, title))
        reap()
        return key, title

    def run_sim(self, name):
        key, title = start_ahead(name)
        piece = os.path.join(pieces, f"{key}.lis")
        if not os.path.exists(piece):
            for index, entry in enumerate(queued):
                if entry[0] == key:
                    launch(*queued.pop(index))
                    break
            reap(block_on=key)
        else:
            note(key, "kept", title)
        shutil.copyfile(piece, os.path.join(OPTS.openram_temp, "timing.lis"))

    stimuli.run_sim = run_sim

    # decks that do not depend on each other are started together: the second read port
    # at the first feasible period, every grid point at the minimum period, both leakage
    # decks, and in the minimum-period bisection the two periods that could come next
    from openram.characterizer import delay
    from openram.characterizer.charutils import relative_compare
    grid = delay.simulate_loads_and_slews
    leakage = delay.run_power_simulation
    attempt = delay.try_period

    def simulate_loads_and_slews(self, load_slews, leakage_offset):
        self.targ_read_ports = self.read_ports
        self.targ_write_ports = self.write_ports
        for load, slew in load_slews:
            self.set_load_slew(load, slew)
            self.write_delay_stimulus()
            start_ahead(self.delay_stim_sp)
        return grid(self, load_slews, leakage_offset)

    def run_power_simulation(self):
        for trim in (False, True):
            self.write_power_stimulus(trim=trim)
            start_ahead(self.power_stim_sp)
        return leakage(self)

    def try_period(self, feasible_delays):
        caller = inspect.currentframe().f_back.f_locals
        if {"lb_period", "ub_period", "target_period"} <= caller.keys():
            target = self.period
            lower, upper = caller["lb_period"], caller["ub_period"]
            for passed in (True, False):
                low, high = (lower, target) if passed else (target, upper)
                if not relative_compare(high, low, error_tolerance=0.05):
                    self.period = 0.5 * (high + low)
                    self.write_delay_stimulus()
                    start_ahead(self.delay_stim_sp)
            self.period = target
        return attempt(self, feasible_delays)

    feasible = delay.find_feasible_period_one_port

    def find_feasible_period_one_port(self, port):
        if port == self.read_ports[0]:
            for other in self.read_ports[1:]:
                self.targ_write_ports = [self.write_ports[0]]
                self.targ_read_ports = [other]
                self.period = float(tech.spice["feasible_period"])
                self.write_delay_stimulus()
                start_ahead(self.delay_stim_sp)
            self.targ_write_ports = []
            self.targ_read_ports = []
        return feasible(self, port)

    delay.find_feasible_period_one_port = find_feasible_period_one_port
    delay.simulate_loads_and_slews = simulate_loads_and_slews
    delay.run_power_simulation = run_power_simulation
    delay.try_period = try_period

    # ngspice would keep every node of the macro, so only the measured nodes are saved.
    # The step limit of 10 ps is raised to 100 ps, since the error control sets the step
    # at the edges, and KLU takes the place of the default solver.
    def tidy(path, text):
        measured = set()
        for include in re.findall(r"^\.include\s+\"?([^\"\s]+)\"?", text, re.M | re.I):
            if include.endswith("_meas.sp"):
                measured |= {"%s(%s)" % (kind.lower(), node.lower()) for kind, node in
                             re.findall(r"\b([vViI])\(\s*([^)\s,]+)\s*\)", open(include).read())}
        lines = []
        for line in text.splitlines():
            if line.strip().lower() in (".plot v(*)", ".probe v(*)"):
                continue
            if line.strip().lower() == ".end" and measured and not re.search(r"^\.save ", text, re.M):
                lines.append(".save " + " ".join(sorted(measured)))
            match = re.match(r"^\.TRAN 10p (\S+) 0n 10p UIC$", line)
            if match:
                line = f".TRAN 10p {match.group(1)} 0n 100p UIC\n.OPTIONS KLU"
            lines.append(line)
        with open(path, "w") as handle:
            handle.write("\n".join(lines) + "\n")

    from openram.characterizer import fake_sram, lib
    sram = fake_sram(name=OPTS.output_name, word_size=OPTS.word_size, num_words=OPTS.num_words,
                     write_size=OPTS.write_size, num_banks=OPTS.num_banks, words_per_row=OPTS.words_per_row,
                     num_spare_rows=OPTS.num_spare_rows, num_spare_cols=OPTS.num_spare_cols)
    sram.generate_pins()
    sram.setup_multiport_constants()
    OPTS.netlist_only = True
    OPTS.check_lvsdrc = False
    OPTS.trim_netlist = False

    lib(out_dir=out, sram=sram, sp_file=os.path.abspath(args.netlist), use_model=False)
    written = [name for name in os.listdir(out) if name.endswith(".lib")]
    if len(written) != 1:
        sys.exit(f"expected one Liberty file in {out}, found {written}")
    shutil.copyfile(os.path.join(out, written[0]), args.lib)
    openram.end_openram()


if __name__ == "__main__":
    main()
