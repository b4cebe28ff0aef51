#!/usr/bin/env python3
"""Route length over which each cell's output drives one spare input within a slew budget at ss.

A metal-only change hangs a spare on a net that a cell of the design drives, so that
cell's drive limits how far the spare may stand. The load is the route at a fixed
capacitance per um plus the pins, looked up in the output transition tables of the
slow Liberty, and the route is also held within the pin's max_capacitance.
"""

import argparse
import bisect
import re
import sys


def groups(text, keyword):
    """Each group `keyword (name) { ... }` of text at any depth, with its name and body."""
    for match in re.finditer(r"\b" + keyword + r"\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{", text):
        depth = 1
        index = match.end()
        while depth:
            brace = text.find("}", index)
            opening = text.find("{", index)
            if brace < 0:
                raise ValueError(f"unclosed {keyword} group {match.group(1)}")
            if 0 <= opening < brace:
                depth += 1
                index = opening + 1
            else:
                depth -= 1
                index = brace + 1
        yield match.group(1), text[match.end():index - 1]


def numbers(text):
    return [float(word) for word in re.findall(r"-?\d+(?:\.\d+)?(?:[eE]-?\d+)?", text)]


def table(body, templates):
    values = re.search(r"values\s*\((.*?)\)\s*;", body, re.S)
    if not values:
        raise ValueError("transition table without values")
    rows = [numbers(row) for row in re.findall(r"\"([^\"]*)\"", values.group(1))]
    first = re.search(r"index_1\s*\(\s*\"([^\"]*)\"", body)
    second = re.search(r"index_2\s*\(\s*\"([^\"]*)\"", body)
    template = re.match(r"\s*\"?(\w+)", body)
    return (numbers(first.group(1)) if first else templates[0],
            numbers(second.group(1)) if second else templates[1], rows)


def lookup(first, second, rows, slew, load):
    def cell(axis, value):
        return min(max(bisect.bisect_left(axis, value) - 1, 0), len(axis) - 2)
    i, j = cell(first, slew), cell(second, load)
    u = (slew - first[i]) / (first[i + 1] - first[i])
    v = (load - second[j]) / (second[j + 1] - second[j])
    return (rows[i][j] * (1 - u) * (1 - v) + rows[i][j + 1] * (1 - u) * v
            + rows[i + 1][j] * u * (1 - v) + rows[i + 1][j + 1] * u * v)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lib", required=True, action="append", help="slow Liberty, cells first")
    parser.add_argument("--budget", type=float, default=0.7, help="slew at the spare, ns")
    parser.add_argument("--input-slew", type=float, default=0.3, help="slew at the cell's inputs, ns")
    parser.add_argument("--wire", type=float, default=0.2, help="route capacitance, fF per um")
    parser.add_argument("--pins", type=float, default=6.0, help="pin capacitance on the net, fF")
    parser.add_argument("--longest", type=float, default=600.0, help="longest route tried, um")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    rows = []
    for path in arguments.lib:
        with open(path) as handle:
            text = handle.read()
        for cell, body in groups(text, "cell"):
            name = re.sub(r"^sky130_fd_sc_hd__", "", cell)
            limits = []
            tables = []
            for _pin, pin_body in list(groups(body, "pin")) + list(groups(body, "bus")):
                head = re.split(r"\b(?:timing|pin)\s*\(", pin_body)[0]
                if not re.search(r"direction\s*:\s*\"?output", head):
                    continue
                cap = re.search(r"max_capacitance\s*:\s*([\d.eE-]+)", head)
                if cap:
                    limits.append(float(cap.group(1)) * 1000)
                for _, timing in groups(pin_body, "timing"):
                    for kind in ("rise_transition", "fall_transition"):
                        for _, transition in groups(timing, kind):
                            tables.append(table(transition, ([arguments.input_slew], [0.0])))
            if not tables and not limits:
                continue

            def slew(route):
                load = (arguments.wire * route + arguments.pins) / 1000
                return max((lookup(*entry, arguments.input_slew, load) for entry in tables if len(entry[0]) > 1
                            and len(entry[1]) > 1), default=0.0)

            low, high = 0.0, arguments.longest
            if tables and slew(0.0) > arguments.budget:
                high = 0.0
            elif tables:
                for _ in range(40):
                    middle = (low + high) / 2
                    if slew(middle) <= arguments.budget:
                        low = middle
                    else:
                        high = middle
                high = low
            if limits:
                high = min(high, max(0.0, (min(limits) - arguments.pins) / arguments.wire))
            rows.append((name, high, "max_capacitance" if limits and high == max(0.0, (min(limits) - arguments.pins)
                                                                                  / arguments.wire) else "slew"))

    if not rows:
        sys.exit("leg_reach: no cell with an output table")
    with open(arguments.out, "w") as handle:
        handle.write(f"# generated by scripts/leg_reach.py from the ss Liberty: route in um over which a cell drives "
                     f"one spare input within {arguments.budget} ns, at {arguments.wire} fF/um and {arguments.pins} fF "
                     f"of pins, {arguments.input_slew} ns at its inputs\n")
        for name, route, bound in sorted(rows):
            handle.write(f"{name}\t{route:.0f}\t{bound}\n")
    print(f"leg_reach: {len(rows)} cells written to {arguments.out}")


if __name__ == "__main__":
    main()
