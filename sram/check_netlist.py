#!/usr/bin/env python3
"""Compare every device size of the rewritten netlist with the kit's device in ngspice.

Each size is driven with the same gate ramp in two decks, one with the kit's
subcircuit and one with the rewritten wrapper, in saturation, in the linear region,
with the body biased and with a multiplier of 4, and the drain and source currents
are measured at fixed times. Any difference beyond the solver's noise fails.
"""

import argparse
import os
import re
import subprocess
import sys
import tempfile

TIMES_NS = [0.2, 0.55, 1.0, 1.45, 1.8, 2.2, 2.55, 3.0]


def sizes_of(rewritten):
    sizes = []
    for line in open(rewritten):
        match = re.match(r"\* (dev\d+): (\S+) ?(.*)$", line)
        if match:
            sizes.append((match.group(1), match.group(2), match.group(3)))
    if not sizes:
        sys.exit(f"no device sizes listed in {rewritten}")
    return sizes


# bias cases: drain-source voltage, source-bulk voltage and multiplier
CASES = {"sat": ("vdd", 0.0, 1), "lin": ("0.1", 0.0, 1), "body": ("vdd", 0.6, 1), "mult": ("vdd", 0.0, 4)}


def deck(path, models, corner, vdd, temp, include, sizes, wrapped):
    with open(path, "w") as out:
        out.write("* device sizes against the kit\n")
        out.write(f".lib \"{models}\" {corner}\n")
        if include:
            out.write(f".include \"{include}\"\n")
        out.write(f".temp {temp}\n")
        out.write(f"vg g 0 pwl(0 0 0.5n 0 1n {vdd} 1.5n {vdd} 2n 0 2.5n {vdd} 3n 0)\n")
        for tag, cell, params in sizes:
            for case, (drain, body, multiplier) in CASES.items():
                name = f"{tag}_{case}"
                device = f"{tag} m={multiplier}" if wrapped else f"{cell} {params} m={multiplier}"
                swing = vdd if drain == "vdd" else float(drain)
                if "pfet" in cell:
                    out.write(f"vs_{name} s_{name} 0 {vdd}\nvd_{name} d_{name} 0 {vdd - swing}\n")
                    out.write(f"vb_{name} b_{name} 0 {vdd + body}\n")
                    out.write(f"x_{name} d_{name} g s_{name} b_{name} {device}\n")
                else:
                    out.write(f"vs_{name} s_{name} 0 0\nvd_{name} d_{name} 0 {swing}\n")
                    out.write(f"vb_{name} b_{name} 0 {-body}\n")
                    out.write(f"x_{name} d_{name} g s_{name} b_{name} {device}\n")
        out.write(".tran 5p 3.2n\n")
        for tag, _, _ in sizes:
            for case in CASES:
                for index, time in enumerate(TIMES_NS):
                    out.write(f".meas tran id_{tag}_{case}_{index} find i(vd_{tag}_{case}) at={time}n\n")
                    out.write(f".meas tran is_{tag}_{case}_{index} find i(vs_{tag}_{case}) at={time}n\n")
        out.write(".end\n")


def measures(path, work):
    log = path + ".log"
    result = subprocess.run(["ngspice", "-b", "-o", log, path], cwd=work,
                            stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL)
    text = open(log).read()
    if result.returncode != 0 or "error" in text.lower():
        sys.exit(f"ngspice failed on {path}, see {log}")
    values = dict(re.findall(r"^(i[ds]_dev\d+_[a-z]+_\d+)\s*=\s*(\S+)", text, re.M))
    return {key: float(value) for key, value in values.items()}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--models", required=True)
    parser.add_argument("--corner", required=True)
    parser.add_argument("--vdd", type=float, required=True)
    parser.add_argument("--temp", type=float, required=True)
    parser.add_argument("--rewritten", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--tolerance", type=float, default=1e-6, help="relative, with 1 pA as the floor")
    args = parser.parse_args()

    os.makedirs(args.work, exist_ok=True)
    # the start-up file of the characterization runs
    with open(os.path.join(args.work, ".spiceinit"), "w") as handle:
        handle.write("set ng_nomodcheck\n")
    sizes = sizes_of(args.rewritten)
    kit = os.path.join(args.work, "kit.sp")
    wrapped = os.path.join(args.work, "wrapped.sp")
    deck(kit, args.models, args.corner.lower(), args.vdd, args.temp, None, sizes, False)
    deck(wrapped, args.models, args.corner.lower(), args.vdd, args.temp, os.path.abspath(args.rewritten), sizes, True)
    reference = measures(kit, args.work)
    candidate = measures(wrapped, args.work)
    expected = 2 * len(sizes) * len(CASES) * len(TIMES_NS)
    if len(reference) != expected or set(reference) != set(candidate):
        sys.exit(f"expected {expected} measures in each deck, read {len(reference)} and {len(candidate)}")

    worst = max(abs(candidate[key] - reference[key]) / max(abs(reference[key]), 1e-12) for key in reference)
    misses = [key for key in reference
              if abs(candidate[key] - reference[key]) > args.tolerance * max(abs(reference[key]), 1e-12)]
    print(f"netlist {args.corner}: {len(sizes)} device sizes, {expected} currents, worst relative difference {worst:.2e}")
    for key in misses[:10]:
        print(f"  {key}: kit {reference[key]:.6e}, rewritten {candidate[key]:.6e}")
    if misses:
        print(f"netlist {args.corner}: FAIL, {len(misses)} currents differ")
        sys.exit(1)
    print(f"netlist {args.corner}: PASS")


if __name__ == "__main__":
    main()
