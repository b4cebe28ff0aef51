#!/usr/bin/env python3
"""Read delay and read-data window of the SRAM macro at one corner, on one netlist.

Two decks, each in its own folder:

slow         port 0 writes 0x0000ffff to address 0 and 0xffff0000 to address 255. Port 1
             reads address 0 and, after a long low phase, address 255, so that each read
             finishes before the next rising edge whatever its delay. It gives the read
             delay from the falling clock edge and the fall of dout1 with the precharge
             after the next rising edge.
back-to-back port 1 reads address 0 and address 255 in consecutive cycles of the block's
             13.02 ns clock, as the tap memories are read. It gives the window in which
             the first word stands at dout1 before the next read's precharge takes it.

dout1[0] and dout1[31] carry 0/1 and 1/0 for the two words, so both directions are seen.
The script prints a table and fails when a deck does not finish, a measurement is missing
or the slow deck does not read back the written words.
"""
import argparse
import os
import re
import subprocess
import sys
import time

CELL = "sky130_sram_1kbyte_1rw1r_32x256_8"
PERIOD = 13.02
HALF = PERIOD / 2
RAMP = 0.15
LOAD_FF = 17.3
WRITE_EDGES = (1.0, 1.0 + PERIOD, 1.0 + 2 * PERIOD)
SETTLE = 4.0
BITS = range(31, -1, -1)
# the single deck: low phase of its read, time kept after the deselect edge, and
# the supply ramp of a start without an operating point
SINGLE_LOW = 14.0
SINGLE_AFTER = 8.0
SUPPLY_RAMP = 1.0
START_SHIFT = 3.0


def corner_of(name):
    match = re.fullmatch(r"(ss|tt|ff)_(n?\d+)C_(\d)v(\d+)", name)
    if not match:
        sys.exit(f"cannot read the corner name {name}, expected for example ss_100C_1v60")
    process, temperature, volts, hundredths = match.groups()
    return process, float(temperature.replace("n", "-")), float(f"{volts}.{hundredths}")


def pwl(points, vdd):
    text = " ".join(f"{t:.3f}n {v * vdd:g}" for t, v in points)
    return f"pwl({text})"


def clock(rises, falls_after, vdd):
    points = [(0.0, 0)]
    for rise, high in zip(rises, falls_after):
        points += [(rise, 0), (rise + RAMP, 1), (rise + RAMP + high, 1), (rise + 2 * RAMP + high, 0)]
    return pwl(points, vdd)


def step(at, first, vdd):
    return pwl([(0.0, first), (at, first), (at + RAMP, 1 - first)], vdd)


