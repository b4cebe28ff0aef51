#!/usr/bin/env python3
"""Hand-off figures of one layout run, as reStructuredText."""

import argparse
import hashlib
import json
import os
import re
import subprocess
import sys
import tempfile
import tomllib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_clocks
import check_floorplan
from check_utilization import PHYSICAL

CELL_PREFIX = "sky130_fd_sc_hd__"
BUFFER = r"(clk)?(buf|bufbuf|bufinv|inv)(lp)?_\d+"
DELAY = r"(dlygate|dlymetal|clkdlybuf)\w*_\d+"

# instance names that the flow gives, with the masters that each may carry
FLOW_KINDS = [
    ("clock tree buffers and inverters", r"clkbuf_\w+|clk_smp_delay\d+|skew\d+", BUFFER,
     "clkbuf_*, clk_smp_delay*, skew*"),
    ("hold buffers", r"hold\d+", f"{BUFFER}|{DELAY}", "hold*"),
    ("repair and ECO buffers", r"(rebuffer|load_slew|fanout|max_cap|max_length|wire|split|input|output)\d+", BUFFER,
     "rebuffer*, load_slew*, fanout*, max_cap*, wire*, input*, output*"),
    ("logic remapped by repair", r"remap\d+", r"\w+_\d+", "remap*"),
    ("SRAM pin drivers", r"sram_drive\d+", BUFFER, "sram_drive*"),
    ("scan enable tree", r"scan_en_buffer_\d+_\d+", BUFFER, "scan_en_buffer_*"),
    ("registers", r"scan_lockup_\d+", r"dlx\w+_\d+", "scan_lockup_* (lockup latches)"),
    ("antenna diodes", r"ANTENNA_\d+", r"diode_\d+", "ANTENNA_*"),
    ("antenna repeaters and load gates", r"(antbuf|antload)\d+", BUFFER, "antbuf*, antload*"),
    ("clock gate copies and enable buffers", r"clone_\d+_\w+|clkgate_enable\d+", rf"s?dlclkp_\d+|{BUFFER}",
     "clone_*, clkgate_enable*"),
    ("spare cells", r"spare_\d+_\w+", r"\w+_\d+", "spare_*"),
    ("taps", r"TAP_\w+", r"tapvpwrvgnd_\d+", "TAP_*"),
    ("fill and decap", r"FILLER_\w+", r"(fill|decap)_\d+", "FILLER_*"),
]

# names that synthesis gives: numbered cells, its inferred clock gates, and the registers, clock gates and ties
# that keep their RTL names
SYNTHESIS_NAME = re.compile(r"_\d+_|u_\S+|clockgate\$_\d+")
SYNTHESIS_KINDS = [
    ("clock gates", r"s?dlclkp_\d+"),
    ("registers", r"(s?df|sedf|dl[xr])\w*_\d+"),
    ("tie cells", r"conb_\d+"),
    ("logic", r"\w+_\d+"),
]

KIND_ORDER = ["logic", "registers", "clock gates", "clock gate copies and enable buffers", "tie cells",
              "clock tree buffers and inverters", "hold buffers", "repair and ECO buffers", "logic remapped by repair",
              "SRAM pin drivers", "scan enable tree", "antenna diodes", "antenna repeaters and load gates",
              "spare cells", "taps", "fill and decap", "SRAM macros", "other"]

PIN_GROUPS = [
    ("samples", r"clk_smp|rst_smp_n|smp_\w+(\[\d+\])?"),
    ("scan", r"scan_\w+(\[\d+\])?"),
    ("core clock and reset", r"clk_core|rst_core_n"),
    ("commands", r"cmd_\w+(\[\d+\])?"),
    ("soft symbols", r"sym_\w+(\[\d+\])?"),
]

SCHEDULE_ENTRY = re.compile(r"(lappend\s+skew_schedule\s+)?\{\S+\s+[-+]?[\d.]+\}")
OFFSET_TOLERANCE = 0.25
CORNER_NAMES = {"ss": "ss_100C_1v60", "tt": "tt_025C_1v80", "ff": "ff_n40C_1v95"}
SETUP_CHECKS = ("setup", "output_setup", "recovery")
HOLD_CHECKS = ("hold", "output_hold", "removal")


class HandoffError(Exception):
    pass


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def load_json(path):
    with open(path) as handle:
        return json.load(handle)


def load_toml(path):
    with open(path, "rb") as handle:
        return tomllib.load(handle)


def plain_name(name):
    return name.replace("\\", "")


# final DEF

