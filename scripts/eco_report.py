#!/usr/bin/env python3
"""What an ECO changed between two DEFs of one design: cells added, removed, swapped and
moved, nets whose connections or wires changed, and metal fill by layer."""

import argparse
import re
import sys
from collections import Counter

PHYSICAL = re.compile(r"__(fill|decap|tapvpwrvgnd|diode)_")


class ReportError(Exception):
    pass


def section(text, name, path):
    match = re.search(rf"^{name}\s+(\d+)\s*;(.*?)^END\s+{name}", text, re.S | re.M)
    if not match:
        raise ReportError(f"{path} has no {name} section")
    items = [item.strip() for item in match.group(2).split(";\n")]
    items = [item for item in items if item]
    if len(items) != int(match.group(1)):
        raise ReportError(f"{path}: {name} announces {match.group(1)} items and holds {len(items)}")
    return items


def read(path):
    with open(path) as handle:
        text = handle.read()
    components = {}
    for item in section(text, "COMPONENTS", path):
        match = re.match(r"-\s+(\S+)\s+(\S+)\s*(.*)", item, re.S)
        if not match:
            raise ReportError(f"{path}: unreadable component {item[:80]}")
        name, master, rest = match.groups()
        components[name] = (master, " ".join(rest.split()))
    nets = {}
    for item in section(text, "NETS", path):
        match = re.match(r"-\s+(\S+)\s*(.*)", item, re.S)
        if not match:
            raise ReportError(f"{path}: unreadable net {item[:80]}")
        name, rest = match.groups()
        head, _, wires = rest.partition("+")
        connections = frozenset(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))
        nets[name] = (connections, " ".join(wires.split()))
    fills = Counter()
    shapes = set()
    fill_match = re.search(r"^FILLS\s+\d+\s*;(.*?)^END\s+FILLS", text, re.S | re.M)
    if fill_match:
        for layer, body in re.findall(r"-\s+LAYER\s+(\S+)(.*?);", fill_match.group(1), re.S):
            for box in re.findall(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", body):
                fills[layer] += 1
                shapes.add((layer,) + box)
    return components, nets, fills, shapes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    try:
        before_cells, before_nets, before_fills, before_shapes = read(arguments.before)
        after_cells, after_nets, after_fills, after_shapes = read(arguments.after)
    except (OSError, ReportError) as error:
        print(f"eco_report: FAIL, {error}")
        return 1

    def kind(master):
        return "physical" if PHYSICAL.search(master) else "logic"

    added = sorted(set(after_cells) - set(before_cells))
    removed = sorted(set(before_cells) - set(after_cells))
    swapped = sorted(name for name in set(before_cells) & set(after_cells)
                     if before_cells[name][0] != after_cells[name][0])
    moved = sorted(name for name in set(before_cells) & set(after_cells)
                   if before_cells[name][1] != after_cells[name][1])
    reconnected = sorted(name for name in set(before_nets) & set(after_nets)
                         if before_nets[name][0] != after_nets[name][0])
    rerouted = sorted(name for name in set(before_nets) & set(after_nets)
                      if before_nets[name][1] != after_nets[name][1])
    new_nets = sorted(set(after_nets) - set(before_nets))
    lost_nets = sorted(set(before_nets) - set(after_nets))

    lines = [f"before: {arguments.before}", f"after: {arguments.after}", ""]

    def group(title, names, describe):
        lines.append(f"{title}: {len(names)}")
        lines.extend(f"  {describe(name)}" for name in names)

    for label in ("logic", "physical"):
        group(f"{label} cells added", [n for n in added if kind(after_cells[n][0]) == label],
              lambda n: f"{n} {after_cells[n][0]}")
        group(f"{label} cells removed", [n for n in removed if kind(before_cells[n][0]) == label],
              lambda n: f"{n} {before_cells[n][0]}")
    group("cells swapped", swapped, lambda n: f"{n} {before_cells[n][0]} to {after_cells[n][0]}")
    group("cells moved", moved, lambda n: f"{n} {before_cells[n][1]} to {after_cells[n][1]}")
    group("nets added", new_nets, str)
    group("nets removed", lost_nets, str)
    group("nets reconnected", reconnected, lambda n: f"{n} gains {sorted(after_nets[n][0] - before_nets[n][0])}"
          f" loses {sorted(before_nets[n][0] - after_nets[n][0])}")
    group("nets rerouted", rerouted, str)
    layers = sorted(set(before_fills) | set(after_fills))
    kept = before_shapes & after_shapes
    lines.append("metal fill by layer (shapes before, after, unchanged)")
    for layer in layers:
        unchanged = sum(1 for shape in kept if shape[0] == layer)
        lines.append(f"  {layer} {before_fills[layer]} {after_fills[layer]} {unchanged}")

    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    logic_added = sum(1 for n in added if kind(after_cells[n][0]) == "logic")
    logic_removed = sum(1 for n in removed if kind(before_cells[n][0]) == "logic")
    print(f"eco report: {logic_added} logic cells added, {logic_removed} removed, {len(swapped)} swapped, "
          f"{len(moved)} moved, {len(added) - logic_added} physical cells added, "
          f"{len(removed) - logic_removed} removed")
    print(f"eco report: {len(reconnected)} nets reconnected, {len(rerouted)} rerouted, "
          f"{len(new_nets)} added, {len(lost_nets)} removed; {len(before_shapes - after_shapes)} fill shapes "
          f"removed and {len(after_shapes - before_shapes)} added of {len(before_shapes)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
