#!/usr/bin/env python3
"""Report what an ECO changed between two DEFs of the block, and write the regions its routing may change."""

import argparse
import hashlib
import json
import os
import re
import sys
from collections import Counter, defaultdict

SECTIONS = {"COMPONENTS", "PINS", "NETS", "SPECIALNETS", "FILLS"}
SPARE = re.compile(r"^spare_(\d+)_(.+)_(\d+)$")
FROZEN_FIGURES = ["cells_added", "cells_removed", "cells_moved", "cells_resized", "nets_rerouted"]


class ReportError(Exception):
    pass


def transform(orient, x, y, width, height):
    # a point of a master at the origin, placed with its lower left corner at (0, 0)
    return {
        "N": (x, y), "S": (width - x, height - y), "FN": (width - x, y), "FS": (x, height - y),
        "W": (height - y, x), "E": (y, width - x), "FW": (y, x), "FE": (height - y, width - x),
    }[orient]


def rotate(orient, x, y):
    # a point of a top pin's port, about the port's own origin
    return {
        "N": (x, y), "S": (-x, -y), "FN": (-x, y), "FS": (x, -y),
        "W": (-y, x), "E": (y, -x), "FW": (y, x), "FE": (-y, -x),
    }[orient]


def grow(box, other):
    if other is None:
        return box
    if box is None:
        return list(other)
    return [min(box[0], other[0]), min(box[1], other[1]), max(box[2], other[2]), max(box[3], other[3])]


def read_lef(paths):
    masters = {}
    for path in paths:
        try:
            handle = open(path)
        except OSError as error:
            raise ReportError(f"cannot read {path}: {error}")
        with handle:
            master = pin = None
            in_port = False
            for line in handle:
                fields = line.replace(";", " ").split()
                if not fields:
                    continue
                if fields[0] == "MACRO":
                    master = {"size": None, "origin": (0.0, 0.0), "pins": {}}
                    masters[fields[1]] = master
                elif master is None:
                    continue
                elif fields[0] == "SIZE" and pin is None:
                    master["size"] = (float(fields[1]), float(fields[3]))
                elif fields[0] == "ORIGIN" and pin is None:
                    master["origin"] = (float(fields[1]), float(fields[2]))
                elif fields[0] == "PIN":
                    pin = fields[1]
                elif fields[0] == "PORT" and pin is not None:
                    in_port = True
                elif fields[0] == "END" and in_port:
                    in_port = False
                elif fields[0] == "END" and pin is not None and len(fields) > 1 and fields[1] == pin:
                    pin = None
                elif in_port and fields[0] in ("RECT", "POLYGON"):
                    values = [float(value) for value in fields[1:] if re.match(r"^-?[\d.]+$", value)]
                    xs, ys = values[0::2], values[1::2]
                    master["pins"][pin] = grow(master["pins"].get(pin), [min(xs), min(ys), max(xs), max(ys)])
    if not masters:
        raise ReportError(f"no macros in {' '.join(paths)}")
    return masters


def statements(path):
    """Section and tokens of each statement of the DEF's header and of the sections that matter here."""
    try:
        handle = open(path)
    except OSError as error:
        raise ReportError(f"cannot read {path}: {error}")
    with handle:
        section = None
        pending = []
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields:
                continue
            if section is None:
                if fields[0] in SECTIONS:
                    section = fields[0]
                elif fields[0] in ("DESIGN", "UNITS", "DIEAREA"):
                    yield "HEADER", fields
                continue
            if fields[0] == "END" and len(fields) == 2 and fields[1] == section and not pending:
                section = None
                continue
            if not pending and fields[0] != "-":
                raise ReportError(f"{path} line {number} starts no statement of {section}: {line.strip()[:80]}")
            pending.extend(fields)
            if fields[-1] == ";":
                yield section, pending
                pending = []
        if section is not None or pending:
            raise ReportError(f"{path} ends inside {section}")


def route_box(tokens):
    box = None
    last = None
    index = 0
    while index < len(tokens):
        if tokens[index] != "(":
            index += 1
            continue
        end = tokens.index(")", index)
        values = tokens[index + 1:end]
        keyword = tokens[index - 1] if index else ""
        if keyword == "RECT" and len(values) == 4 and last is not None:
            offsets = [int(value) for value in values]
            box = grow(box, [last[0] + min(offsets[0], offsets[2]), last[1] + min(offsets[1], offsets[3]),
                             last[0] + max(offsets[0], offsets[2]), last[1] + max(offsets[1], offsets[3])])
        elif len(values) in (2, 3):
            x = last[0] if values[0] == "*" else int(values[0])
            y = last[1] if values[1] == "*" else int(values[1])
            last = (x, y)
            box = grow(box, [x, y, x, y])
        else:
            raise ValueError(f"route point {' '.join(values)}")
        index = end + 1
    return box