def read_layout(path):
    layout = {"components": [], "pins": {}, "supplies": {}}
    declared = None
    section = None
    statement = ""
    start = 0
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if section is None:
                if match := re.match(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text):
                    layout["scale"] = float(match.group(1))
                elif match := re.match(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text):
                    layout["die"] = [int(value) for value in match.groups()]
                elif match := re.match(r"(COMPONENTS|PINS)\s+(\d+)\s*;", text):
                    section = match.group(1)
                    if section == "COMPONENTS":
                        declared = int(match.group(2))
                    else:
                        layout["declared_pins"] = int(match.group(2))
                continue
            if text == f"END {section}":
                if statement.strip():
                    raise HandoffError(f"{path} line {start}: unparsed {section.lower()} statement: {statement.strip()[:80]}")
                section = None
                continue
            if not statement:
                start = number
            statement += " " + text
            if not text.endswith(";"):
                continue
            if section == "COMPONENTS":
                match = re.fullmatch(r"\s*-\s+(\S+)\s+(\S+)(\s+\+.*)?;", statement)
                if not match:
                    raise HandoffError(f"{path} line {start}: unparsed component: {statement.strip()[:80]}")
                layout["components"].append((plain_name(match.group(1)), match.group(2)))
            else:
                read_pin(path, start, statement, layout)
            statement = ""
    if "scale" not in layout or "die" not in layout:
        raise HandoffError(f"{path} has no UNITS or DIEAREA")
    if declared is None:
        raise HandoffError(f"{path} has no COMPONENTS section")
    if section is not None:
        raise HandoffError(f"{path} ends inside its {section} section")
    if len(layout["components"]) != declared:
        raise HandoffError(f"{path} declares {declared} components and holds {len(layout['components'])}")
    if len(layout["pins"]) + sum(len(pins) for pins in layout["supplies"].values()) != layout.get("declared_pins"):
        raise HandoffError(f"{path} declares {layout.get('declared_pins')} pins and holds a different number")
    return layout


