#!/usr/bin/env python3
"""Bad case for sram-margin: a copy of a layout's DEF in which the first cell on every
SRAM read-data net, where it is a buffer or an inverter, is swapped for the same kind
at drive 1, as weak read buffers would leave it. Cells keep their places and pins, so
the layout's parasitics still apply."""
import argparse
import re
import sys

WEAK = re.compile(r"^(sky130_fd_sc_hd__(?:buf|clkbuf|inv|clkinv))_(\d+)$")
READ_PIN = re.compile(r"^dout1\[\d+\]$")


def statements(lines, start, end):
    """DEF statements between the lines starting with start and end, as (first, last) line numbers."""
    inside = False
    first = None
    for number, line in enumerate(lines):
        text = line.strip()
        if text.startswith(start):
            inside = True
            continue
        if inside and text.startswith(end):
            return
        if not inside:
            continue
        if first is None and text.startswith("- "):
            first = number
        if first is not None and text.endswith(";"):
            yield first, number
            first = None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_in")
    parser.add_argument("def_out")
    parser.add_argument("--macro", default="sky130_sram_1kbyte_1rw1r_32x256_8")
    args = parser.parse_args()
    lines = open(args.def_in).read().split("\n")

    masters = {}
    where = {}
    for first, last in statements(lines, "COMPONENTS", "END COMPONENTS"):
        words = " ".join(lines[first:last + 1]).split()
        masters[words[1]] = words[2]
        where[words[1]] = first
    srams = {name for name, master in masters.items() if master == args.macro}
    if not srams:
        sys.exit(f"no {args.macro} instance in {args.def_in}")

    chosen = {}
    read_nets = 0
    for first, last in statements(lines, "NETS", "END NETS"):
        text = " ".join(lines[first:last + 1])
        pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text.split("+")[0])
        if not any(inst in srams and READ_PIN.match(pin) for inst, pin in pins):
            continue
        read_nets += 1
        loads = [inst for inst, pin in pins if inst not in srams and inst != "PIN"]
        if not loads:
            continue
        match = WEAK.match(masters.get(loads[0], ""))
        if match and match.group(2) != "1":
            chosen[loads[0]] = f"{match.group(1)}_1"
    if read_nets != 32 * len(srams) or not chosen:
        sys.exit(f"{read_nets} sram read nets and {len(chosen)} cells to weaken in {args.def_in}")

    for name, weak in chosen.items():
        number = where[name]
        lines[number] = re.sub(rf"(-\s+{re.escape(name)}\s+)\S+", lambda m: m.group(1) + weak, lines[number], count=1)
    open(args.def_out, "w").write("\n".join(lines))
    print(f"weakened {len(chosen)} cells on {read_nets} sram read nets of {len(srams)} srams")


if __name__ == "__main__":
    main()