def deck(corner, netlist, models, kind, start="op", period=PERIOD, phase=HALF):
    process, temperature, vdd = corner_of(corner)
    high = phase - RAMP
    shift = 0.0 if start == "op" else START_SHIFT
    write_rises = [WRITE_EDGES[0] + shift + count * period for count in range(3)]
    if kind == "slow":
        # reads at the second write edge and after a low phase of 20 ns
        read_rises = [write_rises[1], write_rises[1] + phase + 20.0]
    else:
        read_rises = [write_rises[1], write_rises[2], write_rises[2] + period]
    read_falls = [rise + phase for rise in read_rises]
    stop = read_falls[1] + 20.0 if kind == "slow" else read_rises[2] + SETTLE + 4.0
    mid = vdd / 2
    change_write = write_rises[1] - 3.0
    change_read = read_rises[1] - 3.0

    def level(at, first):
        # with a ramped supply, an input at 1 ramps with it
        points = [(0.0, first), (at, first), (at + RAMP, 1 - first)]
        if start == "ramp" and first == 1:
            points = [(0.0, 0), (SUPPLY_RAMP, 1)] + points[1:]
        return pwl(points, vdd)

    supply = f"pwl(0 0 {SUPPLY_RAMP:g}n {vdd:g})" if start == "ramp" else f"{vdd:g}"
    lines = [
        f"* {CELL} read window, {kind}, {corner}" + ("" if start == "op" else f", start {start}")
        + ("" if (period, phase) == (PERIOD, HALF) else f", period {period:g} ns, high {phase:g} ns"),
        f'.lib "{models}" {process}',
        f'.include "{netlist}"',
        f".temp {temperature:g}",
        ".options klu",
        "",
        f"vvdd vdd 0 {supply}",
        # port 0 writes at the first two edges and deselects at the third
        f"vclk0 clk0 0 {clock(write_rises, [high] * 3, vdd)}",
        f"vclk1 clk1 0 {clock(read_rises, [high] * len(read_rises), vdd)}",
        f"vdr dr 0 {level(change_write, 0)}",
        f"vdf df 0 {level(change_write, 1)}",
        f"va0 a0 0 {level(change_write, 0)}",
        f"vcsb0 csb0 0 {level(write_rises[2] - 3.0, 0)}",
        f"vweb0 web0 0 {level(write_rises[2] - 3.0, 0)}",
        f"vcsb1 csb1 0 {level(change_write, 1)}",
        f"va1 a1 0 {level(change_read, 0)}",
        "",
        "xsram " + " ".join(["dr"] * 16 + ["df"] * 16),
        "+ " + " ".join(["a0"] * 8 + ["a1"] * 8) + " csb0 csb1 web0 clk0 clk1 vdd vdd vdd vdd",
        "+ " + " ".join(f"z{bit}" for bit in BITS),
        "+ " + " ".join(f"q{bit}" for bit in BITS),
        f"+ vdd 0 {CELL}",
    ]
    lines += [f"cq{bit} q{bit} 0 {LOAD_FF:g}f" for bit in BITS]
    # q0 carries 1 for address 0 and 0 for address 255, q31 the reverse
    first_fall, second_fall = read_falls[0], read_falls[1]
    second_rise = read_rises[1]
    lines += [
        "",
        f".meas tran first_q0 trig v(clk1) val={mid:g} fall=1 targ v(q0) val={mid:g} rise=1 td={first_fall - 1:.3f}n",
        f".meas tran gone_q0 trig v(clk1) val={mid:g} rise=2 targ v(q0) val={mid:g} fall=1 td={second_rise - 1:.3f}n",
        f".meas tran second_q31 trig v(clk1) val={mid:g} fall=2 targ v(q31) val={mid:g} rise=1 td={second_rise - 1:.3f}n",
        f".meas tran peak_q0 max v(q0) from={first_fall:.3f}n to={second_rise + SETTLE:.3f}n",
        f".meas tran peak_q31 max v(q31) from={second_fall:.3f}n to={stop:.3f}n",
    ]
    if kind == "slow":
        lines += [
            f".meas tran held_q0 find v(q0) at={second_rise - 0.1:.3f}n",
            f".meas tran held_q31 find v(q31) at={second_rise - 0.1:.3f}n",
            f".meas tran end_q0 find v(q0) at={stop - 0.1:.3f}n",
            f".meas tran end_q31 find v(q31) at={stop - 0.1:.3f}n",
        ]
    lines += [
        ".save v(clk1) v(q31) v(q0)",
        f".tran 10p {stop:.3f}n 0 100p{' uic' if start == 'ramp' else ''}",
        ".end",
        "",
    ]
    return "\n".join(lines), vdd