def read_pin(path, start, statement, layout):
    match = re.match(r"\s*-\s+(\S+)\s+\+\s+NET\s+(\S+)(.*);", statement)
    if not match:
        raise HandoffError(f"{path} line {start}: unparsed pin: {statement.strip()[:80]}")
    name, rest = plain_name(match.group(1)), match.group(3)
    shapes = re.findall(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", rest)
    place = re.findall(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", rest)
    if not shapes or len(place) != 1:
        raise HandoffError(f"{path} line {start}: pin {name} has no single placement with shapes")
    x, y = (int(value) for value in place[0])
    boxes = [(layer, x + int(x1), y + int(y1), x + int(x2), y + int(y2)) for layer, x1, y1, x2, y2 in shapes]
    use = re.search(r"\+\s+USE\s+(\w+)", rest)
    if use and use.group(1) in ("POWER", "GROUND"):
        layout["supplies"].setdefault(name, []).append(boxes)
    else:
        layout["pins"][name] = boxes


def kind_of(name, master, sram_master):
    if master == sram_master:
        return "SRAM macros"
    cell = master.removeprefix(CELL_PREFIX)
    for kind, names, masters, _ in FLOW_KINDS:
        if re.fullmatch(names, name):
            return kind if master.startswith(CELL_PREFIX) and re.fullmatch(masters, cell) else "other"
    if SYNTHESIS_NAME.fullmatch(name) and master.startswith(CELL_PREFIX):
        for kind, masters in SYNTHESIS_KINDS:
            if re.fullmatch(masters, cell):
                return kind
    return "other"


def instance_kinds(layout, sizes, settings, hold_pattern):
    kinds = {kind: [0, 0.0] for kind in KIND_ORDER}
    others = {}
    cells = 0.0
    hold = [0, 0.0]
    unnamed_delays = 0
    for name, master in layout["components"]:
        if master not in sizes:
            raise HandoffError(f"no LEF size for {master} ({name})")
        width, height, lef_class = sizes[master]
        area = width * height
        kind = kind_of(name, master, settings["sram_master"])
        kinds[kind][0] += 1
        kinds[kind][1] += area
        if kind == "other":
            others.setdefault(master, []).append(name)

        # standard-cell area as the hold-buffer check counts it
        if master == settings["sram_master"] or "SPACER" in lef_class or "WELLTAP" in lef_class or PHYSICAL.search(master):
            continue
        cells += area
        if re.fullmatch(hold_pattern, name):
            hold[0] += 1
            hold[1] += area
        elif re.search(r"__(dlygate|dlymetal|clkdlybuf)", master):
            unnamed_delays += 1
    if not cells:
        raise HandoffError("the DEF holds no standard cells")
    # delay cells under other names mean that hold repair names its buffers otherwise
    if not hold[0] and unnamed_delays:
        raise HandoffError(f"{unnamed_delays} delay cells and none named {hold_pattern}")
    return kinds, others, cells, hold


def pin_spans(layout):
    scale = layout["scale"]
    x_low, y_low, x_high, y_high = layout["die"]
    spans = {}
    for name, boxes in layout["pins"].items():
        group = next((label for label, pattern in PIN_GROUPS if re.fullmatch(pattern, name)), None)
        if group is None:
            raise HandoffError(f"pin {name} belongs to no pin group")
        layer, x1, y1, x2, y2 = boxes[0]
        x, y = (x1 + x2) / 2, (y1 + y2) / 2
        distances = {"west": x - x_low, "east": x_high - x, "south": y - y_low, "north": y_high - y}
        edge = min(distances, key=distances.get)
        if distances[edge] > scale:
            raise HandoffError(f"pin {name} lies {distances[edge] / scale:.2f} um inside the die edge")
        along = y if edge in ("west", "east") else x
        entry = spans.setdefault(group, {"edges": set(), "layers": set(), "low": along, "high": along, "count": 0})
        entry["edges"].add(edge)
        entry["layers"].add(layer)
        entry["low"] = min(entry["low"], along)
        entry["high"] = max(entry["high"], along)
        entry["count"] += 1
    missing = [label for label, _ in PIN_GROUPS if label not in spans]
    if missing:
        raise HandoffError(f"no pins of the groups {', '.join(missing)}")
    return spans


def supply_straps(layout):
    scale = layout["scale"]
    x_low, _, x_high, _ = layout["die"]
    straps = {}
    for rail, pins in layout["supplies"].items():
        rows = set()
        layers = set()
        widths = set()
        for boxes in pins:
            for layer, x1, y1, x2, y2 in boxes:
                if x1 <= x_low and x2 >= x_high:
                    rows.add((y1 + y2) / 2)
                    layers.add(layer)
                    widths.add(y2 - y1)
        if not rows:
            raise HandoffError(f"supply pin {rail} has no strap across the die")
        rows = sorted(rows)
        pitches = {round(b - a) for a, b in zip(rows, rows[1:])}
        if len(pitches) > 1:
            raise HandoffError(f"the {rail} straps are not evenly spaced")
        straps[rail] = {
            "count": len(rows), "layers": sorted(layers), "width": max(widths) / scale,
            "pitch": pitches.pop() / scale if pitches else None, "first": rows[0] / scale, "last": rows[-1] / scale,
        }
    for rail in ("VDD", "VSS"):
        if rail not in straps:
            raise HandoffError(f"the DEF has no {rail} supply pin")
    return straps


# synthesis netlist

def count_synthesis(path, sram_master):
    with open(path) as handle:
        text = re.sub(r"/\*.*?\*/", "", handle.read(), flags=re.S)
    cells = 0
    macros = 0
    for match in re.finditer(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", text, re.M):
        master = match.group(1)
        if master == "module":
            continue
        if master == sram_master:
            macros += 1
        elif master.startswith(CELL_PREFIX):
            cells += 1
        else:
            raise HandoffError(f"{path}: instance {match.group(2)} of {master}, which is neither a cell nor the SRAM")
    if not cells:
        raise HandoffError(f"{path} holds no standard cells")
    return cells, macros


# skew schedule and clock arrivals

def schedule_reasons(path, schedule):
    with open(path) as handle:
        lines = handle.read().splitlines()
    reasons = []
    for name, _ in schedule:
        entry = re.compile(rf"(^|[\s{{]){re.escape(name)}\s+[-+]?[\d.]+")
        found = [index for index, line in enumerate(lines)
                 if not line.lstrip().startswith("#") and entry.search(line.replace("\\", ""))]
        if len(found) != 1:
            raise HandoffError(f"{path}: the entry {name} is found on {len(found)} lines, not one")
        comments = []
        index = found[0] - 1
        while index >= 0:
            text = lines[index].strip()
            # the reason is the comment paragraph nearest the entry
            if text == "#" and comments:
                break
            if text.startswith("#"):
                comments.insert(0, lines[index].strip()[1:].removeprefix(" ").rstrip())
            elif comments or not text:
                break
            elif not (SCHEDULE_ENTRY.fullmatch(text) or re.match(r"set\s+skew_schedule\s*\{$", text)):
                break
            index -= 1
        if not any(comments):
            raise HandoffError(f"{path}: the entry {name} has no reason in comment lines above it")
        reasons.append("\n".join(comments))
    return reasons


def read_arrivals(path):
    try:
        return check_clocks.read_arrivals(path)
    except ValueError as error:
        raise HandoffError(f"unparsed line in {path}: {error}")


def clock_figures(corners, entries, layout):
    instances = {name for name, _ in layout["components"]}
    figures = {}
    for corner, (arrivals, notes) in corners.items():
        for pin, (kind, _) in arrivals.items():
            if kind not in ("flop", "macro"):
                raise HandoffError(f"arrivals at {corner}: {pin} is of the unknown kind {kind}")
        strangers = [pin for pin in arrivals if pin.rsplit("/", 1)[0] not in instances]
        if strangers:
            raise HandoffError(f"{len(strangers)} clock pins of the {corner} arrivals name no instance of the DEF, "
                               f"such as {strangers[0]}: the table is of another layout")
        times = check_clocks.balanced(arrivals, entries)
        if not times:
            raise HandoffError(f"no balanced flops at {corner}")
        mean = sum(times.values()) / len(times)
        scheduled = {pin for _, _, pins in entries for pin in pins}
        macros = [time - mean for pin, (kind, time) in arrivals.items() if kind == "macro" and pin not in scheduled]
        figures[corner] = {
            "count": len(times), "low": min(times.values()), "high": max(times.values()), "mean": mean,
            "macros": (min(macros), max(macros)) if macros else None, "parasitics": notes["parasitics"],
            "achieved": [[arrivals[pin][1] - mean for pin in pins] for _, _, pins in entries],
        }
    return figures


# sign-off report

def figure(report, name):
    try:
        value = report["figures"][name]
    except KeyError:
        raise HandoffError(f"the sign-off report has no figure {name}")
    if not isinstance(value, (int, float)):
        raise HandoffError(f"the sign-off report gives {name} as {value!r}")
    return float(value)


def item_text(report, check, item):
    try:
        items = report["checks"][check]["items"]
    except KeyError:
        raise HandoffError(f"the sign-off report has no check {check}")
    for entry in items:
        if entry.get("name") == item:
            return entry["text"]
    raise HandoffError(f"the sign-off report has no item {item} under {check}")


def worst_path(report, mode, corner, checks, value):
    for check in checks:
        text = item_text(report, "slack", f"{check}/{mode}/{corner}")
        match = re.match(r"([-\d.e+]+) ns \(at least [-\d.]+\), (.+)$", text)
        if not match:
            raise HandoffError(f"unparsed slack item {check}/{mode}/{corner}: {text}")
        # the items print five significant digits
        if abs(float(match.group(1)) - value) <= 1e-3 + 1e-4 * abs(value):
            return check, match.group(2)
    raise HandoffError(f"no slack item of {mode} at {corner} gives {value:.4f} ns")


def read_signoff(report, limits, corners):
    signoff = {"verdict": report.get("verdict")}
    if signoff["verdict"] is None or "checks" not in report or "figures" not in report:
        raise HandoffError("the sign-off report has no verdict, checks or figures")
    statuses = {name: check.get("status") for name, check in report["checks"].items()}
    signoff["passed"] = sorted(name for name, status in statuses.items() if status == "pass")
    signoff["inapplicable"] = sorted(name for name, status in statuses.items() if status == "n/a")
    signoff["failed"] = sorted(name for name, status in statuses.items() if status not in ("pass", "n/a"))
    signoff["not_run"] = report.get("not_run", [])

    # slack by mode and corner
    slack = []
    for mode in ("func", "shift", "capture"):
        for short in ("ss", "tt", "ff"):
            corner = CORNER_NAMES[short]
            slack.append((mode, corner, figure(report, f"setup_slack_{mode}_{corner}_ns"),
                          figure(report, f"hold_slack_{mode}_{corner}_ns")))
    signoff["slack"] = slack
    setup = figure(report, "setup_slack_ns")
    hold = figure(report, "hold_slack_ns")
    setup_at = min(slack, key=lambda row: row[2])
    hold_at = min(slack, key=lambda row: row[3])
    signoff["setup"] = (setup, setup_at[0], setup_at[1], *worst_path(report, setup_at[0], setup_at[1], SETUP_CHECKS, setup))
    signoff["hold"] = (hold, hold_at[0], hold_at[1], *worst_path(report, hold_at[0], hold_at[1], HOLD_CHECKS, hold))

    # clocks
    signoff["arrivals"] = {}
    for short in corners:
        corner = CORNER_NAMES[short]
        signoff["arrivals"][short] = {clock: figure(report, f"clock_arrival_{clock}_func_{corner}_ns")
                                      for clock in ("clk_core", "clk_smp")}
        text = item_text(report, "clocks", f"port_skew/func/{corner}/clk_core")
        match = re.match(r"([\d.e-]+) ns \(at most ([\d.]+)\), (\S+) at ([\d.]+), mean ([\d.]+); (\d+) of (\d+) port registers over",
                         text)
        if not match:
            raise HandoffError(f"unparsed port skew item at {corner}: {text}")
        signoff["arrivals"][short]["port_skew"] = (float(match.group(1)), float(match.group(2)), match.group(3),
                                                   int(match.group(6)), int(match.group(7)))
    signoff["clock_slew_ps"] = figure(report, "clock_slew_ps")

    # power on the workload
    text = item_text(report, "power", "total")
    match = re.search(r"on the run (\S+), mode (\S+), corner (\S+)$", text)
    if not match:
        raise HandoffError(f"unparsed power item: {text}")
    signoff["workload"] = match.groups()
    signoff["power"] = {name: figure(report, f"{name}_mw") for name in
                        ("power", "macro_power", "clock_power", "sequential_power", "combinational_power",
                         "internal_power", "switching_power", "leakage_power")}
    signoff["workload_ns"] = figure(report, "workload_ns")

    # static IR drop
    try:
        limit = float(limits["limits"]["ir_drop_pct"])
        macro_mw = float(limits["power"]["macro_mw"]["sky130_sram_1kbyte_1rw1r_32x256_8"])
    except (KeyError, TypeError, ValueError):
        raise HandoffError("the limits give no ir_drop_pct or SRAM power")
    signoff["ir_limit"] = limit
    signoff["macro_mw"] = macro_mw
    signoff["ir"] = {}
    for rail in ("VDD", "VSS"):
        text = item_text(report, "ir", f"drop/{rail}")
        match = re.match(r"([\d.]+) % \(at most ([\d.]+)\), ([\d.]+) mV at (\S+) \(([\d.]+), ([\d.]+)\)$", text)
        if not match:
            raise HandoffError(f"unparsed IR drop item for {rail}: {text}")
        if abs(float(match.group(2)) - limit) > 1e-9:
            raise HandoffError(f"the sign-off held {rail} to {match.group(2)}%, and the limits give {limit}%")
        signoff["ir"][rail] = (float(match.group(1)), float(match.group(3)), match.group(4),
                               float(match.group(5)), float(match.group(6)))
    return signoff


# output

def table(title, header, rows, widths=None):
    lines = [f".. list-table:: {title}", "   :header-rows: 1"]
    if widths:
        lines.append(f"   :widths: {' '.join(str(width) for width in widths)}")
    lines.append("")
    for row in [header] + rows:
        for index, cell in enumerate(row):
            cell = str(cell)
            lines.append(f"   {'*' if index == 0 else ' '} - {cell}" if cell else f"   {'*' if index == 0 else ' '} -")
    lines.append("")
    return lines


def joined(words):
    words = list(words)
    return words[0] if len(words) == 1 else ", ".join(words[:-1]) + " and " + words[-1]


def signed(value, digits=3):
    return f"{value:+.{digits}f}"


def write_report(arguments, layout, kinds, others, cells, hold, spans, straps, synthesis, reasons, entries, clocks,
                 signoff):
    inputs = [arguments.def_file, arguments.synth, arguments.report] + [path for _, path in arguments.arrivals] \
        + [arguments.schedule_label]
    lines = [f".. Generated by scripts/handoff_report.py for {arguments.run} from {joined(inputs)}. "
             "Generate it again rather than edit it.", ""]
    notes = [f"{len(signoff['passed'])} checks passed"]
    if signoff["inapplicable"]:
        notes.append(f"{joined(signoff['inapplicable'])} not applicable")
    if signoff["failed"]:
        notes.append(f"{joined(signoff['failed'])} not passed")
    if signoff["not_run"]:
        notes.append(f"{joined(signoff['not_run'])} not run")
    lines += [f"These figures are those of {arguments.run}. They were generated from the final DEF, the synthesis "
              "netlist, the clock arrival tables of the project's own clock check, the skew schedule and the report "
              f"of the sign-off run on that layout, whose verdict is SIGNOFF {signoff['verdict']} with "
              f"{joined(notes)}.", ""]

    # clock tree
    rows = []
    for corner, figures in clocks.items():
        arrivals = signoff["arrivals"][corner]
        macros = figures["macros"]
        rows.append([corner, f"{figures['count']:,}", f"{figures['low']:.3f} to {figures['high']:.3f} ns",
                     f"{figures['mean']:.3f} ns", f"{figures['high'] - figures['low']:.3f} ns",
                     f"{signed(macros[0])} to {signed(macros[1])} ns" if macros else "none",
                     f"{arrivals['clk_smp']:.3f} ns"])
    lines += table("clock arrivals at the balanced flops",
                   ["corner", "clk_core flops", "insertion", "mean", "skew", "SRAM clock pins from the mean",
                    "clk_smp mean"], rows)
    parasitics = []
    for figures in clocks.values():
        note = figures["parasitics"].replace(os.getcwd() + os.sep, "")
        note = f"the parasitics extracted into {note.removeprefix('extracted ')}" if note.startswith("extracted ") \
            else f"the {note}"
        if note not in parasitics:
            parasitics.append(note)
    lines += [f"Arrivals are midway between early and late, without the OCV derates, with {joined(parasitics)}. "
              "The clk_smp means come from the sign-off report, as do the clk_core means against which the sign-off "
              "timed the ports ("
              + " and ".join(f"{signoff['arrivals'][corner]['clk_core']:.3f} ns at {corner}" for corner in clocks)
              + f"). The clock slew at tt is {signoff['clock_slew_ps']:.0f} ps at most.", ""]

    # schedule
    if entries:
        rows = []
        for index, (pattern, offset, pins) in enumerate(entries):
            achieved = []
            for corner in clocks:
                values = clocks[corner]["achieved"][index]
                achieved.append(f"{signed(min(values))} ns" if len(values) == 1
                                else f"{signed(min(values))} to {signed(max(values))} ns")
            shown = ", ".join(pins[:4]) + (f" and {len(pins) - 4} more" if len(pins) > 4 else "")
            rows.append([f"``{pattern}``", shown, f"{signed(offset)} ns", *achieved])
        lines += table("scheduled clock offsets from the mean of the balanced flops",
                       ["entry", "pins", "scheduled", *(f"achieved at {corner}" for corner in clocks)], rows)
        missed = [f"``{pattern}`` by {signed(value - offset)} ns at {corner}"
                  for index, (pattern, offset, _) in enumerate(entries) for corner in clocks
                  for value in [max(clocks[corner]["achieved"][index], key=lambda value: abs(value - offset))]
                  if abs(value - offset) > OFFSET_TOLERANCE]
        if missed:
            lines += [f"Off their scheduled value by more than {OFFSET_TOLERANCE} ns: {joined(missed)}.", ""]
        lines += ["A port moves with an offset only where a port register is scheduled, and the table of port "
                  "registers below gives the largest distance of any of them from the mean.", ""]
        grouped = {}
        for (pattern, _, _), reason in zip(entries, reasons):
            grouped.setdefault(reason, []).append(f"``{pattern}``")
        for reason, patterns in grouped.items():
            lines += [f"The schedule gives this reason for {joined(patterns)}::", ""]
            lines += [f"   {line}".rstrip() for line in reason.splitlines()] + [""]
    else:
        lines += ["The skew schedule of this run holds no entry, so no clock pin is offset from the balanced tree "
                  "and no port budget moves.", ""]

    # ports
    rows = []
    for label, _ in PIN_GROUPS:
        span = spans[label]
        rows.append([label, span["count"], ", ".join(sorted(span["edges"])), ", ".join(sorted(span["layers"])),
                     f"{span['low'] / layout['scale']:.2f} to {span['high'] / layout['scale']:.2f} um"])
    lines += table("signal pins, centres along the edge from the die origin",
                   ["group", "pins", "edge", "layer", "span"], rows)
    rows = []
    for corner in clocks:
        skew, limit, register, over, total = signoff["arrivals"][corner]["port_skew"]
        rows.append([corner, f"{skew:.3f} ns", register, f"{over} of {total}", f"{limit} ns"])
    lines += table("clk_core port registers from the mean arrival, sign-off",
                   ["corner", "largest distance", "at", "over the limit", "limit"], rows)

    # supplies
    rows = []
    for rail in ("VDD", "VSS"):
        strap = straps[rail]
        pitch = f"{strap['pitch']:.2f} um" if strap["pitch"] else "one strap"
        rows.append([rail, strap["count"], ", ".join(strap["layers"]), f"{strap['width']:.2f} um", pitch,
                     f"{strap['first']:.2f} to {strap['last']:.2f} um"])
    x_high = layout["die"][2] / layout["scale"]
    lines += table("supply straps across the die, each a pin at both ends",
                   ["rail", "straps", "layer", "width", "pitch", "centres from the die origin"], rows)
    lines += [f"Each strap runs from x = 0 to x = {x_high:.2f} um.", ""]

    # IR drop
    rows = []
    for rail in ("VDD", "VSS"):
        percent, millivolts, where, x, y = signoff["ir"][rail]
        left = signoff["ir_limit"] - percent
        rows.append([rail, f"{percent:.3f}% ({millivolts:.2f} mV)", f"{where} ({x:.0f}, {y:.0f})",
                     f"{signoff['ir_limit']:g}%", f"{left:.3f}% ({left * millivolts / percent:.1f} mV)"])
    lines += table("static IR drop, fed at both ends of every strap",
                   ["rail", "drop in the block", "worst at", "limit", "left to the top"], rows)

    # power
    power = signoff["power"]
    run, mode, corner = signoff["workload"]
    sram_count = kinds["SRAM macros"][0]
    rows = [
        ["total", f"{power['power']:.1f} mW"],
        [f"SRAMs ({sram_count}, with {signoff['macro_mw']:g} mW each added by the limits)", f"{power['macro_power']:.1f} mW"],
        ["clock network", f"{power['clock_power']:.1f} mW"],
        ["registers", f"{power['sequential_power']:.1f} mW"],
        ["logic", f"{power['combinational_power']:.1f} mW"],
        ["leakage", f"{power['leakage_power']:.3f} mW"],
    ]
    lines += table(f"power on the bench run {run.removeprefix('test=')} ({signoff['workload_ns'] / 1e6:.2f} ms), "
                   f"{mode}, {corner}", ["part", "power"], rows)

    # timing
    rows = [[mode, corner, f"{signed(setup)} ns", f"{signed(hold)} ns"] for mode, corner, setup, hold in signoff["slack"]]
    lines += table("worst slack, sign-off", ["mode", "corner", "setup", "hold"], rows)
    value, mode, corner, check, path = signoff["setup"]
    lines += [f"The worst setup slack is {signed(value)} ns ({check}, {mode}, {corner}) from {path}."]
    value, mode, corner, check, path = signoff["hold"]
    lines += [f"The worst hold slack is {signed(value)} ns ({check}, {mode}, {corner}) from {path}.", ""]

    # instances
    rows = []
    for kind in KIND_ORDER:
        count, area = kinds[kind]
        names = next((shown for label, _, _, shown in FLOW_KINDS if label == kind), "")
        if kind in ("logic", "registers", "clock gates", "tie cells"):
            names = "synthesis names" + (f", {names}" if names else "")
        elif kind == "SRAM macros":
            names = "u_*.u_macro"
        elif kind == "other":
            names = "; ".join(f"{master.removeprefix(CELL_PREFIX)}: {', '.join(sorted(found)[:3])}"
                              + (f" and {len(found) - 3} more" if len(found) > 3 else "")
                              for master, found in sorted(others.items())) or "none"
        rows.append([kind, names, f"{count:,}", f"{area:,.0f}"])
    total = sum(count for count, _ in kinds.values())
    rows.append(["total", "", f"{total:,}", f"{sum(area for _, area in kinds.values()):,.0f}"])
    lines += table("instances of the final layout by kind", ["kind", "names", "instances", "area (um2)"], rows,
                   [22, 40, 12, 12])
    synthesis_cells, synthesis_macros = synthesis
    lines += [f"Synthesis gave {synthesis_cells:,} standard cells and {synthesis_macros} SRAMs. The repair and ECO "
              "buffers carry the same names, so the table counts them together.", ""]
    lines += table("hold buffers against the standard cells, fill, decap and taps aside",
                   ["hold buffers", "area", "standard-cell area", "share"],
                   [[hold[0], f"{hold[1]:,.0f} um2", f"{cells:,.0f} um2", f"{100 * hold[1] / cells:.2f}%"]])

    text = "\n".join(lines)
    temporary = f"{arguments.out}.new"
    with open(temporary, "w") as handle:
        handle.write(text)
    os.replace(temporary, arguments.out)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", required=True, help='the run that made the inputs, such as "run 6, commit e95e08b"')
    parser.add_argument("--def", dest="def_file", default="build/flow/final.def")
    parser.add_argument("--synth", default="build/flow/synth.v")
    parser.add_argument("--report", default="build/signoff/ceq/report.json")
    parser.add_argument("--arrivals", nargs=2, action="append", metavar=("CORNER", "TSV"))
    parser.add_argument("--schedule", default="flow/skew_schedule.tcl")
    parser.add_argument("--schedule-commit", help="read the schedule as that commit holds it, not from the work tree")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--limits", default="signoff/ceq.limits.toml")
    parser.add_argument("--hold-pattern", default=r"hold\d+")
    parser.add_argument("--out", default="doc/handoff.rst")
    arguments = parser.parse_args()
    if not arguments.run.strip():
        parser.error("--run names no run")
    if not arguments.arrivals:
        arguments.arrivals = [["ss", "build/checks/clocks/arrivals_ss_100C_1v60.tsv"],
                              ["ff", "build/checks/clocks/arrivals_ff_n40C_1v95.tsv"]]
    for corner, _ in arguments.arrivals:
        if corner not in CORNER_NAMES:
            parser.error(f"unknown corner {corner}")

    failures = []
    known = (OSError, ValueError, KeyError, HandoffError, check_clocks.CheckError, check_floorplan.CheckError,
             json.JSONDecodeError, tomllib.TOMLDecodeError, re.error)

    def attempt(label, action):
        try:
            return action()
        except FileNotFoundError as error:
            failures.append(f"{label}: missing input {error.filename}")
        except known as error:
            failures.append(f"{label}: {error}")
        return None

    settings = attempt("settings", lambda: check_floorplan.read_settings(arguments.settings))
    sizes = attempt("LEF", lambda: check_floorplan.read_lef_sizes([settings["cell_lef"], settings["sram_lef"]])) \
        if settings else None
    layout = attempt("DEF", lambda: read_layout(arguments.def_file))
    synthesis = attempt("synthesis netlist", lambda: count_synthesis(arguments.synth, settings["sram_master"])) \
        if settings else None
    report = attempt("sign-off report", lambda: load_json(arguments.report))
    limits = attempt("limits", lambda: load_toml(arguments.limits))
    corners = {}
    for corner, path in arguments.arrivals:
        corners[corner] = attempt(f"arrivals at {corner}", lambda path=path: read_arrivals(path))
    # the work tree may already hold the schedule of a later run
    schedule_path = arguments.schedule
    arguments.schedule_label = arguments.schedule
    if arguments.schedule_commit:
        shown = subprocess.run(["git", "show", f"{arguments.schedule_commit}:{arguments.schedule}"],
                               capture_output=True, text=True)
        if shown.returncode:
            failures.append(f"skew schedule: {shown.stderr.strip()}")
            schedule_path = None
        else:
            copy = tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False)
            copy.write(shown.stdout)
            copy.close()
            schedule_path = copy.name
            arguments.schedule_label = f"{arguments.schedule} at commit {arguments.schedule_commit}"
    schedule = reasons = None
    if schedule_path:
        schedule = attempt("skew schedule", lambda: check_clocks.read_schedule(schedule_path))
        if schedule is not None:
            reasons = attempt("skew schedule", lambda: schedule_reasons(schedule_path, schedule))
        if arguments.schedule_commit:
            os.unlink(schedule_path)

    # every input must belong to the layout that the sign-off report judged
    if report is not None:
        hashes = set(report.get("inputs", {}).values()) if isinstance(report.get("inputs"), dict) else set()
        for label, path in (("DEF", arguments.def_file), ("synthesis netlist", arguments.synth)):
            if os.path.exists(path) and attempt(label, lambda path=path: sha256(path)) not in hashes:
                failures.append(f"{label}: the sign-off report was not made from {path}")

    kinds = spans = straps = entries = clocks = signoff = None
    if layout and sizes:
        result = attempt("DEF", lambda: instance_kinds(layout, sizes, settings, arguments.hold_pattern))
        spans = attempt("DEF", lambda: pin_spans(layout))
        straps = attempt("DEF", lambda: supply_straps(layout))
        if result:
            kinds, others, cells, hold = result
    if layout and schedule is not None and all(corners.values()):
        entries = attempt("skew schedule", lambda: [check_clocks.scheduled_pins(schedule, arrivals)
                                                    for arrivals, _ in corners.values()][0])
        if entries is not None:
            clocks = attempt("clock arrivals", lambda: clock_figures(corners, entries, layout))
    if report is not None and limits is not None:
        signoff = attempt("sign-off report", lambda: read_signoff(report, limits, [corner for corner, _ in arguments.arrivals]))

    if failures:
        for failure in failures:
            print(f"handoff_report: FAIL, {failure}")
        print(f"handoff_report: FAIL, {len(failures)} problems in the inputs, {arguments.out} not written")
        return 2
    attempt("output", lambda: write_report(arguments, layout, kinds, others, cells, hold, spans, straps, synthesis,
                                           reasons, entries, clocks, signoff))
    if failures:
        print(f"handoff_report: FAIL, {failures[0]}")
        return 2
    print(f"handoff_report: wrote {arguments.out} for {arguments.run}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
