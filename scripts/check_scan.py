#!/usr/bin/env python3
"""Shift a pattern through every scan chain of a gate-level netlist in Verilator and report the chain lengths."""

import argparse
import os
import re
import subprocess
import sys

CHAINS = 8
SCAN_FLOP = re.compile(r"__s(e)?df\w+$")
PHYSICAL = re.compile(r"__(fill|tapvpwrvgnd|decap)_")
SPARE = re.compile(r"spare_\d+_")


class CheckError(Exception):
    pass


def used_cells(netlist):
    with open(netlist) as handle:
        text = handle.read()
    if not re.search(r"^\s*module\s+ceq\b", text, re.M):
        raise CheckError(f"{netlist} has no module ceq")
    cells = re.findall(r"^\s*(sky130_\w+)\s+(\S+)\s*\(", text, re.M)
    if not cells:
        raise CheckError(f"{netlist} instantiates no cells")
    return cells


def module_names(path):
    with open(path) as handle:
        text = handle.read()
    # models stamped from a macro count too
    return set(re.findall(r"^\s*module\s+(\w+)", text, re.M)) | set(re.findall(r"^`\w+\((\w+)\)", text, re.M))


def run(command, log, folder):
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=folder)
    if result.returncode:
        with open(log) as handle:
            tail = handle.read().splitlines()[-15:]
        raise CheckError(f"{command[0]} failed, see {log}:\n" + "\n".join(tail))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--models", nargs="+", required=True, help="own cell and macro models")
    parser.add_argument("--bench", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", default="4")
    arguments = parser.parse_args()
    out = os.path.abspath(arguments.out)
    os.makedirs(out, exist_ok=True)
    try:
        cells = used_cells(arguments.netlist)
        masters = [master for master, _ in cells]
        # spare flip-flops have their inputs tied and stay off the chains
        spares = sum(1 for master, name in cells if SCAN_FLOP.search(master) and SPARE.match(name.lstrip("\\")))
        flops = sum(1 for master in masters if SCAN_FLOP.search(master)) - spares
        own = set().union(*(module_names(path) for path in arguments.models))

        # functional models of the other cells from the slow library
        cells = os.path.join(out, "cells.v")
        with open(os.path.join(out, "cells.ys"), "w") as handle:
            handle.write(f"read_liberty -ignore_miss_func {os.path.abspath(arguments.liberty)}\n")
            handle.write("delete " + " ".join(name for name in sorted(own) if name.startswith("sky130_fd_sc_hd__")) + "\n")
            handle.write(f"write_verilog -noattr {cells}\n")
        run(["yosys", "-q", "-s", "cells.ys"], os.path.join(out, "cells.log"), out)
        missing = set(masters) - own - module_names(cells)
        # fill and tap cells have no signal pins, so an empty module stands in for each
        empty = sorted(name for name in missing if PHYSICAL.search(name))
        with open(cells, "a") as handle:
            handle.writelines(f"module {name} ();\nendmodule\n" for name in empty)
        missing -= set(empty)
        if missing:
            raise CheckError(f"no model for {', '.join(sorted(missing))}")

        # build and shift
        sources = [os.path.abspath(path) for path in [arguments.bench, arguments.netlist, *arguments.models]] + [cells]
        run(["verilator", "--binary", "--timing", "-j", arguments.threads, "--timescale", "1ns/1ps",
             "-Wno-fatal", "-Wno-lint", "-Wno-style", "--top-module", "scan_tb", "--Mdir", "obj", "-o", "scan_tb", *sources],
            os.path.join(out, "build.log"), out)
        log = os.path.join(out, "shift.log")
        run([os.path.join(out, "obj", "scan_tb"), f"+longest={flops}", "+verilator+rand+reset+2", "+verilator+seed+7"], log, out)
        with open(log) as handle:
            text = handle.read()
    except (OSError, CheckError) as error:
        print(f"check_scan: FAIL, cannot check: {error}")
        return 2

    lengths = {int(chain): int(length) for chain, length in re.findall(r"^chain (\d+): (\d+) flops", text, re.M)}
    broken = re.findall(r"^chain (\d+): scan_out", text, re.M)
    if len(lengths) + len(broken) != CHAINS or not re.search(r"^SCAN (PASS|FAIL)", text, re.M):
        print(f"check_scan: FAIL, cannot check: {log} has no verdict for every chain")
        return 2
    for line in re.findall(r"^chain .*$", text, re.M):
        print(line)
    rows = []
    if broken:
        rows.append(f"scan_shift  chains {', '.join(broken)} do not shift from scan_in to scan_out")
    if sum(lengths.values()) != flops and not broken:
        rows.append(f"scan_flops  {sum(lengths.values())} flops on the chains, {flops} scan flops in the netlist")
    if any(length == 0 for length in lengths.values()):
        rows.append("scan_shift  a chain passes from scan_in to scan_out through no flop")
    for row in rows:
        print(f"pending row: {row}")
    shown = " ".join(str(lengths.get(chain, "-")) for chain in range(CHAINS))
    verdict = "FAIL" if rows else "PASS"
    print(f"check_scan: {verdict}, chain lengths {shown} ({sum(lengths.values())} of {flops} scan flops, "
          f"{spares} spare flops left off), {arguments.netlist}")
    return 1 if rows else 0


if __name__ == "__main__":
    sys.exit(main())