def deck_single(corner, netlist, models, start):
    """One write of all ones to word 255 (row 127, column 63, the far corner of the
    array), one read of it with a long low phase, then one deselect edge."""
    process, temperature, vdd = corner_of(corner)
    high = HALF - RAMP
    base = 1.0 if start == "op" else 1.0 + START_SHIFT
    write_rises = [base, base + PERIOD]
    read_rises = [base + PERIOD, base + PERIOD + HALF + SINGLE_LOW]
    read_falls = [rise + HALF for rise in read_rises]
    stop = read_rises[1] + SINGLE_AFTER
    mid = vdd / 2

    def level(points):
        # with a ramped supply, an input at 1 ramps with it
        if start == "ramp" and points[0][1] == 1:
            points = [(0.0, 0), (SUPPLY_RAMP, 1)] + points[1:]
        return pwl(points, vdd)

    supply = f"pwl(0 0 {SUPPLY_RAMP:g}n {vdd:g})" if start == "ramp" else f"{vdd:g}"
    lines = [
        f"* {CELL} read window, single, {corner}, start {start}",
        f'.lib "{models}" {process}',
        f'.include "{netlist}"',
        f".temp {temperature:g}",
        ".options klu",
        "",
        f"vvdd vdd 0 {supply}",
        f"vclk0 clk0 0 {clock(write_rises, [high] * 2, vdd)}",
        f"vclk1 clk1 0 {clock(read_rises, [high] * 2, vdd)}",
        # port 0 writes at the first edge and is deselected at the second
        f"vcsb0 csb0 0 {level([(0.0, 0), (write_rises[1] - 3.0, 0), (write_rises[1] - 3.0 + RAMP, 1)])}",
        f"vweb0 web0 0 {level([(0.0, 0), (write_rises[1] - 3.0, 0), (write_rises[1] - 3.0 + RAMP, 1)])}",
        # port 1 reads at its first edge and is deselected at the second
        f"vcsb1 csb1 0 {level([(0.0, 0), (read_rises[0] + 3.0, 0), (read_rises[0] + 3.0 + RAMP, 1)])}",
        "",
        "xsram " + " ".join(["vdd"] * 32),
        "+ " + " ".join(["vdd"] * 16) + " csb0 csb1 web0 clk0 clk1 vdd vdd vdd vdd",
        "+ " + " ".join(f"z{bit}" for bit in BITS),
        "+ " + " ".join(f"q{bit}" for bit in BITS),
        f"+ vdd 0 {CELL}",
    ]
    lines += [f"cq{bit} q{bit} 0 {LOAD_FF:g}f" for bit in BITS]
    lines.append("")
    for bit in BITS:
        lines += [
            f".meas tran read_q{bit} trig v(clk1) val={mid:g} fall=1 targ v(q{bit}) val={mid:g} rise=1 td={read_falls[0] - 1:.3f}n",
            f".meas tran gone_q{bit} trig v(clk1) val={mid:g} rise=2 targ v(q{bit}) val={mid:g} fall=1 td={read_rises[1] - 1:.3f}n",
            f".meas tran held_q{bit} find v(q{bit}) at={read_rises[1] - 0.1:.3f}n",
            f".meas tran end_q{bit} find v(q{bit}) at={stop - 0.1:.3f}n",
        ]
    lines += [
        ".save v(clk1) " + " ".join(f"v(q{bit})" for bit in BITS),
        f".tran 10p {stop:.3f}n 0 100p{' uic' if start == 'ramp' else ''}",
        ".end",
        "",
    ]
    return "\n".join(lines), vdd


def finished(log):
    # ngspice prints its run statistics only at the end of a whole run
    if not os.path.exists(log):
        return None
    with open(log, errors="replace") as handle:
        for line in handle:
            match = re.match(r"^Total elapsed time \(seconds\) = ([0-9.]+)", line)
            if match:
                return float(match.group(1)) / 60
    return None


def run(folder, text, threads):
    folder = os.path.abspath(folder)
    os.makedirs(folder, exist_ok=True)
    path = os.path.join(folder, "deck.sp")
    log = os.path.join(folder, "deck.log")

    # a finished run of the same deck is read back in place of simulating it again
    kept = None
    if os.path.exists(path):
        with open(path) as handle:
            if handle.read() == text:
                kept = finished(log)
    if kept is not None:
        code, minutes = 0, kept
    else:
        with open(path, "w") as handle:
            handle.write(text)
        with open(os.path.join(folder, ".spiceinit"), "w") as handle:
            handle.write("set ng_nomodcheck\n")
            handle.write(f"set num_threads={threads}\n")
        if os.path.exists(log):
            os.remove(log)
        started = time.time()
        result = subprocess.run(["ngspice", "-b", "-o", log, "deck.sp"], cwd=folder,
                                stdout=subprocess.DEVNULL, stderr=subprocess.STDOUT)
        code, minutes = result.returncode, (time.time() - started) / 60
    values = {}
    if not os.path.exists(log):
        return code or 1, minutes, values
    with open(log, errors="replace") as handle:
        for line in handle:
            match = re.match(r"^(\w+)\s*=\s*([-+0-9.eE]+)", line)
            if match:
                values[match.group(1)] = float(match.group(2))
    return code, minutes, values


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--corner", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--models", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--kind", choices=("slow", "back-to-back", "single"), required=True)
    parser.add_argument("--start", choices=("op", "ramp"), default="op",
                        help="from the operating point, or from a supply ramp without one")
    parser.add_argument("--period", type=float, default=PERIOD, help="clock period of the slow and back-to-back decks, ns")
    parser.add_argument("--high", type=float, help="high phase of the read clock, ns (default half the period)")
    parser.add_argument("--threads", type=int, default=1)
    args = parser.parse_args()
    if args.kind == "single":
        return main_single(args)

    phase = args.high if args.high is not None else args.period / 2
    text, vdd = deck(args.corner, os.path.abspath(args.netlist), args.models, args.kind, args.start,
                     args.period, phase)
    code, minutes, values = run(args.work, text, args.threads)
    failed = []
    if code != 0:
        failed.append(f"the simulator ended with status {code}")
    wanted = ["first_q0", "gone_q0", "second_q31", "peak_q0", "peak_q31"]
    if args.kind == "slow":
        wanted += ["held_q0", "held_q31", "end_q0", "end_q31"]
    for name in wanted:
        if name not in values:
            failed.append(f"{name} is missing from {args.work}/deck.log")
    print(f"read window {args.corner} {args.kind}: {args.netlist}, {minutes:.1f} min, {args.threads} thread(s)")
    for name in wanted:
        if name in values:
            value = values[name]
            shown = f"{value * 1e9:8.3f} ns" if not name.startswith(("peak", "held", "end")) else f"{value:8.3f} V"
            print(f"  {name:<12} {shown}")
    if args.kind == "slow" and not failed:
        low, high = 0.1 * vdd, 0.9 * vdd
        if not (values["held_q0"] > high and values["held_q31"] < low
                and values["end_q0"] < low and values["end_q31"] > high):
            failed.append("the slow deck did not read back the written words")
    if "first_q0" in values and "gone_q0" in values:
        # window of the first word, counted from the rising edge of the next read
        opens = values["first_q0"] * 1e9 + phase - args.period
        closes = values["gone_q0"] * 1e9
        print(f"  window       dout1 valid from {opens:+.3f} to {closes:+.3f} ns about the next rising edge")
    for line in failed:
        print(f"  {line}")
    print(f"read window {args.corner} {args.kind}: {'FAIL' if failed else 'done'}")
    return 1 if failed else 0


