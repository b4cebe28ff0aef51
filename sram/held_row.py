#!/usr/bin/env python3
import argparse
import hashlib
import os
import re
import subprocess
import sys
import time

CELL = "sky130_sram_1kbyte_1rw1r_32x256_8"
PERIOD_NS = 13.02
FIRST_EDGE_NS = 3.0
INPUT_DELAY_NS = 2.0
RAMP_NS = 0.25
SAMPLE_AHEAD_NS = 0.2
WORD_BITS = 32
ADDRESS_BITS = 8
MASK_BITS = 4
ROWS = 128
COLUMNS = 64
RAIL_FRACTION = 0.1
CYCLES = 8

# tap pair 14 is written into row 7, which the read of pair 15 left selected
ROW = 7
EVEN = 2 * ROW
ODD = 2 * ROW + 1
PATTERN = 0x5A5AA5A5
MASK = (1 << WORD_BITS) - 1
REFERENCE_ADDRESS = 2 * (ROW + 1)
REFERENCE_WORD = 0x0FF0C33C

ARRAY = "xsram.xbank0.xbitcell_array.xbitcell_array"


def corner_of(name):
    match = re.fullmatch(r"(ss|tt|ff|sf|fs)_(n?\d+)C_(\d)v(\d+)", name)
    if not match:
        sys.exit(f"cannot read the corner name {name}, expected for example ss_100C_1v60")
    process, temperature, volts, hundredths = match.groups()
    return process, float(temperature.replace("n", "-")), float(f"{volts}.{hundredths}")


def bits_of(value, count=WORD_BITS):
    return [(value >> bit) & 1 for bit in range(count)]


def cell_of(address, bit):
    return address >> 1, 2 * bit + (address & 1)


def storage(row, column, side):
    return f"v({ARRAY}.xbit_r{row}_c{column}.{side})"


def edge(cycle):
    return FIRST_EDGE_NS + cycle * PERIOD_NS


def before(cycle):
    return edge(cycle) - SAMPLE_AHEAD_NS


class Wave:
    def __init__(self, node, level):
        self.node = node
        self.level = level
        self.points = [(0.0, level)]

    def step(self, midpoint, level):
        if level == self.level:
            return
        start = midpoint - RAMP_NS / 2
        self.points += [(start, self.level), (start + RAMP_NS, level)]
        self.level = level

    def card(self):
        pairs = " ".join(f"{moment:.4f}n {level:.4g}" for moment, level in self.points)
        return f"v{self.node} {self.node} 0 pwl({pairs})"


def schedule(deselect):
    inverse = ~PATTERN & MASK
    port0 = [("write", EVEN, PATTERN), ("write", ODD, inverse), ("write", REFERENCE_ADDRESS, REFERENCE_WORD),
             ("write", EVEN, inverse), ("write", ODD, PATTERN), ("idle", ODD, None),
             ("read", REFERENCE_ADDRESS, None), ("read", EVEN, None)]

    # port-1 clock edges, as the read gate lets them through
    port1 = {2: ("read", EVEN), 6: ("read", EVEN), 7: ("read", ODD)}
    if deselect:
        port1[3] = ("idle", EVEN)
    return port0, port1


def stimulus(vdd, deselect):
    port0, port1 = schedule(deselect)

    def change(cycle):
        return 0.0 if cycle == 0 else edge(cycle - 1) + INPUT_DELAY_NS

    waves = []
    clock0 = Wave("clk0", 0.0)
    clock1 = Wave("clk1", 0.0)
    for cycle in range(CYCLES):
        clock0.step(edge(cycle), vdd)
        clock0.step(edge(cycle) + PERIOD_NS / 2, 0.0)
        if cycle in port1:
            clock1.step(edge(cycle), vdd)
            clock1.step(edge(cycle) + PERIOD_NS / 2, 0.0)
    waves += [clock0, clock1]

    # port 0
    operation, address, word = port0[0]
    select0 = Wave("csb0", 0.0 if operation != "idle" else vdd)
    enable0 = Wave("web0", 0.0 if operation == "write" else vdd)
    address0 = [Wave(f"addr0_{bit}", level * vdd) for bit, level in enumerate(bits_of(address, ADDRESS_BITS))]
    data0 = [Wave(f"din0_{bit}", level * vdd) for bit, level in enumerate(bits_of(word))]
    for cycle, (operation, address, word) in enumerate(port0[1:], 1):
        moment = change(cycle)
        select0.step(moment, vdd if operation == "idle" else 0.0)
        enable0.step(moment, 0.0 if operation == "write" else vdd)
        for wave, level in zip(address0, bits_of(address, ADDRESS_BITS)):
            wave.step(moment, level * vdd)
        if word is not None:
            for wave, level in zip(data0, bits_of(word)):
                wave.step(moment, level * vdd)
    waves += [select0, enable0] + address0 + data0

    # port 1, selected from its first read on. The control raises csb1 for its deselect edge only.
    select1 = Wave("csb1", vdd)
    address1 = [Wave(f"addr1_{bit}", level * vdd) for bit, level in enumerate(bits_of(EVEN, ADDRESS_BITS))]
    for cycle in sorted(port1):
        operation, address = port1[cycle]
        moment = change(cycle)
        select1.step(moment, vdd if operation == "idle" else 0.0)
        if operation == "idle":
            select1.step(change(cycle + 1), 0.0)
        for wave, level in zip(address1, bits_of(address, ADDRESS_BITS)):
            wave.step(moment, level * vdd)
    waves += [select1] + address1
    return waves


