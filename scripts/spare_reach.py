#!/usr/bin/env python3
"""Distance from every flip-flop of a layout to the nearest free spare cell of each listed kind,
held to the reach of the cells that drive the legs to and from the spare."""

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
DRIVERS_SHOWN = 15

# a route of the legs file becomes a placed centre-to-centre distance
ROUTE_DETOUR = 1.1
ROUTE_PIN_ALLOWANCE = 20


def placed_reach(route):
    return route / ROUTE_DETOUR - ROUTE_PIN_ALLOWANCE


def read_legs(path):
    routes = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#"):
                continue
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != 3:
                    raise ValueError
                route = float(fields[1])
            except ValueError:
                raise CheckError(f"{path} line {number} is not master, route and bound: {line.strip()}")
            if fields[0] in routes:
                raise CheckError(f"{path} gives {fields[0]} twice")
            routes[fields[0]] = route
    if not routes:
        raise CheckError(f"{path} holds no legs")
    return routes


def leg_reach(legs, master, role):
    name = master[len(PREFIX):] if master.startswith(PREFIX) else master
    if name not in legs:
        raise CheckError(f"{name} ({role}) is not in the legs file")
    return placed_reach(legs[name])


def read_lef_pins(paths):
    """Direction of every pin of every macro."""
    pins = {}
    for path in paths:
        macro = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) > 1:
                    macro = words[1]
                    pins[macro] = {}
                elif macro is None:
                    continue
                elif words[0] == "PIN" and len(words) > 1:
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin is not None and len(words) > 1:
                    pins[macro][pin] = words[1]
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro:
                        macro = None
    if not pins:
        raise CheckError(f"no macros in {' '.join(paths)}")
    return pins


def section_count(line, name):
    words = line.split()
    if len(words) != 3 or words[2] != ";" or not words[1].isdigit():
        raise CheckError(f"unreadable {name} line: {line.strip()}")
    return int(words[1])


class Layout:
    def __init__(self, lef_pins):
        self.lef_pins = lef_pins
        self.units = None
        self.components = None
        self.masters = {}
        self.flop_names = set()
        self.spare_nets = {}
        self.d_nets = {}
        self.net_count = None

    def read(self, path):
        with open(path) as handle:
            lines = iter(handle)
            for line in lines:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    match = re.match(r"UNITS DISTANCE MICRONS (\d+) ;", line)
                    if not match:
                        raise CheckError(f"unreadable units: {line.strip()}")
                    self.units = int(match.group(1))
                elif line.startswith("COMPONENTS "):
                    self.read_components(lines, section_count(line, "COMPONENTS"))
                elif line.startswith("NETS "):
                    if self.components is None:
                        raise CheckError("NETS ahead of COMPONENTS")
                    self.read_nets(lines, section_count(line, "NETS"))
        if self.units is None:
            raise CheckError("no UNITS DISTANCE MICRONS line")
        if self.components is None:
            raise CheckError("no COMPONENTS section")
        if self.net_count is None:
            raise CheckError("no NETS section")

    def read_components(self, lines, expected):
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
                self.components = components
                return
            statement = f"{statement} {text}" if statement else text
            if not statement.endswith(";"):
                continue
            match = COMPONENT.match(statement)
            if not match:
                raise CheckError(f"unreadable component: {statement[:120]}")
            name, master = match.group(1), match.group(2)
            place = PLACEMENT.search(match.group(3))
            components.append((name, master, (int(place.group(1)), int(place.group(2)), place.group(3)) if place else None))
            self.masters[name] = master
            if FLOP.match(master) and not name.startswith("spare_"):
                self.flop_names.add(name)
            statement = ""
        raise CheckError("COMPONENTS section without END COMPONENTS")

    def read_nets(self, lines, expected):
        count = 0
        net = None
        pins = []
        in_pins = False
        pin = None
        for line in lines:
            # wiring is skipped unread
            if not in_pins and line.lstrip()[:1] not in ("-", "E"):
                continue
            words = line.split()
            if not words:
                continue
            if words[0] == "END" and words[1:2] == ["NETS"]:
                if in_pins or pin is not None:
                    raise CheckError(f"net {net} ends inside its pins")
                if count != expected:
                    raise CheckError(f"NETS says {expected} and the section holds {count}")
                self.net_count = count
                return
            if words[0] == "-":
                if in_pins or pin is not None or len(words) < 2:
                    raise CheckError(f"unreadable net line: {line.strip()[:120]}")
                count += 1
                net = words[1]
                pins = []
                in_pins = True
                words = words[2:]
            if not in_pins:
                continue

            for word in words:
                if pin is not None:
                    if word != ")":
                        pin.append(word)
                        continue
                    if len(pin) != 2:
                        raise CheckError(f"unreadable pin of net {net}: ( {' '.join(pin)} )")
                    pins.append(pin)
                    pin = None
                elif word == "(":
                    pin = []
                elif word in ("+", ";"):
                    in_pins = False
                    self.add_net(net, pins)
                    break
                else:
                    raise CheckError(f"unreadable net line: {line.strip()[:120]}")
        raise CheckError("NETS section without END NETS")

    def add_net(self, net, pins):
        flops = []
        for instance, pin in pins:
            if instance.startswith("spare_"):
                self.spare_nets.setdefault(instance, set()).add(net)
            elif pin == "D" and instance in self.flop_names:
                flops.append(instance)
        if not flops:
            return

        drivers = []
        port = False
        for instance, pin in pins:
            if instance == "PIN":
                port = True
                continue
            master = self.masters.get(instance)
            if master is None:
                raise CheckError(f"net {net} has a pin on {instance}, which is not a component")
            if master not in self.lef_pins:
                raise CheckError(f"{master} of {instance} is not in the LEF")
            direction = self.lef_pins[master].get(pin)
            if direction is None:
                raise CheckError(f"pin {pin} of {master} ({instance}) has no direction in the LEF")
            if direction == "OUTPUT":
                drivers.append(master)
        if len(drivers) > 1:
            raise CheckError(f"net {net} has {len(drivers)} drivers")
        if not drivers and not port:
            raise CheckError(f"net {net} on the D pin of {flops[0]} has no driver")
        for flop in flops:
            if flop in self.d_nets:
                raise CheckError(f"{flop} has its D pin on two nets")
            self.d_nets[flop] = (net, drivers[0] if drivers else None)


