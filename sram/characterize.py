#!/usr/bin/env python3
"""Characterize the SRAM macro at one corner with the memory compiler's characterizer.

Every ngspice run is kept in the pieces folder under the hash of its decks, and a
run found there is read back in place of simulating it again. A stopped
characterization therefore resumes at the simulation that it was in.
"""

import argparse
import datetime
import hashlib
import json
import os
import re
import shutil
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
    simulate = stimuli.run_sim
    log = open(args.log, "a")

    def run_sim(self, name):
        decks = [os.path.join(OPTS.openram_temp, name)]
        text = open(decks[0]).read()
        tidy(decks[0], text)
        text = open(decks[0]).read()
        for include in re.findall(r"^\.include\s+\"?([^\"\s]+)\"?", text, re.M | re.I):
            decks.append(include)
        # paths are taken out, so that a clone elsewhere finds the same pieces
        digest = hashlib.sha256()
        for path in decks:
            content = open(path).read().replace(OPTS.openram_temp, "WORK/").replace(models, "MODELS")
            digest.update(content.encode())
        key = digest.hexdigest()[:20]
        piece = os.path.join(pieces, f"{key}.lis")
        result = os.path.join(OPTS.openram_temp, "timing.lis")
        title = text.splitlines()[0].lstrip("* ").strip()
        if os.path.exists(piece):
            shutil.copyfile(piece, result)
            log.write(f"{datetime.datetime.now():%H:%M:%S} {args.corner} {key} kept: {title}\n")
            log.flush()
            return
        start = time.time()
        simulate(self, name)
        shutil.copyfile(result, piece + ".new")
        os.replace(piece + ".new", piece)
        log.write(f"{datetime.datetime.now():%H:%M:%S} {args.corner} {key} {time.time() - start:.0f} s: {title}\n")
        log.flush()

    # ngspice would keep every node of the macro, so only the measured nodes are saved. The step limit of 10 ps is raised to 100 ps, since the error control
    # sets the step at the edges, and KLU takes the place of the default solver.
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
            if line.strip().lower() == ".end" and measured:
                lines.append(".save " + " ".join(sorted(measured)))
            match = re.match(r"^\.TRAN 10p (\S+) 0n 10p UIC$", line)
            if match:
                line = f".TRAN 10p {match.group(1)} 0n 100p UIC\n.OPTIONS KLU"
            lines.append(line)
        with open(path, "w") as handle:
            handle.write("\n".join(lines) + "\n")

    stimuli.run_sim = run_sim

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