def read_def(path):
    design = {"path": path, "name": None, "units": None, "die": None, "components": {}, "pins": {}, "nets": {},
              "special": {}, "fills": set()}
    for section, tokens in statements(path):
        try:
            if section == "HEADER":
                if tokens[0] == "DESIGN":
                    design["name"] = tokens[1]
                elif tokens[0] == "UNITS":
                    design["units"] = int(tokens[3])
                else:
                    design["die"] = " ".join(tokens[1:])
            elif section == "COMPONENTS":
                name, master = tokens[1], tokens[2]
                status = next((token for token in tokens if token in ("PLACED", "FIXED", "COVER")), None)
                if status is None:
                    raise ValueError("not placed")
                at = tokens.index(status)
                design["components"][name] = (master, int(tokens[at + 2]), int(tokens[at + 3]), tokens[at + 5])
            elif section == "PINS":
                design["pins"][tokens[1]] = pin_box(tokens)
            elif section == "NETS":
                read_net(design, tokens)
            elif section == "SPECIALNETS":
                design["special"][tokens[1]] = hashlib.sha1(" ".join(tokens).encode()).hexdigest()
            elif section == "FILLS":
                design["fills"].add(" ".join(tokens[1:-1]))
        except (ValueError, IndexError) as error:
            raise ReportError(f"{path}: unreadable {section} statement ({error}): {' '.join(tokens)[:100]}")
    if design["units"] is None or not design["components"] or not design["nets"]:
        raise ReportError(f"{path} has no units, components or nets")
    return design


def pin_box(tokens):
    box = None
    rects = []
    for index, token in enumerate(tokens):
        if token == "LAYER":
            values = [int(tokens[index + offset]) for offset in (3, 4, 7, 8)]
            rects.append(values)
        elif token in ("PLACED", "FIXED", "COVER"):
            x, y, orient = int(tokens[index + 2]), int(tokens[index + 3]), tokens[index + 5]
            for x1, y1, x2, y2 in rects:
                corners = [rotate(orient, *corner) for corner in ((x1, y1), (x2, y2))]
                xs = [x + corner[0] for corner in corners]
                ys = [y + corner[1] for corner in corners]
                box = grow(box, [min(xs), min(ys), max(xs), max(ys)])
            rects = []
    return box


def read_net(design, tokens):
    name = tokens[1]
    pins = set()
    index = 2
    while index < len(tokens) and tokens[index] == "(":
        end = tokens.index(")", index)
        inside = tokens[index + 1:end]
        pins.add((inside[0], inside[1]))
        index = end + 1
    rest = tokens[index:-1]
    routing = []
    for start in (at for at, token in enumerate(rest) if token == "+"):
        if rest[start + 1] in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
            stop = next((at for at in range(start + 1, len(rest)) if rest[at] == "+"), len(rest))
            routing.extend(rest[start:stop])
    design["nets"][name] = {
        "pins": frozenset(pins),
        "text": hashlib.sha1(" ".join(rest).encode()).hexdigest(),
        "box": route_box(routing),
    }


def pins_box(design, net_pins, masters):
    box = None
    for instance, pin in net_pins:
        if instance == "PIN":
            box = grow(box, design["pins"].get(pin))
            continue
        if instance not in design["components"]:
            continue
        master, x, y, orient = design["components"][instance]
        if master not in masters or masters[master]["size"] is None:
            raise ReportError(f"no LEF size for {master} of {instance}")
        width, height = masters[master]["size"]
        origin_x, origin_y = masters[master]["origin"]
        shape = masters[master]["pins"].get(pin)
        if shape is None:
            shape = [-origin_x, -origin_y, width - origin_x, height - origin_y]
        corners = [transform(orient, px + origin_x, py + origin_y, width, height)
                   for px, py in ((shape[0], shape[1]), (shape[2], shape[3]))]
        units = design["units"]
        xs = [x + round(corner[0] * units) for corner in corners]
        ys = [y + round(corner[1] * units) for corner in corners]
        box = grow(box, [min(xs), min(ys), max(xs), max(ys)])
    return box