def main_single(args):
    text, vdd = deck_single(args.corner, os.path.abspath(args.netlist), args.models, args.start)
    code, minutes, values = run(args.work, text, args.threads)
    failed = []
    if code != 0:
        failed.append(f"the simulator ended with status {code}")
    for prefix in ("read", "held", "end"):
        for bit in BITS:
            if f"{prefix}_q{bit}" not in values:
                failed.append(f"{prefix}_q{bit} is missing from {args.work}/deck.log")
    print(f"read window {args.corner} single, start {args.start}: {args.netlist}, "
          f"{minutes:.1f} min, {args.threads} thread(s)")
    low, high = 0.1 * vdd, 0.9 * vdd
    print(f"  {'bit':>4} {'read':>10} {'gone':>10} {'held':>8} {'end':>8}")
    for bit in BITS:
        cells = []
        for prefix in ("read", "gone"):
            value = values.get(f"{prefix}_q{bit}")
            stays = prefix == "gone" and values.get(f"end_q{bit}", 0) > high
            cells.append(f"{value * 1e9:7.3f} ns" if value is not None else "      held" if stays else "   missing")
        for prefix in ("held", "end"):
            value = values.get(f"{prefix}_q{bit}")
            cells.append(f"{value:6.3f} V" if value is not None else " missing")
        print(f"  {bit:>4} " + " ".join(cells))
        held, end = values.get(f"held_q{bit}"), values.get(f"end_q{bit}")
        if held is not None and held < high:
            failed.append(f"dout1[{bit}] did not hold the written 1 until the deselect edge")
        # after the deselect edge the word either stays or falls; in between is undecided
        if end is not None and low <= end <= high:
            failed.append(f"dout1[{bit}] stands at {end:.3f} V {SINGLE_AFTER:g} ns after the deselect edge")
        if end is not None and end < low and f"gone_q{bit}" not in values:
            failed.append(f"dout1[{bit}] fell after the deselect edge, but gone_q{bit} is missing")
    reads = [values[f"read_q{bit}"] for bit in BITS if f"read_q{bit}" in values]
    gones = [values[f"gone_q{bit}"] for bit in BITS if f"gone_q{bit}" in values]
    ends = [values[f"end_q{bit}"] for bit in BITS if f"end_q{bit}" in values]
    if reads:
        worst = max(BITS, key=lambda bit: values.get(f"read_q{bit}", 0))
        print(f"  slowest bit  dout1[{worst}], {max(reads) * 1e9:.3f} ns from the falling edge, "
              f"{max(reads) * 1e9 - HALF:+.3f} ns about a rising edge 6.51 ns after it")
    if gones:
        print(f"  gone         {min(gones) * 1e9:.3f} to {max(gones) * 1e9:.3f} ns after the deselect edge")
    if ends and min(ends) > high:
        print(f"  held         every bit still stands {SINGLE_AFTER:g} ns after the deselect edge")
    for line in failed:
        print(f"  {line}")
    print(f"read window {args.corner} single, start {args.start}: {'FAIL' if failed else 'done'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
