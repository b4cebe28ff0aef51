#!/usr/bin/env python3
"""Table of the worst path of each kind, by mode and corner, from the timing sessions' files."""

import argparse
import sys

KINDS = ("all", "register_to_register", "into_sram", "out_of_sram", "clock_gating", "register_to_output",
         "input_to_register", "scan")


def read(path):
    notes, rows = {}, {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0].startswith("#") and len(fields) == 2:
                notes[fields[0][1:]] = fields[1]
            elif fields[0] in KINDS and (len(fields) == 4 or fields[1:] == ["none"]):
                rows[fields[0]] = fields[1:]
            else:
                raise ValueError(f"{path} line {number}: unreadable: {line.strip()}")
    missing = [kind for kind in KINDS if kind not in rows] + [key for key in ("mode", "corner", "check") if key not in notes]
    if missing:
        raise ValueError(f"{path}: no {', '.join(missing)}, so the session did not finish")
    return notes, rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("tables", nargs="+")
    parser.add_argument("--setup-guard", type=float, default=None, help="least setup slack of every kind, ns")
    args = parser.parse_args()
    try:
        tables = [read(path) for path in args.tables]
    except (OSError, ValueError) as error:
        print(f"worst paths: {error}")
        return 1
    short = []
    print(f"{'mode':8} {'corner':13} {'check':6} {'kind':21} {'slack':>8}  path")
    for notes, rows in tables:
        for kind in KINDS:
            row = rows[kind]
            if row == ["none"]:
                print(f"{notes['mode']:8} {notes['corner']:13} {notes['check']:6} {kind:21} {'-':>8}  no path")
                continue
            slack, start, end = row
            print(f"{notes['mode']:8} {notes['corner']:13} {notes['check']:6} {kind:21} {float(slack):8.3f}  {start} -> {end}")
            if args.setup_guard is not None and notes["check"] == "setup" and float(slack) < args.setup_guard:
                short.append(f"{notes['mode']} {notes['corner']} {kind} {float(slack):.3f} ns")
    if short:
        print(f"worst paths: FAIL, setup under the guard of {args.setup_guard} ns: {'; '.join(short)}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
