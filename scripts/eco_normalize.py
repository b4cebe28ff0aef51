#!/usr/bin/env python3
"""Undo the inverter pairs of a metal-only reset change in a flat netlist.

Each listed register sits between a spare inverter ahead of D and one behind Q, and
so holds the complement of its bit with the other reset value. The copy written here
takes both inverters out and gives the flip-flop the other reset kind, which is the
same function in functional mode, so that the equivalence check can pair it with
the register of the patched RTL. The scan data loads on Q then see the true value,
which functional mode does not read.
"""
import argparse
import re
import sys

INSTANCE = re.compile(r"^ (sky130_fd_sc_hd__\w+) (\S+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(([^()]*?)\s*\)")
SWAP = {
    "sky130_fd_sc_hd__sdfrtp_1": ("sky130_fd_sc_hd__sdfstp_1", "RESET_B", "SET_B"),
    "sky130_fd_sc_hd__sdfstp_1": ("sky130_fd_sc_hd__sdfrtp_1", "SET_B", "RESET_B"),
}
INVERTER_INPUTS = {"inv_2": ["A"], "nand2_2": ["A", "B"], "nor2_2": ["A"], "a21oi_2": ["B1"]}


def escaped(name):
    return "\\" + name + " " if re.search(r"[^\w]", name) else name


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--registers", nargs="+", required=True, help="output nets of the changed registers")
    parser.add_argument("--out", required=True)
    parser.add_argument("--keep-reset", default="", help="a register whose reset kind stays, for the proof's bad case")
    args = parser.parse_args()

    text = open(args.netlist).read()
    instances = []
    for match in INSTANCE.finditer(text):
        pins = {pin: net.strip() for pin, net in PIN.findall(match.group(3))}
        instances.append((match.start(), match.end(), match.group(1), match.group(2), pins))
    drivers = {}
    loads = {}
    for item in instances:
        for pin, net in item[4].items():
            if pin in ("Y", "X", "Q"):
                drivers[net] = item
            else:
                loads.setdefault(net, []).append((item, pin))

    edits = []
    renames = {}
    for register in args.registers:
        q_net = escaped(register).strip()
        flop = drivers.get(q_net)
        if flop is None or flop[2] not in SWAP:
            sys.exit(f"eco_normalize: no scan flip-flop drives {register}")
        d_spare = drivers.get(flop[4]["D"])
        q_spares = list({item[3]: item for item, pin in loads.get(q_net, []) if item[3].startswith("spare_")}.values())
        if d_spare is None or not d_spare[3].startswith("spare_") or len(q_spares) != 1:
            sys.exit(f"eco_normalize: {register} is not between two spare inverters")
        q_spare = q_spares[0]
        for spare in (d_spare, q_spare):
            kind = re.sub(r"^sky130_fd_sc_hd__", "", spare[2])
            if kind not in INVERTER_INPUTS:
                sys.exit(f"eco_normalize: {spare[3]} ({kind}) serves as no inverter")
        d_kind = re.sub(r"^sky130_fd_sc_hd__", "", d_spare[2])
        d_input = {d_spare[4][pin] for pin in INVERTER_INPUTS[d_kind]}
        if len(d_input) != 1:
            sys.exit(f"eco_normalize: {d_spare[3]} has its inputs on several nets")

        cell, old_pin, new_pin = SWAP[flop[2]]
        if register == args.keep_reset:
            cell, old_pin, new_pin = flop[2], old_pin, old_pin
        body = text[flop[0]:flop[1]]
        body = body.replace(flop[2], cell, 1)
        body = body.replace(f".{old_pin}(", f".{new_pin}(", 1)
        d_net = d_input.pop()
        body = re.sub(r"\.D\([^()]*\)", lambda _: f".D({d_net})", body, count=1)
        edits.append((flop[0], flop[1], body))
        edits.append((d_spare[0], d_spare[1], ""))
        edits.append((q_spare[0], q_spare[1], ""))
        renames[q_spare[4]["Y"]] = q_net
        print(f"eco_normalize: {register}: {flop[2]} to {cell}, {d_spare[3]} and {q_spare[3]} taken out")

    for start, end, body in sorted(edits, reverse=True):
        text = text[:start] + body + text[end:]
    for old, new in renames.items():
        text = re.sub(rf"^\s*wire {re.escape(old)};\n", "", text, flags=re.M)
        replacement = new + " " if new.startswith("\\") else new
        text = re.sub(rf"(?<![\w\\]){re.escape(old)}(?![\w])", lambda _: replacement, text)
    open(args.out, "w").write(text)


if __name__ == "__main__":
    main()