def centre(name, master, place, sizes, units):
    if place is None:
        raise CheckError(f"{name} ({master}) is not placed")
    if master not in sizes:
        raise CheckError(f"{master} of {name} is not in the LEF")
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


def short(master):
    if master is None:
        return "port"
    return master[len(PREFIX):] if master.startswith(PREFIX) else master


def margin(flop, kinds):
    """Largest excess of distance over limit among the kinds that have a free spare."""
    finite = [(flop["distance"][kind] - flop["limit"][kind], kind) for kind in kinds
              if not math.isinf(flop["distance"][kind])]
    return max(finite) if finite else (-math.inf, None)


def distance_table(chosen, kinds):
    width = max([len("flip-flop")] + [len(flop["name"]) for flop in chosen])
    driver_width = max([len("D driver")] + [len(short(flop["driver"])) for flop in chosen])
    lines = [f"{'flip-flop':<{width}} {'D driver':<{driver_width}} "
             + " ".join(f"{kind:>13}" for kind in kinds) + f" {'cluster':>7}"]
    for flop in chosen:
        cells = []
        for kind in kinds:
            distance = flop["distance"][kind]
            cells.append(f"{number(distance, 0)}/{flop['limit'][kind]:.1f}")
        verdict = "  beyond" if margin(flop, kinds)[0] > 0 else ""
        lines.append(f"{flop['name']:<{width}} {short(flop['driver']):<{driver_width}} "
                     + " ".join(f"{cell:>13}" for cell in cells) + f" {flop['cluster']:>7}{verdict}")
    return lines