def read_frozen(path):
    try:
        with open(path) as handle:
            report = json.load(handle)
        frozen = report["checks"]["frozen"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise ReportError(f"no frozen check in {path}: {error!r}")
    figures = {}
    for name in FROZEN_FIGURES:
        value = frozen.get("figures", {}).get(name)
        if isinstance(value, dict):
            value = value.get("value")
        if not isinstance(value, (int, float)):
            raise ReportError(f"{path} has no frozen figure {name} (frozen check {frozen.get('status')})")
        figures[name] = int(value)
    return frozen.get("status", "?"), figures


def kind_of(master):
    return re.sub(r"^sky130_fd_sc_hd__", "", master)


def spares(design):
    used = {}
    low = defaultdict(set)
    for name, net in design["nets"].items():
        for instance, pin in net["pins"]:
            match = SPARE.match(instance)
            if match:
                low[instance].add(name == f"spare_{match.group(1)}_low")
    for name, (master, *_) in design["components"].items():
        match = SPARE.match(name)
        if match:
            used[name] = (int(match.group(1)), kind_of(master), not low[name] <= {True})
    return used


def table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    return ["  ".join(str(value).ljust(width) for value, width in zip(row, widths)).rstrip() for row in [header] + rows]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True, help="DEF of the layout the ECO starts from")
    parser.add_argument("--eco", required=True, help="DEF of the ECO layout")
    parser.add_argument("--lef", nargs="+", required=True, help="LEFs of every master, for pin shapes")
    parser.add_argument("--signoff", help="report.json of the sign-off run on the ECO layout")
    parser.add_argument("--margin", type=float, default=10.0, help="um around each changed net")
    parser.add_argument("--spares-used", type=int, help="spare cells the ECO must use")
    parser.add_argument("--regions", required=True, help="allowed regions written for the GDS comparison")
    parser.add_argument("--out", required=True, help="text of the report")
    arguments = parser.parse_args()

    try:
        masters = read_lef(arguments.lef)
        start = read_def(arguments.start)
        eco = read_def(arguments.eco)
        frozen = read_frozen(arguments.signoff) if arguments.signoff else None
    except ReportError as error:
        print(f"eco report: FAIL, cannot report: {error}")
        return 2

    problems = []
    for field in ("name", "units", "die"):
        if start[field] != eco[field]:
            problems.append(f"{field} {eco[field]} in place of {start[field]}")
    units = start["units"]
    lines = [f"start  {arguments.start}", f"eco    {arguments.eco}",
             f"design {start['name']}, {len(start['components'])} and {len(eco['components'])} components, "
             f"{len(start['nets'])} and {len(eco['nets'])} nets", ""]

    # placement
    before, after = start["components"], eco["components"]
    added = sorted(after.keys() - before.keys())
    removed = sorted(before.keys() - after.keys())
    common = before.keys() & after.keys()
    resized = sorted(name for name in common if before[name][0] != after[name][0])
    moved = sorted(name for name in common if before[name][1:] != after[name][1:])
    placement = {"cells_added": added, "cells_removed": removed, "cells_moved": moved, "cells_resized": resized}
    lines.append("Placement")
    for figure, names in placement.items():
        lines.append(f"  {figure.replace('_', ' ')}: {len(names)}")
        for name in names[:20]:
            was = " ".join(str(value) for value in before[name]) if name in before else "-"
            now = " ".join(str(value) for value in after[name]) if name in after else "-"
            lines.append(f"    {name}: {was} -> {now}")
            problems.append(f"cell {figure.split('_')[1]}: {name}")
        if len(names) > 20:
            problems.append(f"{len(names) - 20} more cells {figure.split('_')[1]}")
    lines.append("")

    # nets and connections
    changed = {}
    for name in sorted(start["nets"].keys() | eco["nets"].keys()):
        was, now = start["nets"].get(name), eco["nets"].get(name)
        if was is None:
            changed[name] = "added"
        elif now is None:
            changed[name] = "removed"
        elif was["pins"] != now["pins"]:
            changed[name] = "pins"
        elif was["text"] != now["text"]:
            changed[name] = "routing"
    connections = defaultdict(lambda: defaultdict(lambda: ["-", "-"]))
    for name, change in changed.items():
        was = start["nets"][name]["pins"] if name in start["nets"] else frozenset()
        now = eco["nets"][name]["pins"] if name in eco["nets"] else frozenset()
        for instance, pin in was - now:
            connections[instance][pin][0] = name
        for instance, pin in now - was:
            connections[instance][pin][1] = name
    rows = []
    for instance in sorted(connections):
        master = (after.get(instance) or before.get(instance) or ("(top pin)",))[0]
        for pin in sorted(connections[instance]):
            rows.append([instance, kind_of(master), pin, *connections[instance][pin]])
    lines.append(f"Cells with changed connections: {len(connections)}")
    lines += ["  " + line for line in table(["instance", "master", "pin", "before", "after"], rows)] if rows else []
    lines.append("")

    rows = []
    for name, change in changed.items():
        count_before = len(start["nets"][name]["pins"]) if name in start["nets"] else 0
        count_after = len(eco["nets"][name]["pins"]) if name in eco["nets"] else 0
        rows.append([name, change, count_before, count_after])
    rerouted = sum(1 for change in changed.values() if change != "removed")
    lines.append(f"Nets changed: {len(changed)} ({sum(1 for change in changed.values() if change == 'routing')} "
                 f"by routing alone)")
    lines += ["  " + line for line in table(["net", "change", "pins before", "pins after"], rows)] if rows else []
    lines.append("")

    # spares
    spares_before, spares_after = spares(start), spares(eco)
    newly = sorted(name for name, (_, _, used) in spares_after.items()
                   if used and not spares_before.get(name, (0, "", False))[2])
    lines.append(f"Spares used by the ECO: {len(newly)}")
    rows = []
    for name in newly:
        cluster, kind, _ = spares_after[name]
        pins = ", ".join(f"{pin} {net}" for pin, (_, net) in sorted(connections[name].items()))
        rows.append([cluster, kind, name, pins])
    rows.sort(key=lambda row: (row[0], row[1], row[2]))
    lines += ["  " + line for line in table(["cluster", "kind", "instance", "connections"], rows)] if rows else []
    already = sorted(name for name, (_, _, used) in spares_before.items() if used)
    if already:
        lines.append(f"  used already at the start: {', '.join(already)}")
    left = Counter((cluster, kind) for cluster, kind, used in spares_after.values() if not used and kind != "conb_1")
    kinds = sorted({kind for _, kind in left} | {kind for _, kind, _ in spares_after.values() if kind != "conb_1"})
    clusters = sorted({cluster for cluster, _, _ in spares_after.values()})
    lines.append(f"Spares left: {sum(left.values())}")
    if clusters:
        rows = [[cluster] + [left[(cluster, kind)] for kind in kinds] for cluster in clusters]
        lines += ["  " + line for line in table(["cluster"] + kinds, rows)]
    lines.append("")
    if arguments.spares_used is not None and len(newly) != arguments.spares_used:
        problems.append(f"{len(newly)} spare cells used, {arguments.spares_used} expected")

    # fill and power
    fill_removed = Counter(fill.split()[1] for fill in start["fills"] - eco["fills"])
    fill_added = Counter(fill.split()[1] for fill in eco["fills"] - start["fills"])
    lines.append(f"Fill: {len(start['fills'])} and {len(eco['fills'])} shapes")
    for layer in sorted(fill_removed.keys() | fill_added.keys()):
        lines.append(f"  {layer}: {fill_removed[layer]} removed, {fill_added[layer]} added")
    special = sorted(name for name in start["special"].keys() | eco["special"].keys()
                     if start["special"].get(name) != eco["special"].get(name))
    lines.append(f"Special nets changed: {', '.join(special) if special else 'none'}")
    lines.append("")

    # sign-off figures of the eco run
    if frozen is not None:
        status, figures = frozen
        ours = {figure: len(names) for figure, names in placement.items()}
        ours["nets_rerouted"] = rerouted
        lines.append(f"Sign-off frozen check: {status}")
        lines += ["  " + line for line in table(["figure", "sign-off", "this report"],
                                                [[figure, figures[figure], ours[figure]] for figure in FROZEN_FIGURES])]
        for figure in FROZEN_FIGURES[:4]:
            if figures[figure]:
                problems.append(f"sign-off counts {figures[figure]} {figure.replace('_', ' ')}")
    else:
        lines.append("Sign-off frozen check: not read, no report.json was given")
    lines.append("")

    # regions the routing may change, from both layouts
    margin = round(arguments.margin * units)
    regions = []
    try:
        for name in changed:
            box = None
            for design in (start, eco):
                net = design["nets"].get(name)
                if net is not None:
                    box = grow(box, net["box"])
                    box = grow(box, pins_box(design, net["pins"], masters))
            if box is not None:
                regions.append((name, [box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin]))
    except ReportError as error:
        problems.append(str(error))
    lines.append(f"Allowed regions: {len(regions)}")
    lines.append("")

    # the regions are written only for an ECO that passes, and never left from an earlier run
    if os.path.exists(arguments.regions):
        os.remove(arguments.regions)
    if not problems:
        os.makedirs(os.path.dirname(os.path.abspath(arguments.regions)), exist_ok=True)
        with open(arguments.regions, "w") as handle:
            handle.write(f"# allowed regions of {arguments.eco} against {arguments.start}, um, "
                         f"each changed net with {arguments.margin:g} um around it\n")
            handle.write("net\txmin\tymin\txmax\tymax\n")
            for name, box in regions:
                handle.write(f"{name}\t" + "\t".join(f"{value / units:.3f}" for value in box) + "\n")
        lines[-2] += f", written to {arguments.regions}"

    for problem in problems:
        lines.append(f"eco report: FAIL, {problem}")
    if not problems:
        lines.append(f"eco report: PASS, {len(connections)} cells rewired, {len(newly)} spares used, "
                     f"{len(changed)} nets changed, no cell added, removed, moved or resized")
    os.makedirs(os.path.dirname(os.path.abspath(arguments.out)), exist_ok=True)
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
