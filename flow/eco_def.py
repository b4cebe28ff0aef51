#!/usr/bin/env python3
"""Wiring of a metal-only change, by DEF.

hold:   every net but the changed ones becomes a special net whose wires are exact
        rectangles, and the metal fill of the routing layers joins them, so the router
        can move none of them and routes the changed nets alone
splice: the changed nets' routing from the routed copy goes into the edited DEF
"""
import argparse
import re
import sys

ROUTE_LAYERS = ("li1", "met1", "met2", "met3", "met4")
NUMBER = re.compile(r"-?\d+")


def layer_widths(lef_path):
    widths = {}
    layer = None
    routing = False
    with open(lef_path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "LAYER" and len(words) == 2:
                layer, routing = words[1], False
            elif layer and words[0] == "TYPE":
                routing = words[1].rstrip(";") == "ROUTING"
            elif layer and routing and words[0] == "WIDTH" and layer not in widths:
                widths[layer] = float(words[1])
            elif words[0] == "END" and len(words) == 2 and words[1] == layer:
                layer = None
    return widths


def read_sections(path):
    """The DEF as (head, nets, fills, tail) line lists, with nets as entry lists."""
    head, fills, tail, nets = [], [], [], []
    part = "head"
    entry = None
    with open(path) as def_file:
        for line in def_file:
            word = line.split(maxsplit=1)[0] if line.strip() else ""
            if part == "head":
                if word == "NETS":
                    part = "nets"
                    continue
                if word == "FILLS":
                    part = "fills"
                    continue
                head.append(line)
            elif part == "fills":
                if word == "END":
                    part = "head"
                    continue
                fills.append(line)
            elif part == "nets":
                if word == "END":
                    part = "tail"
                    continue
                if word == "-":
                    entry = [line]
                    nets.append(entry)
                else:
                    entry.append(line)
            else:
                tail.append(line)
    if part != "tail":
        sys.exit(f"eco_def: {path} has no complete NETS section")
    return head, nets, fills, tail


def net_name(entry):
    return entry[0].split()[1]


def split_entry(entry):
    """Connections and attributes of a net, and its routing statements."""
    text = " ".join(line.strip() for line in entry)
    if not text.endswith(";"):
        sys.exit(f"eco_def: net entry not closed: {text[:80]}")
    text = text[:-1]
    match = re.search(r"\+ ROUTED ", text)
    if not match:
        return text, []
    statements = re.split(r"\s(?:\+ ROUTED|NEW)\s", text[match.start() - 1:])
    return text[:match.start()].strip(), [s.strip() for s in statements if s.strip()]


def shapes_of(statement, widths, net):
    """Rectangles (layer, xl, yl, xh, yh) and vias (layer, x, y, name) of one statement."""
    tokens = re.findall(r"\(|\)|[^\s()]+", statement)
    layer = tokens.pop(0)
    if layer not in widths:
        sys.exit(f"eco_def: {net}: unknown layer {layer}")
    half = round(widths[layer] * 1000) // 2
    rects, vias, points = [], [], []
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == "TAPER":
            index += 1
        elif token == "(":
            end = tokens.index(")", index)
            values = tokens[index + 1:end]
            if len(values) != 2:
                sys.exit(f"eco_def: {net}: point with {len(values)} values in '{statement}'")
            x = points[-1][0] if values[0] == "*" else int(values[0])
            y = points[-1][1] if values[1] == "*" else int(values[1])
            points.append((x, y))
            index = end + 1
        elif token == "RECT":
            values = [int(v) for v in tokens[index + 2:index + 6]]
            x, y = points[-1]
            rects.append((layer, x + values[0], y + values[1], x + values[2], y + values[3]))
            index += 7
        elif NUMBER.fullmatch(token):
            sys.exit(f"eco_def: {net}: stray number in '{statement}'")
        else:
            if index + 1 < len(tokens):
                sys.exit(f"eco_def: {net}: routing goes on past via {token}")
            vias.append((layer, points[-1][0], points[-1][1], token))
            index += 1
    for (x1, y1), (x2, y2) in zip(points, points[1:]):
        if x1 != x2 and y1 != y2:
            sys.exit(f"eco_def: {net}: diagonal segment in '{statement}'")
        rects.append((layer, min(x1, x2) - half, min(y1, y2) - half, max(x1, x2) + half, max(y1, y2) + half))
    return rects, vias


def special_routing(rects, vias):
    lines = []
    for layer, xl, yl, xh, yh in rects:
        # a flush special wire along the longer side covers the rectangle; an odd width
        # grows by one unit, which only the held copy sees
        if xh - xl >= yh - yl:
            yh += (yh - yl) % 2
            y = (yl + yh) // 2
            lines.append(f"{layer} {yh - yl} ( {xl} {y} ) ( {xh} {y} )")
        else:
            xh += (xh - xl) % 2
            x = (xl + xh) // 2
            lines.append(f"{layer} {xh - xl} ( {x} {yl} ) ( {x} {yh} )")
    for layer, x, y, name in vias:
        lines.append(f"{layer} 0 ( {x} {y} ) {name}")
    if not lines:
        return ""
    return "      + ROUTED " + "\n      NEW ".join(lines) + "\n"


def hold(args):
    widths = layer_widths(args.tech_lef)
    changed = set(open(args.changed).read().split())
    head, nets, fills, tail = read_sections(args.input)
    held, routed, found = [], [], set()
    for entry in nets:
        name = net_name(entry)
        if name in changed:
            found.add(name)
            routed.append(entry)
            continue
        connections, statements = split_entry(entry)
        rects, vias = [], []
        for statement in statements:
            more_rects, more_vias = shapes_of(statement, widths, name)
            rects += more_rects
            vias += more_vias
        # a special net takes no routing rule of its own
        connections = re.sub(r"\s*\+ NONDEFAULTRULE \S+", "", connections)
        held.append(f"    {connections}\n{special_routing(rects, vias)}      ;\n")
    missing = changed - found
    if missing:
        sys.exit(f"eco_def: changed nets not in {args.input}: {' '.join(sorted(missing))}")

    # fill of the routing layers as one special net of its own
    fill_rects = []
    for line in fills:
        match = re.match(r"\s*- LAYER (\S+)(?: \+ OPC)? RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", line)
        if not match:
            sys.exit(f"eco_def: unread fill line: {line.strip()}")
        layer = match.group(1)
        if layer in ROUTE_LAYERS:
            fill_rects.append((layer, *map(int, match.group(2, 3, 4, 5))))
    held.append(f"    - eco_held_fill + USE SIGNAL\n{special_routing(fill_rects, [])}      ;\n")

    with open(args.output, "w") as out:
        special_end = None
        for index, line in enumerate(head):
            if line.startswith("END SPECIALNETS"):
                special_end = index
        if special_end is None:
            sys.exit("eco_def: no SPECIALNETS section")
        for index, line in enumerate(head):
            if line.startswith("SPECIALNETS "):
                count = int(line.split()[1]) + len(held)
                out.write(f"SPECIALNETS {count} ;\n")
                continue
            if index == special_end:
                out.writelines(held)
            out.write(line)
        out.write(f"NETS {len(routed)} ;\n")
        for entry in routed:
            out.writelines(entry)
        out.write("END NETS\n")
        out.writelines(tail)
    print(f"eco_def: {len(held) - 1} nets held as special wiring, {len(fill_rects)} fill shapes held, "
          f"{len(routed)} nets left to route")


def splice(args):
    changed = set(open(args.changed).read().split())
    _, routed_nets, _, _ = read_sections(args.routed)
    routing = {net_name(entry): entry for entry in routed_nets if net_name(entry) in changed}

    # the spacing rule served the route alone; the wires have the default width
    for name, entry in routing.items():
        routing[name] = [re.sub(r" \+ NONDEFAULTRULE \S+", "", line) for line in entry]
    missing = changed - set(routing)
    if missing:
        sys.exit(f"eco_def: {args.routed} lacks {' '.join(sorted(missing))}")
    for name, entry in routing.items():
        text = "".join(entry)
        # a tie net whose every spare was taken keeps only its tie cell, and needs no wire
        pins = re.findall(r"\(\s*\S+\s+\S+\s*\)", text.split("+")[0])
        if "+ ROUTED" not in text and len(pins) > 1:
            sys.exit(f"eco_def: {name} has no routing in {args.routed}")
    spliced = 0
    with open(args.edited) as source, open(args.output, "w") as out:
        part = "head"
        skipping = False
        for line in source:
            word = line.split(maxsplit=1)[0] if line.strip() else ""
            if part == "head" and word == "NETS":
                part = "nets"
            elif part == "nets" and word == "END":
                part = "tail"
            elif part == "nets" and word == "-":
                name = line.split()[1]
                skipping = name in routing
                if skipping:
                    out.writelines(routing[name])
                    spliced += 1
                    continue
            elif part == "nets" and skipping:
                continue
            out.write(line)
    if spliced != len(changed):
        sys.exit(f"eco_def: {spliced} of {len(changed)} nets spliced")
    print(f"eco_def: {spliced} routed nets spliced into {args.output}")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    hold_command = commands.add_parser("hold")
    hold_command.add_argument("--input", required=True)
    hold_command.add_argument("--changed", required=True)
    hold_command.add_argument("--tech-lef", required=True)
    hold_command.add_argument("--output", required=True)
    splice_command = commands.add_parser("splice")
    splice_command.add_argument("--edited", required=True)
    splice_command.add_argument("--routed", required=True)
    splice_command.add_argument("--changed", required=True)
    splice_command.add_argument("--output", required=True)
    args = parser.parse_args()
    {"hold": hold, "splice": splice}[args.command](args)


if __name__ == "__main__":
    main()