def report(arguments, flops, cells, clusters, used, kinds, kind_reach):
    reach = arguments.reach
    lines = [f"# generated by make spare-reach (scripts/spare_reach.py) from {os.path.basename(arguments.def_file)}"]
    lines.append(f"reach {reach:g} um, {flip_flops(len(flops))}, {len(cells)} spare cells in {len(clusters)} "
                 + ("cluster" if len(clusters) == 1 else "clusters"))
    ported = sum(1 for flop in flops if flop["driver"] is None)
    lines.append(f"{len(flops) - ported} D pins driven by cells, {ported} by top-level ports (no driver limit)")
    lines.append(f"leg reach is route / {ROUTE_DETOUR:g} - {ROUTE_PIN_ALLOWANCE:g} um, "
                 f"with the routes of {os.path.basename(arguments.legs)}")
    lines.append("")

    inverting = set(arguments.inverting.split())
    listed = set(kinds)
    present = Counter(kind for _, _, kind, _, _ in cells)
    taken = Counter(kind for name, _, kind, _, _ in cells if name in used)
    lines.append(f"{'kind':<10} {'role':<10} {'cells':>6} {'used':>6} {'free':>6} {'leg':>7}")
    for kind in sorted(listed | set(present)):
        role = "inverting" if kind in inverting else "flop" if kind in listed else ""
        leg = f"{kind_reach[kind]:7.1f}" if kind in kind_reach else ""
        lines.append(f"{kind:<10} {role:<10} {present[kind]:>6} {taken[kind]:>6} {present[kind] - taken[kind]:>6} {leg}"
                     .rstrip())
    if used:
        lines.append(f"used: {' '.join(sorted(used))}")
    lines.append("")

    ranked = sorted(flops, key=lambda flop: (-margin(flop, kinds)[0], flop["name"]))
    beyond = [flop for flop in ranked if margin(flop, kinds)[0] > 0]

    drivers = Counter(flop["driver"] for flop in flops if flop["driver"] is not None)
    drivers_beyond = Counter(flop["driver"] for flop in beyond)
    driver_reach = {flop["driver"]: flop["d_leg"] for flop in flops}
    weakest = sorted(drivers, key=lambda master: (driver_reach[master], short(master)))[:DRIVERS_SHOWN]
    lines.append(f"flip-flops by the master that drives D, the {len(weakest)} with the shortest D-leg reach")
    lines.append(f"{'D driver':<34} {'D-leg um':>9} {'count':>6} {'beyond':>6}")
    for master in weakest:
        lines.append(f"{short(master):<34} {driver_reach[master]:9.1f} {drivers[master]:>6} {drivers_beyond[master]:>6}")
    lines.append("")

    edges = [round(reach / 3), round(2 * reach / 3), reach, round(4 * reach / 3), 2 * reach]
    bands = [f"{low:g}-{high:g}" for low, high in zip([0] + edges, edges)] + [f"over {edges[-1]:g}", "none"]
    lines.append("flip-flops by distance to the nearest free spare of each kind, um")
    lines.append(f"{'kind':<10} " + " ".join(f"{band:>9}" for band in bands))
    for kind in kinds:
        counts = [0] * len(bands)
        for flop in flops:
            distance = flop["distance"][kind]
            band = len(bands) - 1 if math.isinf(distance) else bisect.bisect_left(edges, distance)
            counts[band] += 1
        lines.append(f"{kind:<10} " + " ".join(f"{count:>9}" for count in counts))
    lines.append("")

    lines.append(f"{flip_flops(min(WORST_SHOWN, len(flops)))} with the smallest margin, distance/limit in um "
                 "to the nearest free spare of each kind, and the cluster of the nearest free spare")
    lines.extend(distance_table(ranked[:WORST_SHOWN], kinds))
    lines.append("")

    if arguments.registers:
        chosen = sorted((flop for flop in flops if re.search(arguments.registers, flop["name"])),
                        key=lambda flop: flop["name"])
        lines.append(f"flip-flops matching {arguments.registers}, distance/limit in um "
                     "to the nearest free spare of each kind")
        lines.extend(distance_table(chosen, kinds))
        lines.append("")

    if beyond:
        listed_beyond = beyond[:BEYOND_SHOWN]
        heading = f"{flip_flops(len(beyond))} beyond their reach"
        if len(beyond) > BEYOND_SHOWN:
            heading += f", the first {BEYOND_SHOWN} by margin"
        lines.append(heading)
        width = max([len("flip-flop")] + [len(flop["name"]) for flop in listed_beyond])
        driver_width = max([len("D driver")] + [len(short(flop["driver"])) for flop in listed_beyond])
        lines.append(f"{'flip-flop':<{width}} {'D driver':<{driver_width}} {'distance':>8} {'limit':>8} "
                     f"{'cluster':>7}  kinds beyond")
        for flop in listed_beyond:
            kind = margin(flop, kinds)[1]
            far = [other for other in kinds if flop["limit"][other] < flop["distance"][other] < math.inf]
            lines.append(f"{flop['name']:<{width}} {short(flop['driver']):<{driver_width}} "
                         f"{number(flop['distance'][kind])} {number(flop['limit'][kind])} "
                         f"{flop['cluster']:>7}  {' '.join(far)}")
        lines.append("")

    if clusters:
        lines.append("spare clusters, largest Manhattan distance of a member cell centre from the cluster's mean, um")
        lines.append(f"{'cluster':>7} {'cells':>6} {'spread':>7}")
        for cluster in sorted(clusters):
            lines.append(f"{cluster:>7} {len(clusters[cluster]['members']):>6} {clusters[cluster]['spread']:7.1f}")
        widest = max(clusters, key=lambda cluster: (clusters[cluster]["spread"], -cluster))
        lines.append(f"largest spread {clusters[widest]['spread']:.1f} um, cluster {widest}")
        lines.append("")

    missing = [kind for kind in kinds if present[kind] - taken[kind] == 0]
    problems = []
    if beyond:
        first = beyond[0]
        kind = margin(first, kinds)[1]
        problems.append(f"{flip_flops(len(beyond))} beyond their reach, worst {first['name']} with "
                        f"{first['distance'][kind]:.1f} um to {kind} against a limit of {first['limit'][kind]:.1f} um")
    if missing:
        problems.append(f"no free spare of {' '.join(missing)}")
    lines.append(f"spare reach: FAIL, {', '.join(problems)}" if problems else "spare reach: PASS")
    return lines, not problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True,
                        help="LEF with the size and pin directions of masters, given once for each file")
    parser.add_argument("--legs", required=True, help="master, route in um and bound, tab-separated")
    parser.add_argument("--reach", type=float, required=True, help="um")
    parser.add_argument("--inverting", required=True, help="inverting spare kinds, such as \"inv_2 nand2_2\"")
    parser.add_argument("--flops", required=True, help="spare flip-flop kinds, such as sdfrtp_1")
    parser.add_argument("--registers", help="regular expression on flip-flop names to list whatever their distance")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    kinds = list(dict.fromkeys(arguments.inverting.split() + arguments.flops.split()))
    flop_kinds = set(arguments.flops.split())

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
        legs = read_legs(arguments.legs)
        kind_reach = {kind: leg_reach(legs, kind, "spare kind") for kind in kinds}
        sizes = read_lef_sizes(arguments.lef)
        layout = Layout(read_lef_pins(arguments.lef))
        layout.read(arguments.def_file)
        units = layout.units

        flops = []
        cells = []
        clusters = {}
        for name, master, place in layout.components:
            if name.startswith("spare_"):
                match = SPARE.match(name)
                if not match:
                    raise CheckError(f"spare cell {name} is not named spare_<cluster>_<kind>_<index>")
                x, y = centre(name, master, place, sizes, units)
                cluster = int(match.group(1))
                clusters.setdefault(cluster, {"members": []})["members"].append((x, y))
                if match.group(2) is None:
                    continue
                if master != PREFIX + match.group(2):
                    raise CheckError(f"spare cell {name} is a {master}")
                cells.append((name, cluster, match.group(2), x, y))
            elif name in layout.flop_names:
                if name not in layout.d_nets:
                    raise CheckError(f"{name} has no net on its D pin")
                _, driver = layout.d_nets[name]
                d_leg = math.inf if driver is None else leg_reach(legs, driver, f"driver of {name}")
                q_leg = leg_reach(legs, master, f"flip-flop {name}")
                own = min(arguments.reach, d_leg, q_leg)
                x, y = centre(name, master, place, sizes, units)
                # a spare flip-flop takes the new logic of a change, not the register's D driver
                limit = {kind: min(arguments.reach, q_leg, kind_reach[kind]) if kind in flop_kinds
                         else min(own, kind_reach[kind]) for kind in kinds}
                flops.append({"name": name, "x": x, "y": y, "driver": driver, "d_leg": d_leg, "limit": limit})
        if not flops:
            raise CheckError("no flip-flops")
    except (OSError, CheckError, UnicodeDecodeError) as error:
        if os.path.exists(arguments.out):
            os.remove(arguments.out)
        print(f"spare reach: cannot check {arguments.def_file}, {error}")
        return 2

    used = {name for name, cluster, _, _, _ in cells
            if layout.spare_nets.get(name, set()) - {f"spare_{cluster}_low"}}

    for cluster in clusters.values():
        members = cluster["members"]
        mean_x = sum(x for x, _ in members) / len(members)
        mean_y = sum(y for _, y in members) / len(members)
        cluster["spread"] = max(abs(x - mean_x) + abs(y - mean_y) for x, y in members)

    # free spares of each kind, sorted by x
    free = {}
    for kind in kinds:
        members = sorted((x, y, cluster) for name, cluster, other, x, y in cells if other == kind and name not in used)
        free[kind] = {"x": [x for x, _, _ in members], "y": [y for _, y, _ in members],
                      "cluster": [cluster for _, _, cluster in members]}

    for flop in flops:
        flop["distance"] = {}
        closest = (math.inf, "none")
        for kind in kinds:
            distance, index = nearest(free[kind], flop["x"], flop["y"])
            flop["distance"][kind] = distance
            if index is not None and distance < closest[0]:
                closest = (distance, str(free[kind]["cluster"][index]))
        flop["cluster"] = closest[1]

    lines, passed = report(arguments, flops, cells, clusters, used, kinds, kind_reach)
    os.makedirs(os.path.dirname(os.path.abspath(arguments.out)), exist_ok=True)
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