def expectations():
    """Stored and read values that every sequence must show, with the time of each check."""
    inverse = ~PATTERN & MASK
    snapshots = {
        "written": (before(3), {EVEN: PATTERN, ODD: inverse, REFERENCE_ADDRESS: REFERENCE_WORD}, "state"),
        "half_selected": (before(4), {EVEN: inverse, ODD: inverse}, "state"),
        "held": (before(6), {EVEN: inverse, ODD: PATTERN, REFERENCE_ADDRESS: REFERENCE_WORD}, "rails"),
    }
    reads = [("dout1", 2, EVEN, PATTERN), ("dout1", 6, EVEN, inverse), ("dout1", 7, ODD, PATTERN),
             ("dout0", 6, REFERENCE_ADDRESS, REFERENCE_WORD), ("dout0", 7, EVEN, inverse)]
    return snapshots, reads


# word line, its enable, precharge and one column's port-1 bit lines, while clk1 is stopped
WATCHED = {
    "wl_en1": "v(xsram.wl_en1)",
    "wl1_row": f"v(xsram.xbank0.wl_1_{ROW})",
    "wl0_row": f"v(xsram.xbank0.wl_0_{ROW})",
    "p_en_bar1": "v(xsram.p_en_bar1)",
    "bl1": "v(xsram.xbank0.bl_1_0)",
    "br1": "v(xsram.xbank0.br_1_0)",
}
WATCH_TIMES = {"after_read": before(3), "writing": before(4), "held": before(6)}


def deck(corner, netlist, models, deselect):
    process, temperature, vdd = corner_of(corner)
    snapshots, reads = expectations()
    ports = ([f"din0_{bit}" for bit in reversed(range(WORD_BITS))]
             + [f"addr0_{bit}" for bit in reversed(range(ADDRESS_BITS))]
             + [f"addr1_{bit}" for bit in reversed(range(ADDRESS_BITS))]
             + ["csb0", "csb1", "web0", "clk0", "clk1"]
             + ["vccd1"] * MASK_BITS
             + [f"dout0_{bit}" for bit in reversed(range(WORD_BITS))]
             + [f"dout1_{bit}" for bit in reversed(range(WORD_BITS))]
             + ["vccd1", "0"])
    name = "control" if deselect else "hazard"
    lines = [f"* {CELL} port-0 write into the row held by port 1, {name}, {corner}",
             f".lib \"{os.path.abspath(models)}\" {process}",
             f".include \"{os.path.abspath(netlist)}\"",
             f".temp {temperature:g}",
             f"vvccd1 vccd1 0 {vdd}"]
    lines += [wave.card() for wave in stimulus(vdd, deselect)]
    lines.append(f"xsram {' '.join(ports)} {CELL}")

    saved = set()
    cells = {(ROW, column) for column in range(COLUMNS)}
    cells |= {cell_of(REFERENCE_ADDRESS, bit) for bit in range(WORD_BITS)}
    for tag, (moment, _, _) in snapshots.items():
        for row, column in sorted(cells):
            for side in ("q", "q_bar"):
                node = storage(row, column, side)
                saved.add(node)
                lines.append(f".meas tran {tag}_r{row}_c{column}_{side} find {node} at={moment:.4f}n")
    for port, cycle, address, _ in reads:
        for bit in range(WORD_BITS):
            node = f"v({port}_{bit})"
            saved.add(node)
            lines.append(f".meas tran {port}_{cycle}_{bit} find {node} at={before(cycle + 1):.4f}n")

    # write time of every cell of the row, from the falling clock edge that opens its word line
    for column in range(COLUMNS):
        cycle = 3 if column % 2 == 0 else 4
        lines.append(f".meas tran flip_c{column} when {storage(ROW, column, 'q')}={storage(ROW, column, 'q_bar')} "
                     f"cross=1 td={edge(cycle) + PERIOD_NS / 2:.4f}n")

    for signal, node in WATCHED.items():
        saved.add(node)
        for label, moment in WATCH_TIMES.items():
            lines.append(f".meas tran {signal}_{label} find {node} at={moment:.4f}n")
    for bound in ("min", "max"):
        lines.append(f".meas tran wl1_row_{bound} {bound} {WATCHED['wl1_row']} "
                     f"from={edge(3) + PERIOD_NS / 2:.4f}n to={before(6):.4f}n")

    # Every cell starts at zero and the operating point is skipped. A solved operating point
    # leaves the whole array at its metastable point, and the transient then crawls while the
    # cells resolve. With the cells held by initial conditions the solve takes longer still.
    for row in range(ROWS):
        for column in range(COLUMNS):
            lines.append(f".ic {storage(row, column, 'q')}=0 {storage(row, column, 'q_bar')}={vdd}")

    lines.append(".save " + " ".join(sorted(saved)))
    lines.append(".options klu")
    lines.append(f".tran 10p {edge(CYCLES):.4f}n 0 100p uic")
    lines.append(".end")
    return "\n".join(lines) + "\n"


