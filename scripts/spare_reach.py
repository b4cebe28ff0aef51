#!/usr/bin/env python3
"""Distance from every flip-flop of a layout to the nearest free spare cell of each listed kind."""

import argparse
import bisect
import math
import os
import re
import sys
from collections import Counter

from check_floorplan import CheckError, read_lef_sizes

PREFIX = "sky130_fd_sc_hd__"
FLOP = re.compile(r"^sky130_fd_sc_hd__s?e?df")
SPARE = re.compile(r"^spare_(\d+)_(?:tie|(.+)_(\d+))$")
COMPONENT = re.compile(r"^-\s+(\S+)\s+(\S+)(.*);$", re.S)
PLACEMENT = re.compile(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
SIDEWAYS = {"E", "W", "FE", "FW"}
WORST_SHOWN = 10
BEYOND_SHOWN = 40


def section_count(line, name):
    words = line.split()
    if len(words) != 3 or words[2] != ";" or not words[1].isdigit():
        raise CheckError(f"unreadable {name} line: {line.strip()}")
    return int(words[1])


def read_layout(path):
    """Units, every component, and the nets that each spare cell has a pin on."""
    units = None
    components = None
    spare_nets = {}
    net_count = None
    with open(path) as handle:
        lines = iter(handle)
        for line in lines:
            if line.startswith("UNITS DISTANCE MICRONS"):
                match = re.match(r"UNITS DISTANCE MICRONS (\d+) ;", line)
                if not match:
                    raise CheckError(f"unreadable units: {line.strip()}")
                units = int(match.group(1))
            elif line.startswith("COMPONENTS "):
                components = read_component_section(lines, section_count(line, "COMPONENTS"))
            elif line.startswith("NETS "):
                net_count = read_net_section(lines, section_count(line, "NETS"), spare_nets)
    if units is None:
        raise CheckError("no UNITS DISTANCE MICRONS line")
    if components is None:
        raise CheckError("no COMPONENTS section")
    if net_count is None:
        raise CheckError("no NETS section")
    return units, components, spare_nets


def read_component_section(lines, expected):
    components = []
    statement = ""
    for line in lines:
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        if text == "END COMPONENTS":
            if statement:
                raise CheckError(f"component without its closing ';': {statement[:120]}")
            if len(components) != expected:
                raise CheckError(f"COMPONENTS says {expected} and the section holds {len(components)}")
            return components
        statement = f"{statement} {text}" if statement else text
        if not statement.endswith(";"):
            continue
        match = COMPONENT.match(statement)
        if not match:
            raise CheckError(f"unreadable component: {statement[:120]}")
        place = PLACEMENT.search(match.group(3))
        components.append((match.group(1), match.group(2),
                           (int(place.group(1)), int(place.group(2)), place.group(3)) if place else None))
        statement = ""
    raise CheckError("COMPONENTS section without END COMPONENTS")


def read_net_section(lines, expected, spare_nets):
    count = 0
    net = None
    in_pins = False
    pin = None
    for line in lines:
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "END" and words[1:2] == ["NETS"]:
            if pin is not None:
                raise CheckError(f"net {net} ends inside a pin")
            if count != expected:
                raise CheckError(f"NETS says {expected} and the section holds {count}")
            return count
        if words[0] == "-":
            if pin is not None or len(words) < 2:
                raise CheckError(f"unreadable net line: {line.strip()[:120]}")
            count += 1
            net = words[1]
            in_pins = True
            words = words[2:]
        if not in_pins:
            continue

        for word in words:
            if pin is not None:
                if word != ")":
                    pin.append(word)
                    continue
                if len(pin) < 2:
                    raise CheckError(f"unreadable pin of net {net}: ( {' '.join(pin)} )")
                if pin[0].startswith("spare_"):
                    spare_nets.setdefault(pin[0], set()).add(net)
                pin = None
            elif word == "(":
                pin = []
            elif word in ("+", ";"):
                in_pins = False
                break
            else:
                raise CheckError(f"unreadable net line: {line.strip()[:120]}")
    raise CheckError("NETS section without END NETS")


def centre(name, master, place, sizes, units):
    if place is None:
        raise CheckError(f"{name} ({master}) is not placed")
    if master not in sizes:
        raise CheckError(f"{master} of {name} is not in the cell LEF")
    width, height, _ = sizes[master]
    x, y, orientation = place
    if orientation in SIDEWAYS:
        width, height = height, width
    return x / units + width / 2, y / units + height / 2


def nearest(spares, x, y):
    """Manhattan distance and index of the nearest of spares, kept sorted by x."""
    xs = spares["x"]
    ys = spares["y"]
    best = math.inf
    found = None
    start = bisect.bisect_left(xs, x)
    index = start
    while index < len(xs) and xs[index] - x < best:
        distance = xs[index] - x + abs(ys[index] - y)
        if distance < best:
            best, found = distance, index
        index += 1
    index = start - 1
    while index >= 0 and x - xs[index] < best:
        distance = x - xs[index] + abs(ys[index] - y)
        if distance < best:
            best, found = distance, index
        index -= 1
    return best, found


def number(value, width=8):
    return f"{'none':>{width}}" if math.isinf(value) else f"{value:{width}.1f}"


def flip_flops(count):
    return f"{count} flip-flop" if count == 1 else f"{count} flip-flops"


def distance_table(chosen, flops, kinds, distances, clusters_of, reach):
    width = max([len("flip-flop")] + [len(flops[index][0]) for index in chosen])
    lines = [f"{'flip-flop':<{width}} " + " ".join(f"{kind:>8}" for kind in kinds) + f" {'cluster':>7}"]
    for index in chosen:
        row = [distances[index][kind][0] for kind in kinds]
        verdict = "  beyond" if any(reach < distance < math.inf for distance in row) else ""
        lines.append(f"{flops[index][0]:<{width}} " + " ".join(number(distance) for distance in row)
                     + f" {clusters_of[index]:>7}{verdict}")
    return lines


def report(arguments, flops, cells, used, kinds, distances, clusters_of):
    reach = arguments.reach
    lines = [f"# generated by make spare-reach (scripts/spare_reach.py) from {os.path.basename(arguments.def_file)}"]
    clusters = sorted({cluster for _, cluster, _, _, _ in cells})
    lines.append(f"reach {reach:g} um, {flip_flops(len(flops))}, {len(cells)} spare cells in {len(clusters)} "
                 + ("cluster" if len(clusters) == 1 else "clusters"))
    lines.append("")

    inverting = set(arguments.inverting.split())
    listed = set(kinds)
    present = Counter(kind for _, _, kind, _, _ in cells)
    taken = Counter(kind for name, _, kind, _, _ in cells if name in used)
    lines.append(f"{'kind':<10} {'role':<10} {'cells':>6} {'used':>6} {'free':>6}")
    for kind in sorted(listed | set(present)):
        role = "inverting" if kind in inverting else "flop" if kind in listed else ""
        lines.append(f"{kind:<10} {role:<10} {present[kind]:>6} {taken[kind]:>6} {present[kind] - taken[kind]:>6}")
    if used:
        lines.append(f"used: {' '.join(sorted(used))}")
    lines.append("")

    edges = [round(reach / 3), round(2 * reach / 3), reach, round(4 * reach / 3), 2 * reach]
    bands = [f"{low:g}-{high:g}" for low, high in zip([0] + edges, edges)] + [f"over {edges[-1]:g}", "none"]
    lines.append("flip-flops by distance to the nearest free spare of each kind, um")
    lines.append(f"{'kind':<10} " + " ".join(f"{band:>9}" for band in bands))
    for kind in kinds:
        counts = [0] * len(bands)
        for row in distances:
            distance = row[kind][0]
            band = len(bands) - 1 if math.isinf(distance) else bisect.bisect_left(edges, distance)
            counts[band] += 1
        lines.append(f"{kind:<10} " + " ".join(f"{count:>9}" for count in counts))
    lines.append("")

    def worst(row):
        finite = [row[kind][0] for kind in kinds if not math.isinf(row[kind][0])]
        return max(finite) if finite else math.inf

    ranked = sorted(range(len(flops)), key=lambda index: (-worst(distances[index]), flops[index][0]))
    lines.append(f"{min(WORST_SHOWN, len(flops))} worst flip-flops, um to the nearest free spare of each kind, "
                 "and the cluster of the nearest free spare")
    lines.extend(distance_table(ranked[:WORST_SHOWN], flops, kinds, distances, clusters_of, reach))
    lines.append("")

    if arguments.registers:
        chosen = sorted((index for index in range(len(flops)) if re.search(arguments.registers, flops[index][0])),
                        key=lambda index: flops[index][0])
        lines.append(f"flip-flops matching {arguments.registers}, um to the nearest free spare of each kind")
        lines.extend(distance_table(chosen, flops, kinds, distances, clusters_of, reach))
        lines.append("")

    beyond = [index for index in ranked if worst(distances[index]) > reach]
    if beyond:
        listed_beyond = beyond[:BEYOND_SHOWN]
        heading = f"{flip_flops(len(beyond))} beyond {reach:g} um"
        if len(beyond) > BEYOND_SHOWN:
            heading += f", the first {BEYOND_SHOWN} by distance"
        lines.append(heading)
        width = max([len("flip-flop")] + [len(flops[index][0]) for index in listed_beyond])
        lines.append(f"{'flip-flop':<{width}} {'worst':>8} {'cluster':>7}  kinds beyond")
        for index in listed_beyond:
            row = distances[index]
            far = [kind for kind in kinds if reach < row[kind][0] < math.inf]
            lines.append(f"{flops[index][0]:<{width}} {number(worst(row))} {clusters_of[index]:>7}  {' '.join(far)}")
        lines.append("")

    missing = [kind for kind in kinds if present[kind] - taken[kind] == 0]
    problems = []
    if beyond:
        first = beyond[0]
        problems.append(f"{flip_flops(len(beyond))} beyond {reach:g} um, worst {flops[first][0]} at "
                        f"{worst(distances[first]):.1f} um")
    if missing:
        problems.append(f"no free spare of {' '.join(missing)}")
    lines.append(f"spare reach: FAIL, {', '.join(problems)}" if problems else "spare reach: PASS")
    return lines, not problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", required=True, help="cell LEF with the size of every master")
    parser.add_argument("--reach", type=float, required=True, help="um")
    parser.add_argument("--inverting", required=True, help="inverting spare kinds, such as \"inv_2 nand2_2\"")
    parser.add_argument("--flops", required=True, help="spare flip-flop kinds, such as sdfrtp_1")
    parser.add_argument("--registers", help="regular expression on flip-flop names to list whatever their distance")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    kinds = list(dict.fromkeys(arguments.inverting.split() + arguments.flops.split()))

    try:
        if not arguments.inverting.split() or not arguments.flops.split():
            raise CheckError("no inverting or no flip-flop spare kinds given")
        if not arguments.reach > 0:
            raise CheckError(f"reach {arguments.reach:g} um")
        if arguments.registers:
            try:
                re.compile(arguments.registers)
            except re.error as error:
                raise CheckError(f"--registers {arguments.registers}: {error}")
        units, components, spare_nets = read_layout(arguments.def_file)
        sizes = read_lef_sizes([arguments.lef])

        flops = []
        cells = []
        for name, master, place in components:
            if name.startswith("spare_"):
                match = SPARE.match(name)
                if not match:
                    raise CheckError(f"spare cell {name} is not named spare_<cluster>_<kind>_<index>")
                if match.group(2) is None:
                    continue
                if master != PREFIX + match.group(2):
                    raise CheckError(f"spare cell {name} is a {master}")
                x, y = centre(name, master, place, sizes, units)
                cells.append((name, int(match.group(1)), match.group(2), x, y))
            elif FLOP.match(master):
                flops.append((name, *centre(name, master, place, sizes, units)))
        if not flops:
            raise CheckError("no flip-flops")
    except (OSError, CheckError, UnicodeDecodeError) as error:
        if os.path.exists(arguments.out):
            os.remove(arguments.out)
        print(f"spare reach: cannot check {arguments.def_file}, {error}")
        return 2

    used = {name for name, cluster, _, _, _ in cells
            if spare_nets.get(name, set()) - {f"spare_{cluster}_low"}}

    # free spares of each kind, sorted by x
    free = {}
    for kind in kinds:
        members = sorted((x, y, cluster) for name, cluster, other, x, y in cells if other == kind and name not in used)
        free[kind] = {"x": [x for x, _, _ in members], "y": [y for _, y, _ in members],
                      "cluster": [cluster for _, _, cluster in members]}

    distances = []
    clusters_of = []
    for _, x, y in flops:
        row = {}
        closest = (math.inf, "none")
        for kind in kinds:
            distance, index = nearest(free[kind], x, y)
            row[kind] = (distance, index)
            if index is not None and distance < closest[0]:
                closest = (distance, str(free[kind]["cluster"][index]))
        distances.append(row)
        clusters_of.append(closest[1])

    lines, passed = report(arguments, flops, cells, used, kinds, distances, clusters_of)
    os.makedirs(os.path.dirname(os.path.abspath(arguments.out)), exist_ok=True)
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