def simulate(folder, text, netlist):
    """Run the deck, or read back a finished run of the same deck on the same netlist."""
    os.makedirs(folder, exist_ok=True)
    log = os.path.join(folder, "deck.log")
    digest = hashlib.sha256(text.encode())
    with open(netlist, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    key_path = os.path.join(folder, "deck.key")
    kept = os.path.exists(key_path) and open(key_path).read().strip() == digest.hexdigest()
    elapsed = None
    if not kept:
        for path in (log, key_path):
            if os.path.exists(path):
                os.remove(path)
        with open(os.path.join(folder, ".spiceinit"), "w") as handle:
            handle.write("set ng_nomodcheck\n")
        with open(os.path.join(folder, "deck.sp"), "w") as handle:
            handle.write(text)
        started = time.time()
        result = subprocess.run(["ngspice", "-b", "-o", log, "deck.sp"], cwd=folder,
                                stdout=subprocess.DEVNULL, stderr=subprocess.PIPE, text=True)
        elapsed = time.time() - started
    output = open(log, errors="replace").read() if os.path.exists(log) else ""
    values = {name.lower(): float(value) for name, value in
              re.findall(r"^\s*(\w+)\s*=\s*([-+]?\d[\d.]*(?:e[-+]?\d+)?)", output, re.M | re.I)}
    problems = [line.strip() for line in output.splitlines()
                if re.search(r"\berror\b|failed|abort|timestep too small|singular matrix", line, re.I)]
    if not kept:
        problems += [line.strip() for line in result.stderr.splitlines()
                     if re.search(r"\berror\b|failed|abort", line, re.I)]
        if result.returncode != 0:
            problems.insert(0, f"exit status {result.returncode}")
    finished = re.search(r"^Total elapsed time \(seconds\) = *([\d.]+)", output, re.M)
    if not finished:
        problems.append("no analysis statistics, the run did not finish")
    elif not kept and result.returncode == 0:
        with open(key_path, "w") as handle:
            handle.write(digest.hexdigest() + "\n")
    if elapsed is None:
        elapsed = float(finished.group(1)) if finished else 0.0
    return values, problems, elapsed, kept, log


def word_of(levels):
    return sum(level << bit for bit, level in enumerate(levels))


def judge(values, vdd):
    snapshots, reads = expectations()
    failures = []
    worst_rail = 0.0
    low, high = RAIL_FRACTION * vdd, (1 - RAIL_FRACTION) * vdd

    for tag, (moment, words, rule) in snapshots.items():
        cycle = round((moment + SAMPLE_AHEAD_NS - FIRST_EDGE_NS) / PERIOD_NS) - 1
        label = f"cells at the end of cycle {cycle} ({moment:.2f} ns)"
        for address, word in words.items():
            held, wrong, missing = [], [], []
            for bit, level in enumerate(bits_of(word)):
                row, column = cell_of(address, bit)
                true = values.get(f"{tag}_r{row}_c{column}_q")
                false = values.get(f"{tag}_r{row}_c{column}_q_bar")
                if true is None or false is None:
                    missing.append(bit)
                    held.append(0)
                    continue
                held.append(int(true > false))
                one, zero = (true, false) if level else (false, true)
                if rule == "rails":
                    worst_rail = max(worst_rail, vdd - one, zero)
                    if one < high or zero > low:
                        wrong.append(bit)
                elif one < vdd / 2 or zero > vdd / 2:
                    wrong.append(bit)
            if missing:
                failures.append(f"{label}, word {address}: no value for bits {' '.join(map(str, missing))}")
            if wrong:
                failures.append(f"{label}, word {address}: cells hold {word_of(held):#010x}, written {word:#010x}, "
                                f"{len(wrong)} bits wrong: {' '.join(map(str, wrong))}")

    worst_read = 0.0
    for port, cycle, address, word in reads:
        read, wrong, missing = [], [], []
        for bit, level in enumerate(bits_of(word)):
            value = values.get(f"{port}_{cycle}_{bit}")
            if value is None:
                missing.append(bit)
                read.append(0)
                continue
            read.append(int(value > vdd / 2))
            worst_read = max(worst_read, vdd - value if level else value)
            if (value < high) if level else (value > low):
                wrong.append(bit)
        if missing:
            failures.append(f"read of word {address} in cycle {cycle}: no value of {port} for bits "
                            f"{' '.join(map(str, missing))}")
        if wrong:
            failures.append(f"read of word {address} in cycle {cycle}: {port} {word_of(read):#010x}, "
                            f"written {word:#010x}, {len(wrong)} bits wrong: {' '.join(map(str, wrong))}")

    # a cell that crossed over and fell back counts as not written
    written = {cell_of(address, bit)[1] for address, word in snapshots["held"][1].items() if address >> 1 == ROW
               for bit, level in enumerate(bits_of(word))
               if values.get(f"held_r{ROW}_c{cell_of(address, bit)[1]}_{'q' if level else 'q_bar'}", 0.0) >= high}
    flips = []
    for column in sorted(written):
        moment = values.get(f"flip_c{column}")
        if moment is not None:
            cycle = 3 if column % 2 == 0 else 4
            flips.append((moment * 1e9 - edge(cycle) - PERIOD_NS / 2, column))
    unmeasured = sorted(written - {column for _, column in flips})
    if unmeasured:
        failures.append(f"no write time for the cells of row {ROW} in columns {' '.join(map(str, unmeasured))}")
    return failures, worst_rail, worst_read, max(flips) if flips else None


def main():
    parser = argparse.ArgumentParser(description="Write through port 0 into the row that port 1 holds "
                                                 "selected with its clock stopped, and read it back.")
    parser.add_argument("--corner", required=True, help="such as ss_100C_1v60")
    parser.add_argument("--netlist", required=True, help="the macro's netlist as sram/netlist.py writes it")
    parser.add_argument("--models", required=True, help="the kit's combined sky130.lib.spice")
    parser.add_argument("--work", required=True, help="folder for the decks and the simulator's logs")
    args = parser.parse_args()
    sys.stdout.reconfigure(line_buffering=True)

    _, temperature, vdd = corner_of(args.corner)
    for path in (args.netlist, args.models):
        if not os.path.isfile(path):
            sys.exit(f"held row {args.corner}: {path} does not exist")
    print(f"held row {args.corner}: row {ROW} (words {EVEN} and {ODD}), reference word {REFERENCE_ADDRESS}, "
          f"{vdd} V, {temperature:g} C")
    print(f"  netlist {args.netlist}")

    verdicts = {}
    for name, deselect in (("hazard", False), ("control", True)):
        folder = os.path.join(args.work, name)
        values, problems, elapsed, kept, log = simulate(folder, deck(args.corner, args.netlist, args.models, deselect),
                                                        args.netlist)
        failures, worst_rail, worst_read, slowest = judge(values, vdd)
        failures = problems[:10] + failures
        verdicts[name] = not failures
        run = f"{elapsed / 60:.1f} min{', kept from an earlier run' if kept else ''}"
        print(f"  {name:<8} {'PASS' if not failures else 'FAIL'}  {run}, log {log}")
        write_time = f"{slowest[0]:.3f} ns after the clock fall (c{slowest[1]})" if slowest else "none"
        print(f"           held cells within {worst_rail * 1000:.0f} mV of their rails, read bits within "
              f"{worst_read * 1000:.0f} mV, slowest cell of row {ROW} written {write_time}")
        watched = "  ".join(f"{signal} " + "/".join(
            f"{values[f'{signal}_{label}']:.2f}" if f"{signal}_{label}" in values else "none"
            for label in WATCH_TIMES) for signal in WATCHED)
        print(f"           after read, writing, held (V): {watched}")
        bounds = [values.get(f"wl1_row_{bound}") for bound in ("min", "max")]
        if None not in bounds:
            print(f"           wl_1_{ROW} between {bounds[0]:.3f} and {bounds[1]:.3f} V while clk1 is stopped")
        for line in failures:
            print(f"    {line}")

    passed = all(verdicts.values())
    print(f"held row {args.corner}: {'PASS' if passed else 'FAIL'}")
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
