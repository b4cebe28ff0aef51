#!/usr/bin/env python3
"""Measured power of a signed-off layout by kind and by unit, with the duty of each enable group and SRAM port."""

import argparse
import json
import math
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

SIGNOFF_FIGURES = ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw",
                   "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw")
TOLERANCE = 0.005
PHYSICAL_TYPES = re.compile(r"^(CORE_SPACER|CORE_WELLTAP|CORE_ANTENNACELL|ENDCAP.*|COVER.*)$")
PHYSICAL_NAMES = re.compile(r"__(fill|decap|tap|tapvpwrvgnd|diode|fakediode|lpflow_decap)")
GATE_NAMES = re.compile(r"__s?dlclkp")
KINDS = ("clock tree", "clock gates", "registers", "logic", "physical", "SRAM Liberty", "SRAM added")
UNIT_KINDS = ("clock tree", "clock gates", "registers", "logic", "physical", "SRAM")


class ReportError(Exception):
    pass


def need(path):
    if not path.is_file():
        raise ReportError(f"missing input {path}")
    return path


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        raise ReportError(f"{where}: {text!r} is not a number") from None
    if not math.isfinite(value):
        raise ReportError(f"{where}: {text!r} is not a finite number")
    return value


# sign-off figures

def read_figures(folder):
    path = need(folder / "report.json")
    try:
        figures = json.loads(path.read_text())["figures"]
    except (json.JSONDecodeError, KeyError, TypeError) as error:
        raise ReportError(f"{path} has no figures ({error})") from None
    missing = [name for name in SIGNOFF_FIGURES if not isinstance(figures.get(name), (int, float))]
    if missing:
        raise ReportError(f"{path} has no figure {', '.join(missing)}")
    return figures


# per-instance power

class Row:
    __slots__ = ("name", "cell", "internal", "switching", "leakage", "total", "added")

    def __init__(self, name, cell, internal, switching, leakage, total):
        self.name, self.cell = name, cell
        self.internal, self.switching, self.leakage, self.total = internal, switching, leakage, total
        self.added = 0.0


def read_instances(folder):
    path = need(folder / "power" / "instances.tsv")
    lines = path.read_text().splitlines()
    if not lines or lines[0].split("\t") != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
        raise ReportError(f"{path}: the header is not instance, cell, internal_w, switching_w, leakage_w, total_w")
    rows = {}
    for line_number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 6 or not fields[0] or not fields[1]:
            raise ReportError(f"{path} line {line_number}: unparsed line {line[:80]!r}")
        where = f"{path} line {line_number}"
        row = Row(fields[0], fields[1], *(number(field, where) for field in fields[2:]))
        if abs(row.internal + row.switching + row.leakage - row.total) > 1e-6 * max(abs(row.total), 1e-9) + 1e-15:
            raise ReportError(f"{where}: the parts of {row.name} do not add up to its total")
        if row.name in rows:
            raise ReportError(f"{where}: {row.name} is listed twice")
        rows[row.name] = row
    if not rows:
        raise ReportError(f"{path} lists no instances")
    return rows


# sign-off grouping

def read_groups(folder):
    path = need(folder / "power" / "clocks.log")
    text = path.read_text()
    if "SCRIPT FINISHED" not in text:
        raise ReportError(f"{path} did not finish")
    group_of = {}
    for kind, name in re.findall(r"^GROUP (\w+) (\S+)$", text, re.M):
        group_of[name] = kind
    if not group_of:
        raise ReportError(f"{path} has no GROUP lines")
    return group_of


def read_masters(folder):
    path = need(folder / "layout" / "export.log")
    masters = dict(re.findall(r"^MASTER (\S+) (\S+) \d+ \S+$", path.read_text(), re.M))
    if not masters:
        raise ReportError(f"{path} has no MASTER lines")
    return masters


# activity

def tcl_plain(text):
    return re.sub(r"\\(.)", r"\1", text)


def read_activity(folder):
    path = need(folder / "activity" / "activity.tcl")
    setting = re.compile(r'^set "::so::activity\(((?:[^"\\]|\\.)+)\)" \{(\S+) (\S+)\}$')
    activity = {}
    lines = path.read_text().splitlines()
    index = 0
    while index < len(lines):
        line = lines[index]
        match = setting.match(line)
        if match:
            where = f"{path} line {index + 1}"
            name = tcl_plain(match[1])
            toggles, probability = number(match[2], where), number(match[3], where)
            if toggles < 0 or not 0 <= probability <= 1:
                raise ReportError(f"{where}: {name} has {toggles} toggles/s at probability {probability}")
            activity[name] = (toggles, probability)
            index += 1
            continue
        # the loop that applies the table to pins and ports is part of the file
        if line.startswith("foreach {objects setter} "):
            depth, start = 0, index
            while index < len(lines):
                depth += lines[index].count("{") - lines[index].count("}")
                index += 1
                if depth == 0:
                    break
            if depth:
                raise ReportError(f"{path} line {start + 1}: the foreach loop is not closed")
            continue
        if line.strip():
            raise ReportError(f"{path} line {index + 1}: unparsed line {line[:80]!r}")
        index += 1
    if not activity:
        raise ReportError(f"{path} sets no activity")
    return activity


# liberty

class LibertyCell:
    __slots__ = ("name", "directions", "functions", "clock_pins", "pin_energy", "sequential", "clock_gate")

    def __init__(self, name):
        self.name = name
        self.directions, self.functions, self.clock_pins, self.pin_energy = {}, {}, set(), defaultdict(list)
        self.sequential = self.clock_gate = False

    def outputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "output"]


def liberty_paths(folder):
    path = need(folder / "power" / "power.tcl")
    match = re.search(r"^set ::so::libs \[list ((?:\"[^\"]*\"\s*)+)\]", path.read_text(), re.M)
    if not match:
        raise ReportError(f"{path} names no Liberty files")
    paths = []
    for name in re.findall(r'"([^"]*)"', match[1]):
        given = Path(name)
        # the power session ran in power/, so a relative name and the macro copy written there are found in the folder
        if not given.is_absolute():
            given = folder / "power" / given
        elif not given.is_file() and (folder / "power" / given.name).is_file():
            given = folder / "power" / given.name
        paths.append(need(given))
    return paths


def read_liberty(path, wanted):
    group_open = re.compile(r"^\s*(\w+)\s*\(\s*([^)]*?)\s*\)\s*\{")
    attribute = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*?)"?\s*;')
    scalar = re.compile(r'^\s*values\s*\(\s*"\s*([-+\d.eE]+)\s*"\s*\)\s*;')
    cells, stack, units = {}, [], {}
    cell = energy = None
    with open(path) as handle:
        for line in handle:
            if "{" in line:
                match = group_open.match(line)
                if not match:
                    raise ReportError(f"{path}: unparsed group {line.strip()[:80]!r}")
                kind, name = match[1], match[2].strip('"')
                stack.append((kind, name))
                if kind == "cell" and len(stack) == 2:
                    cell = cells[name] = LibertyCell(name) if name in wanted else None
                elif cell and len(stack) == 3 and kind in ("ff", "latch", "ff_bank", "latch_bank", "statetable"):
                    cell.sequential = True
                elif cell and len(stack) == 4 and kind == "internal_power" and stack[2][0] == "pin":
                    energy = {"when": "", "rise_power": None, "fall_power": None}
                    cell.pin_energy[stack[2][1]].append(energy)
                if line.count("}") >= line.count("{"):
                    stack.pop()
                continue
            if "}" in line:
                del stack[len(stack) - min(line.count("}"), len(stack)):]
                continue
            if len(stack) == 1:
                match = re.match(r"^\s*capacitive_load_unit\s*\(\s*([\d.]+)\s*,\s*(\w+)\s*\)", line)
                if match:
                    units["capacitance"] = float(match[1]) * {"ff": 1e-15, "pf": 1e-12}.get(match[2].lower(), math.nan)
                match = re.match(r'^\s*voltage_unit\s*:\s*"?([\d.]+)(m?)V"?', line)
                if match:
                    units["voltage"] = float(match[1]) * (1e-3 if match[2] else 1)
                continue
            if not cell:
                continue
            if len(stack) == 5 and stack[3][0] == "internal_power" and stack[4][1] == "scalar":
                match = scalar.match(line)
                if match and energy is not None and stack[4][0] in ("rise_power", "fall_power"):
                    energy[stack[4][0]] = float(match[1])
                continue
            if ":" not in line:
                continue
            match = attribute.match(line)
            if not match:
                continue
            key, value = match[1], match[2].strip()
            if len(stack) == 2 and key == "clock_gating_integrated_cell":
                cell.clock_gate = True
            elif len(stack) == 4 and stack[3][0] == "internal_power" and key == "when" and energy is not None:
                energy["when"] = value
            elif len(stack) in (3, 4) and stack[-1][0] in ("pin", "bus") and stack[2][0] != "test_cell":
                pin = stack[-1][1].split("[")[0]
                if key == "direction":
                    cell.directions[pin] = value
                elif key == "function":
                    cell.functions[pin] = value
                elif key == "clock" and value == "true":
                    cell.clock_pins.add(pin)
    energy_unit = units.get("capacitance", math.nan) * units.get("voltage", math.nan) ** 2
    for cell in cells.values():
        if cell:
            cell.pin_energy = {pin: groups for pin, groups in cell.pin_energy.items()
                               if all(None not in (group["rise_power"], group["fall_power"]) for group in groups)}
            for groups in cell.pin_energy.values():
                for group in groups:
                    group["joules"] = (group["rise_power"] + group["fall_power"]) / 2 * energy_unit
    return {name: cell for name, cell in cells.items() if cell}


def read_cells(folder, used):
    cells = {}
    for path in liberty_paths(folder):
        for name, cell in read_liberty(path, used - cells.keys()).items():
            cells[name] = cell
    missing = sorted(used - cells.keys())
    if missing:
        raise ReportError(f"no Liberty file of the power session describes {', '.join(missing[:5])}")
    return cells


# boolean functions of the library

class Function:
    """A Liberty function, parsed with ! and ' above ^, ^ above &, and & above |."""

    def __init__(self, text):
        self.text = text
        self.tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!'^&*|+()]", text)
        if "".join(self.tokens) != re.sub(r"\s+", "", text):
            raise ReportError(f"unparsed function {text!r}")
        self.at = 0
        self.tree = self.either()
        if self.at != len(self.tokens):
            raise ReportError(f"unparsed function {text!r}")
        self.inputs = sorted(set(token for token in self.tokens if re.match(r"[A-Za-z_]", token)))
        del self.tokens

    def peek(self):
        return self.tokens[self.at] if self.at < len(self.tokens) else None

    def take(self):
        self.at += 1
        return self.tokens[self.at - 1]

    def either(self):
        terms = [self.both()]
        while self.peek() in ("|", "+"):
            self.take()
            terms.append(self.both())
        return ("or", terms) if len(terms) > 1 else terms[0]

    def both(self):
        terms = [self.differ()]
        while self.peek() is not None and self.peek() not in ("|", "+", ")"):
            if self.peek() in ("&", "*"):
                self.take()
            terms.append(self.differ())
        return ("and", terms) if len(terms) > 1 else terms[0]

    def differ(self):
        terms = [self.single()]
        while self.peek() == "^":
            self.take()
            terms.append(self.single())
        return ("xor", terms) if len(terms) > 1 else terms[0]

    def single(self):
        token = self.take() if self.peek() is not None else None
        if token == "!":
            node = ("not", [self.single()])
        elif token == "(":
            node = self.either()
            if self.peek() != ")":
                raise ReportError(f"unbalanced function {self.text!r}")
            self.take()
        elif token in ("0", "1"):
            node = ("constant", token == "1")
        elif token and re.match(r"[A-Za-z_]", token):
            node = ("pin", token)
        else:
            raise ReportError(f"unparsed function {self.text!r}")
        while self.peek() == "'":
            self.take()
            node = ("not", [node])
        return node

    def __call__(self, levels, mask, node=None):
        """The output's truth table, given each input's as an integer over the same assignments."""
        kind, value = node or self.tree
        if kind == "pin":
            return levels[value]
        if kind == "constant":
            return mask if value else 0
        results = [self(levels, mask, child) for child in value]
        if kind == "not":
            return results[0] ^ mask
        combined = results[0]
        for result in results[1:]:
            if kind == "and":
                combined &= result
            elif kind == "or":
                combined |= result
            else:
                combined ^= result
        return combined


# netlist

class Instance:
    __slots__ = ("name", "cell", "pins")

    def __init__(self, name, cell):
        self.name, self.cell, self.pins = name, cell, {}


VERILOG_TOKEN = re.compile(r"\\(\S+)\s|([A-Za-z_][A-Za-z0-9_$]*)|(\[\s*\d+\s*(?::\s*\d+\s*)?\])"
                           r"|(\d*'[bBhHdD][0-9a-fA-FxXzZ_]+)|([().,;{}=])|(\s+)|(//[^\n]*|/\*.*?\*/)|(.)", re.S)


def verilog_tokens(path):
    tokens = []
    for match in VERILOG_TOKEN.finditer(path.read_text()):
        escaped, word, select, constant, mark, _, _, other = match.groups()
        if other:
            raise ReportError(f"{path}: unexpected {other!r} at character {match.start()}")
        if escaped:
            tokens.append(("name", escaped))
        elif word:
            tokens.append(("word", word))
        elif select:
            tokens.append(("select", re.sub(r"\s+", "", select)))
        elif constant:
            tokens.append(("constant", constant))
        elif mark:
            tokens.append(("mark", mark))
    return tokens


def read_netlist(folder):
    path = need(folder / "layout" / "final.v")
    try:
        return parse_netlist(path, verilog_tokens(path))
    except IndexError:
        raise ReportError(f"{path} ends inside a statement") from None


def parse_netlist(path, tokens):
    at = 0
    ports, vectors, instances = {}, {}, {}

    def fail(message):
        raise ReportError(f"{path}: {message} near token {at}")

    def expect(mark):
        nonlocal at
        if at >= len(tokens) or tokens[at] != ("mark", mark):
            fail(f"expected {mark!r}")
        at += 1

    def net():
        nonlocal at
        kind, text = tokens[at]
        at += 1
        if kind == "constant":
            return [f"constant {text}"]
        if kind not in ("name", "word"):
            fail(f"unexpected {text!r}")
        if at < len(tokens) and tokens[at][0] == "select":
            select = tokens[at][1]
            at += 1
            if ":" in select:
                high, low = map(int, select[1:-1].split(":"))
                step = -1 if high >= low else 1
                return [f"{text}[{bit}]" for bit in range(high, low + step, step)]
            return [text + select]
        if kind == "word" and text in vectors:
            high, low = vectors[text]
            step = -1 if high >= low else 1
            return [f"{text}[{bit}]" for bit in range(high, low + step, step)]
        return [text]

    def expression():
        nonlocal at
        if tokens[at] == ("mark", "{"):
            at += 1
            nets = net()
            while tokens[at] == ("mark", ","):
                at += 1
                nets += net()
            expect("}")
            return nets
        return net()

    while at < len(tokens) and tokens[at] != ("word", "module"):
        at += 1
    if at == len(tokens):
        fail("no module")
    while at < len(tokens) and tokens[at] != ("mark", ";"):
        at += 1
    at += 1
    while at < len(tokens):
        kind, text = tokens[at]
        if (kind, text) == ("word", "endmodule"):
            break
        if kind == "word" and text in ("input", "output", "inout", "wire"):
            at += 1
            width = None
            if tokens[at][0] == "select":
                high, low = map(int, tokens[at][1][1:-1].split(":"))
                width = (high, low)
                at += 1
            while True:
                name = tokens[at][1]
                at += 1
                if width:
                    vectors[name] = width
                if text != "wire":
                    bits = [f"{name}[{bit}]" for bit in range(min(width), max(width) + 1)] if width else [name]
                    for bit in bits:
                        ports[bit] = text
                if tokens[at] == ("mark", ";"):
                    at += 1
                    break
                expect(",")
            continue
        if kind == "word" and text == "assign":
            fail("assign statements are not read")
        if kind != "word":
            fail(f"unexpected {text!r}")
        cell = text
        at += 1
        kind, name = tokens[at]
        if kind not in ("name", "word"):
            fail(f"unexpected {name!r} after {cell}")
        at += 1
        instance = Instance(name, cell)
        expect("(")
        while tokens[at] != ("mark", ")"):
            expect(".")
            pin = tokens[at][1]
            at += 1
            expect("(")
            nets = [] if tokens[at] == ("mark", ")") else expression()
            expect(")")
            if len(nets) == 1:
                instance.pins[pin] = nets[0]
            else:
                for bit, one in enumerate(reversed(nets)):
                    instance.pins[f"{pin}[{bit}]"] = one
            if tokens[at] == ("mark", ","):
                at += 1
        expect(")")
        expect(";")
        if name in instances:
            fail(f"{name} is placed twice")
        instances[name] = instance
    if not instances:
        fail("no instances")
    return ports, instances


class Netlist:
    def __init__(self, ports, instances, cells):
        self.instances, self.cells = instances, cells
        self.driver = {}
        self.loads = defaultdict(list)
        self.functions, self.buffers, self.logic = {}, {}, {}
        for port, direction in ports.items():
            if direction == "input":
                self.driver[port] = (None, port)
            else:
                self.loads[port].append((None, port))
        for instance in instances.values():
            cell = cells[instance.cell]
            for pin, net in instance.pins.items():
                direction = cell.directions.get(pin.split("[")[0])
                if direction is None:
                    raise ReportError(f"{instance.cell} has no pin {pin} ({instance.name})")
                if net.startswith("constant "):
                    continue
                if direction == "output":
                    if net in self.driver:
                        raise ReportError(f"the net {net} has two drivers")
                    self.driver[net] = (instance, pin)
                else:
                    self.loads[net].append((instance, pin))

    def function(self, cell, pin):
        key = (cell, pin)
        if key not in self.functions:
            text = self.cells[cell].functions.get(pin)
            self.functions[key] = Function(text) if text else None
        return self.functions[key]

    def inputs(self, instance):
        directions = self.cells[instance.cell].directions
        return [(pin, net) for pin, net in instance.pins.items() if directions[pin.split("[")[0]] == "input"]

    def output_nets(self, instance):
        directions = self.cells[instance.cell].directions
        return [net for pin, net in instance.pins.items() if directions[pin.split("[")[0]] == "output"]

    def is_logic(self, instance):
        if instance.cell not in self.logic:
            cell = self.cells[instance.cell]
            outputs = cell.outputs()
            self.logic[instance.cell] = (bool(outputs) and not cell.sequential and not cell.clock_gate
                                         and all(self.function(instance.cell, pin) for pin in outputs))
        return self.logic[instance.cell]

    def buffer(self, instance):
        """(input pin, 1 if it inverts) for a buffer or inverter, else None."""
        if instance.cell not in self.buffers:
            cell = self.cells[instance.cell]
            outputs = cell.outputs()
            inputs = [pin for pin, direction in cell.directions.items() if direction == "input"]
            found = None
            if len(outputs) == 1 and len(inputs) == 1 and self.function(instance.cell, outputs[0]):
                table = self.function(instance.cell, outputs[0])({inputs[0]: 0b10}, 0b11)
                found = {0b10: (inputs[0], 0), 0b01: (inputs[0], 1)}.get(table)
            self.buffers[instance.cell] = found
        return self.buffers[instance.cell]

    def root(self, net):
        """The net behind any buffers and inverters, and 1 if an odd number of them invert."""
        polarity = 0
        for _ in range(len(self.instances)):
            instance, _ = self.driver.get(net, (None, None))
            through = instance and self.buffer(instance)
            if not through:
                return net, polarity
            polarity ^= through[1]
            net = instance.pins[through[0]]
        raise ReportError(f"the buffers at {net} form a loop")


def variable(index, mask):
    """The truth table of input number index, over the assignments that mask spans."""
    block = 1 << index
    return (((1 << block) - 1) << block) * (mask // ((1 << (2 * block)) - 1))


# enable registers

class Enable:
    __slots__ = ("register", "root", "load_level", "mux", "reason", "duty")

    def __init__(self, register):
        self.register = register
        self.root = self.load_level = self.mux = self.reason = self.duty = None


class EnableTracer:
    """The single net that decides whether an enable register holds, found from the truth table of its D cone."""

    max_depth = 5
    max_leaves = 15

    def __init__(self, netlist):
        self.netlist = netlist
        self.canonical = {}
        signatures = {}
        for net, (instance, pin) in sorted(netlist.driver.items(), key=lambda item: item[0]):
            if instance is None or netlist.buffer(instance) or not netlist.is_logic(instance):
                continue
            # the layout duplicates gates to share a load, and both copies stand for one enable
            inputs = tuple(sorted((name, netlist.root(input_net)) for name, input_net in netlist.inputs(instance)))
            signature = (netlist.cells[instance.cell].functions[pin], pin, inputs)
            self.canonical[net] = signatures.setdefault(signature, net)

    def trace(self, register):
        enable = Enable(register)
        netlist = self.netlist
        if "D" not in register.pins:
            enable.reason = "no D pin"
            return enable
        for depth in range(1, self.max_depth + 1):
            found = self.cone(register, depth)
            if isinstance(found, str):
                enable.reason = found
                if found.startswith("more than"):
                    break
                continue
            enable.root, enable.load_level = found
            enable.reason = None
            break
        instance, _ = netlist.driver.get(register.pins["D"], (None, None))
        while instance is not None and netlist.buffer(instance):
            instance, _ = netlist.driver.get(instance.pins[netlist.buffer(instance)[0]], (None, None))
        enable.mux = instance
        return enable

    def cone(self, register, depth):
        netlist = self.netlist
        feedback = {register.pins[pin]: int(pin == "Q_N") for pin in ("Q", "Q_N") if pin in register.pins}
        reach = {}
        stack = [(register.pins["D"], depth)]
        while stack:
            net, left = stack.pop()
            if reach.get(net, -1) >= left:
                continue
            reach[net] = left
            if net in feedback:
                continue
            instance, _ = netlist.driver.get(net, (None, None))
            if instance is None or not netlist.is_logic(instance):
                continue
            cost = 0 if netlist.buffer(instance) else 1
            if left - cost < 0:
                continue
            stack.extend((input_net, left - cost) for _, input_net in netlist.inputs(instance))
        inner, leaves = {}, []
        for net, left in reach.items():
            if net in feedback:
                continue
            instance, pin = netlist.driver.get(net, (None, None))
            cost = 0 if instance is not None and netlist.buffer(instance) else 1
            if instance is not None and netlist.is_logic(instance) and left - cost >= 0:
                inner[net] = (instance, pin)
            else:
                leaves.append(net)
        if not any(net in feedback for net in reach):
            return "no path from Q back to D"
        tied = [net for net in leaves if net.startswith("constant ")]
        leaves = sorted(set(leaves) - set(tied))
        if len(leaves) > self.max_leaves:
            return f"more than {self.max_leaves} signals in the D cone"
        mask = (1 << (1 << (len(leaves) + 1))) - 1
        tables = {net: variable(0, mask) ^ (mask if inverted else 0) for net, inverted in feedback.items()}
        tables.update({net: mask if re.search(r"[1-9a-fA-F]$", net) else 0 for net in tied})
        tables.update({net: variable(index + 1, mask) for index, net in enumerate(leaves)})
        order, opened = [register.pins["D"]], set()
        while order:
            net = order[-1]
            if net in tables:
                order.pop()
                continue
            instance, pin = inner[net]
            waiting = [input_net for _, input_net in netlist.inputs(instance) if input_net not in tables]
            if waiting:
                if net in opened:
                    return "a loop of gates in the D cone"
                opened.add(net)
                order.extend(waiting)
                continue
            levels = {name: tables[input_net] for name, input_net in netlist.inputs(instance)}
            tables[net] = netlist.function(instance.cell, pin)(levels, mask)
            order.pop()
        data = tables[register.pins["D"]]
        low = variable(0, mask) ^ mask
        hold = ~data & (data >> 1) & low
        if hold == 0:
            return "the D cone never holds Q"
        if hold == low:
            return "the D cone always holds Q"
        candidates = []
        for net, table in tables.items():
            if net in feedback or net in tied or (table & low) != ((table >> 1) & low):
                continue
            if table & low == hold:
                candidates.append((-reach[net], net, 0))
            elif ~table & low == hold:
                candidates.append((-reach[net], net, 1))
        if not candidates:
            return "the hold decision needs more than one signal"
        _, net, load_level = min(candidates)
        root, polarity = netlist.root(net)
        return self.canonical.get(root, root), load_level ^ polarity


# sram clock pins

def pin_probability(activity, instance, pin):
    found = activity.get(f"{instance.name}.{pin}")
    return None if found is None else found[1]


def when_probability(text, probabilities):
    if not text:
        return 1.0
    condition = Function(text)
    size = 1 << len(condition.inputs)
    mask = (1 << size) - 1
    levels = {name: variable(index, mask) for index, name in enumerate(condition.inputs)}
    table = condition(levels, mask)
    total = 0.0
    for assignment in range(size):
        if table >> assignment & 1:
            weight = 1.0
            for index, name in enumerate(condition.inputs):
                weight *= probabilities[name] if assignment >> index & 1 else 1 - probabilities[name]
            total += weight
    return total


# graph walks

def post_order(starts, children, finish):
    """Calls finish on each node after its children. A child that closes a loop is not waited for."""
    done, open_nodes = set(), set()
    for start in starts:
        stack = [(start, False)]
        while stack:
            node, expanded = stack.pop()
            if expanded:
                open_nodes.discard(node)
                done.add(node)
                finish(node)
                continue
            if node in done or node in open_nodes:
                continue
            open_nodes.add(node)
            stack.append((node, True))
            stack.extend((child, False) for child in children(node) if child not in done and child not in open_nodes)


def majority(votes):
    return max(sorted(votes), key=lambda unit: votes[unit]) if votes else None


def name_pattern(name):
    return re.sub(r"\[\d+\]", "[*]", name.split("$")[0])


def group_name(names):
    """The register names of a group, with an index that takes more than three values as [*]."""
    indices = defaultdict(list)
    for name in names:
        base = name.split("$")[0]
        indices[name_pattern(base)].append(re.findall(r"\[(\d+)\]", base))
    labels = []
    for pattern, found in sorted(indices.items(), key=lambda item: (-len(item[1]), item[0])):
        fixed = [",".join(sorted(set(column), key=int)) if len(set(column)) <= 3 else "*" for column in zip(*found)]
        parts = pattern.split("[*]")
        labels.append(parts[0] + "".join(f"[{index}]{part}" for index, part in zip(fixed, parts[1:])))
    if len(labels) == 1:
        return labels[0]
    second = labels[1]
    scope = labels[0].rsplit(".", 1)[0] + "."
    if second.startswith(scope):
        second = second[len(scope):]
    return f"{labels[0]}, {second}" + (f" +{len(labels) - 2}" if len(labels) > 2 else "")


# text tables

def table(headers, rows):
    cells = [list(map(str, headers))] + [[str(value) for value in row] for row in rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(headers))]
    numeric = [all(re.match(r"^[-+]?[\d.]+%?$|^-$|^$", row[column]) for row in cells[1:]) and column > 0
               for column in range(len(headers))]
    lines = []
    for index, row in enumerate(cells):
        text = "  ".join(value.rjust(width) if numeric[column] else value.ljust(width)
                         for column, (value, width) in enumerate(zip(row, widths)))
        lines.append(text.rstrip())
        if index == 0:
            lines.append("  ".join("-" * width for width in widths))
    return lines


def counted(count, noun):
    return f"{count} {noun}" if count == 1 else f"{count} {noun}s"


def mw(watts):
    return f"{watts * 1e3:.3f}"


def percent(fraction):
    return f"{fraction * 100:.1f}%"


# analysis

class Analysis:
    def __init__(self, folder, macro_mw):
        self.folder = folder
        self.figures = read_figures(folder)
        self.rows = read_instances(folder)
        self.group_of = read_groups(folder)
        self.masters = read_masters(folder)
        self.activity = read_activity(folder)
        ports, instances = read_netlist(folder)
        self.cells = read_cells(folder, {instance.cell for instance in instances.values()})
        self.netlist = Netlist(ports, instances, self.cells)
        self.instances = instances
        self.check_names()
        self.classify()
        self.add_macro_power(macro_mw)
        self.compare_figures()
        self.assign_units()
        self.trace_enables()
        self.find_gated()

    def physical(self, row):
        return bool(PHYSICAL_TYPES.match(self.masters[row.cell]) or PHYSICAL_NAMES.search(row.cell))

    def check_names(self):
        unknown = sorted({row.cell for row in self.rows.values()} - self.masters.keys())
        if unknown:
            raise ReportError(f"layout/export.log names no master {', '.join(unknown[:5])}")
        missing = [name for name in self.instances if name not in self.rows]
        if missing:
            raise ReportError(f"{len(missing)} instances of final.v have no row in instances.tsv "
                              f"({', '.join(missing[:3])})")
        stray = [row.name for row in self.rows.values() if row.name not in self.instances and not self.physical(row)]
        if stray:
            raise ReportError(f"{len(stray)} rows of instances.tsv are not in final.v ({', '.join(stray[:3])})")

    # kinds, and the sign-off's own grouping
    def classify(self):
        self.kind, self.signoff_group = {}, {}
        for row in self.rows.values():
            master = self.masters[row.cell]
            group = self.group_of.get(row.name, "combinational")
            if master == "BLOCK" or master.startswith("PAD"):
                group = "macro" if master == "BLOCK" else "pad"
            liberty = self.cells.get(row.cell)
            if master == "BLOCK":
                kind = "SRAM"
            elif self.physical(row):
                kind = "physical"
            elif (liberty and liberty.clock_gate) or GATE_NAMES.search(row.cell):
                kind = "clock gates"
            elif group == "clock":
                kind = "clock tree"
            elif group == "sequential":
                kind = "registers"
            else:
                kind = "logic"
            self.kind[row.name], self.signoff_group[row.name] = kind, group
        self.macros = sorted(name for name, kind in self.kind.items() if kind == "SRAM")

    def add_macro_power(self, macro_mw):
        listed = sum(row.total for row in self.rows.values()) * 1e3
        stated = self.figures["power_mw"]
        extra = macro_mw * len(self.macros)
        if close(listed, stated):
            self.macro_note = (f"The rows already sum to power_mw ({listed:.3f} mW), so the SRAM rows contain "
                               f"the {macro_mw:g} mW that the limits add to each macro and nothing is added.")
            self.added_mw = 0.0
        elif close(listed + extra, stated):
            self.macro_note = (f"The rows sum to {listed:.3f} mW and power_mw is {stated:.3f} mW, so the SRAM rows lack "
                               f"the {macro_mw:g} mW that the limits add to each macro, and {extra:.3f} mW are added "
                               f"for {counted(len(self.macros), 'macro')}.")
            self.added_mw = macro_mw
        else:
            raise ReportError(f"the rows of instances.tsv sum to {listed:.3f} mW, or {listed + extra:.3f} mW with "
                              f"{macro_mw:g} mW for each of {len(self.macros)} SRAMs, and report.json states power_mw "
                              f"{stated:.3f} mW")
        for name in self.macros:
            self.rows[name].added = self.added_mw / 1e3

    def compare_figures(self):
        rows = self.rows.values()
        ours = {
            "power_mw": sum(row.total + row.added for row in rows),
            "internal_power_mw": sum(row.internal for row in rows),
            "switching_power_mw": sum(row.switching for row in rows),
            "leakage_power_mw": sum(row.leakage for row in rows),
        }
        for group in ("clock", "sequential", "combinational", "macro"):
            ours[f"{group}_power_mw"] = sum(row.total + row.added for row in rows
                                            if self.signoff_group[row.name] == group)
        self.ours = {name: watts * 1e3 for name, watts in ours.items()}
        problems = [f"{name} is {self.ours[name]:.4f} mW here and {self.figures[name]:.4f} mW in report.json"
                    for name in SIGNOFF_FIGURES if not close(self.ours[name], self.figures[name])]
        if problems:
            raise ReportError("totals disagree with report.json by more than 0.5%: " + "; ".join(problems))

    # units
    def assign_units(self):
        netlist, kind = self.netlist, self.kind
        self.unit, self.attributed = {}, {}
        loose = []
        for row in self.rows.values():
            if "." in row.name:
                self.unit[row.name], self.attributed[row.name] = row.name.split(".", 1)[0], "name"
            elif kind[row.name] == "physical":
                self.unit[row.name], self.attributed[row.name] = "layout", "physical"
            elif kind[row.name] in ("registers", "SRAM"):
                self.unit[row.name], self.attributed[row.name] = "top", "name"
            else:
                loose.append(row.name)
        clock = {name for name, group in self.signoff_group.items() if group == "clock"}
        clock |= {name for name in self.kind if kind[name] == "clock gates"}
        self.clock_members = clock

        # clock tree by the sinks it drives
        sinks = {}

        def clock_children(name):
            return [load.name for net in netlist.output_nets(self.instances[name])
                    for load, _ in netlist.loads.get(net, ()) if load is not None and load.name in clock]

        def count_sinks(name):
            counts = Counter()
            for net in netlist.output_nets(self.instances[name]):
                for load, pin in netlist.loads.get(net, ()):
                    if load is None:
                        continue
                    if load.name in clock:
                        counts += sinks.get(load.name, Counter())
                    elif kind[load.name] in ("registers", "SRAM") and pin in self.cells[load.cell].clock_pins:
                        counts[self.unit[load.name]] += 1
            sinks[name] = counts

        post_order(sorted(clock), clock_children, count_sinks)
        self.mixed_clock = []
        for name in loose:
            if name in clock:
                counts = sinks.get(name, Counter())
                self.unit[name] = majority(counts) or "layout"
                self.attributed[name] = "clock sinks" if counts else "none"
                if len(counts) > 1:
                    self.mixed_clock.append(name)

        # other cells by their loads
        pending = {name for name in loose if name not in self.unit}

        def load_children(name):
            return [load.name for net in netlist.output_nets(self.instances[name])
                    for load, _ in netlist.loads.get(net, ()) if load is not None and load.name in pending]

        def vote(name):
            votes = Counter()
            for net in netlist.output_nets(self.instances[name]):
                for load, _ in netlist.loads.get(net, ()):
                    if load is None:
                        votes["top"] += 1
                    elif kind[load.name] != "physical" and load.name in self.unit:
                        votes[self.unit[load.name]] += 1
            self.unit[name] = majority(votes) or "layout"
            self.attributed[name] = "loads" if votes else "none"

        post_order(sorted(pending), load_children, vote)

    # enable registers
    def net_probability(self, net):
        instance, pin = self.netlist.driver.get(net, (None, None))
        if instance is None and pin is not None and pin in self.activity:
            return self.activity[pin][1]
        if instance is not None:
            found = pin_probability(self.activity, instance, pin)
            if found is not None:
                return found
        for load, load_pin in self.netlist.loads.get(net, ()):
            if load is not None and pin_probability(self.activity, load, load_pin) is not None:
                return pin_probability(self.activity, load, load_pin)
        return None

    def trace_enables(self):
        tracer = EnableTracer(self.netlist)
        self.registers = sorted(name for name, kind in self.kind.items() if kind == "registers")
        self.enable_registers = [name for name in self.registers if "DFFE" in name]
        self.groups, self.untraced = defaultdict(list), []
        for name in self.enable_registers:
            enable = tracer.trace(self.instances[name])
            if enable.root is not None:
                probability = self.net_probability(enable.root)
                if probability is None:
                    enable.reason, enable.root = f"no activity on {enable.root}", None
                else:
                    enable.duty = probability if enable.load_level else 1 - probability
            if enable.root is None:
                self.untraced.append(enable)
            else:
                self.groups[(enable.root, enable.load_level)].append(enable)

    def clock_of(self, register):
        """The clock port behind a register, and whether a clock gate lies on the way."""
        pins = [pin for pin in register.pins if pin in self.cells[register.cell].clock_pins]
        if not pins:
            return "none", False
        net, gated = register.pins[pins[0]], False
        for _ in range(len(self.instances)):
            instance, pin = self.netlist.driver.get(net, (None, None))
            if instance is None:
                return pin or net, gated
            if self.kind[instance.name] == "clock gates":
                gated = True
                clocks = [name for name in instance.pins if name in self.cells[instance.cell].clock_pins]
                if not clocks:
                    return instance.name, gated
                net = instance.pins[clocks[0]]
            elif self.netlist.buffer(instance):
                net = instance.pins[self.netlist.buffer(instance)[0]]
            else:
                return instance.name, gated
        raise ReportError(f"the clock of {register.name} runs in a loop")

    def find_gated(self):
        self.gated = {}
        for gate in sorted(name for name, kind in self.kind.items() if kind == "clock gates"):
            reached, stack = set(), [gate]
            while stack:
                name = stack.pop()
                for net in self.netlist.output_nets(self.instances[name]):
                    for load, pin in self.netlist.loads.get(net, ()):
                        if load is None or load.name in reached:
                            continue
                        if load.name in self.clock_members:
                            reached.add(load.name)
                            stack.append(load.name)
                        elif self.kind[load.name] == "registers" and pin in self.cells[load.cell].clock_pins:
                            reached.add(load.name)
            self.gated[gate] = sorted(name for name in reached if self.kind[name] == "registers")


def close(ours, stated):
    return abs(ours - stated) <= TOLERANCE * abs(stated) + 1e-9


# sram ports

def sram_ports(analysis):
    ports = []
    for name in analysis.macros:
        instance = analysis.instances[name]
        cell = analysis.cells[instance.cell]
        probabilities = {}
        for pin in instance.pins:
            found = pin_probability(analysis.activity, instance, pin)
            if found is not None:
                probabilities[pin] = found
        for clock in sorted(cell.clock_pins):
            port_index = clock[len(clock.rstrip("0123456789")):]
            select, write = f"csb{port_index}", f"web{port_index}"
            if select not in instance.pins:
                raise ReportError(f"{name} has no {select} beside {clock}")
            for pin in (select, clock):
                if pin not in probabilities:
                    raise ReportError(f"activity.tcl has no activity for {name}.{pin}")
            port = {"macro": name, "port": port_index, "access": 1 - probabilities[select]}
            if write in instance.pins:
                if instance.pins[write] == instance.pins[select]:
                    port["role"], port["write"] = "write", port["access"]
                else:
                    port["role"], port["write"] = "read/write", None
            else:
                port["role"], port["write"] = "read", 0.0
            groups = cell.pin_energy.get(clock)
            port["clock_w"], port["flat"] = None, False
            if not groups:
                port["unseparated"] = f"the Liberty of {instance.cell} gives {clock} no scalar internal power"
            elif not all(math.isfinite(group["joules"]) for group in groups):
                port["unseparated"] = f"the Liberty of {instance.cell} states no capacitance or voltage unit"
            else:
                toggles = analysis.activity[f"{name}.{clock}"][0]
                needed = {pin for group in groups for pin in Function(group["when"]).inputs} if any(
                    group["when"] for group in groups) else set()
                unknown = sorted(needed - probabilities.keys())
                if unknown:
                    port["unseparated"] = f"activity.tcl has no activity for {', '.join(unknown)}"
                else:
                    port["clock_w"] = sum(when_probability(group["when"], probabilities) * group["joules"] * toggles
                                          for group in groups)
                    port["flat"] = len({group["joules"] for group in groups}) == 1
            ports.append(port)
    return ports


# report

def heading(text):
    return [text, "-" * len(text), ""]


def kind_section(analysis, total):
    rows, kind = analysis.rows, analysis.kind
    sums = {name: [0, 0.0, 0.0, 0.0, 0.0] for name in KINDS}
    cross = defaultdict(float)
    for row in rows.values():
        name = "SRAM Liberty" if kind[row.name] == "SRAM" else kind[row.name]
        for index, watts in enumerate((1, row.internal, row.switching, row.leakage, row.total)):
            sums[name][index] += watts
        cross[(name, analysis.signoff_group[row.name])] += row.total
        if row.added:
            sums["SRAM added"][0] += 1
            sums["SRAM added"][4] += row.added
            cross[("SRAM added", "macro")] += row.added
    lines = []
    for name in KINDS:
        count, internal, switching, leakage, watts = sums[name]
        parts = ["-", "-", "-"] if name == "SRAM added" else [mw(internal), mw(switching), mw(leakage)]
        lines.append([name, count] + parts + [mw(watts), percent(watts / total)])
    lines.append(["total", len(rows), mw(sum(row.internal for row in rows.values())),
                  mw(sum(row.switching for row in rows.values())), mw(sum(row.leakage for row in rows.values())),
                  mw(total), percent(1)])
    text = heading("Power by kind")
    text += table(["kind", "cells", "internal mW", "switching mW", "leakage mW", "total mW", "share"], lines)
    text += ["", "The sign-off counts as clock every cell with a clock on an output, which takes in the tree, the "
             "skew buffers and the clock gates, and as sequential every register and latch. The physical cells "
             "fall under combinational, and the added SRAM power under macro.", ""]
    groups = ("clock", "sequential", "combinational", "macro")
    lines = [[name] + [mw(cross[(name, group)]) if cross[(name, group)] else "-" for group in groups] for name in KINDS]
    lines.append(["this report"] + [f"{analysis.ours[f'{group}_power_mw']:.3f}" for group in groups])
    lines.append(["report.json"] + [f"{analysis.figures[f'{group}_power_mw']:.3f}" for group in groups])
    text += table(["kind", "clock mW", "sequential mW", "combinational mW", "macro mW"], lines) + [""]
    return text, "by kind: " + ", ".join(f"{name} {sums[name][4] * 1e3:.2f}" for name in KINDS) + " mW"


def unit_section(analysis, total):
    rows, kind, unit = analysis.rows, analysis.kind, analysis.unit
    by_unit = defaultdict(lambda: defaultdict(float))
    how = defaultdict(lambda: [0, 0.0])
    for row in rows.values():
        by_unit[unit[row.name]][kind[row.name]] += row.total + row.added
        reason = analysis.attributed[row.name]
        if reason == "loads":
            reason = "synthesized" if re.match(r"^_\d+_$", row.name) else "layout"
        if reason != "name":
            how[reason][0] += 1
            how[reason][1] += row.total + row.added
    order = sorted(by_unit, key=lambda name: -sum(by_unit[name].values()))
    lines = [[name] + [mw(by_unit[name][column]) if by_unit[name][column] else "-" for column in UNIT_KINDS]
             + [mw(sum(by_unit[name].values())), percent(sum(by_unit[name].values()) / total)] for name in order]
    text = heading("Power by unit")
    text += table(["unit"] + list(UNIT_KINDS) + ["total mW", "share"], lines)
    text += ["", "A unit is the instance name up to the first dot, and `top` holds the named cells of the top "
             "level. The SRAM column includes the added macro power. A clock buffer without a unit name goes to "
             "the unit with most of the register and SRAM clock pins in its fan-out. Any other cell without one "
             "goes to the unit with most of its loads, where an output port counts for `top`, and to `layout` if "
             "none of its loads has a unit. Physical cells are counted under `layout`.", ""]
    labels = {"clock sinks": "clock tree, by clock pins in the fan-out",
              "synthesized": "synthesized logic without a unit name, by loads",
              "layout": "cells added by the layout, by loads",
              "none": "no load with a unit, to layout",
              "physical": "physical cells, to layout"}
    lines = [[labels[reason], count, mw(watts)]
             for reason, (count, watts) in sorted(how.items(), key=lambda item: -item[1][1])]
    text += table(["attribution", "cells", "mW"], lines)
    mixed = analysis.mixed_clock
    text += ["", f"The clock buffers whose fan-out holds clock pins of more than one unit ({len(mixed)} of "
             f"{how['clock sinks'][0]}) carry {sum(rows[name].total for name in mixed) * 1e3:.3f} mW, all of it given "
             "to the majority unit.", ""]
    return text, "by unit: " + ", ".join(f"{name} {sum(by_unit[name].values()) * 1e3:.2f}" for name in order) + " mW"


def enable_section(analysis):
    rows = analysis.rows
    text = heading("Register enable groups")
    text += ["An enable register is one whose name holds DFFE. The truth table of its D cone, built back over up "
             "to five gates, gives the condition under which D equals Q. The enable is the one net of the cone that "
             "alone decides it, traced back through buffers and inverters to its root driver, with duplicated gates "
             "counted as one. The duty is the fraction of time, and so of the cycles of the register's clock, in "
             "which the enable lets the register load, from the static probability of that net. The register power "
             "is the internal power of the flip-flops, which is mostly drawn at the clock pin. The mux power is the "
             "total power of the gate that drives D.", ""]
    group_rows = []
    for (root, level), members in analysis.groups.items():
        names = [enable.register.name for enable in members]
        muxes = {enable.mux.name for enable in members if enable.mux is not None}
        clocks = sorted({analysis.clock_of(enable.register) for enable in members})
        clock = ", ".join(f"{port} gated" if gated else port for port, gated in clocks)
        group_rows.append((sum(rows[name].internal for name in names), group_name(names), root if level else f"!{root}",
                           clock, len(names), members[0].duty, sum(rows[name].total for name in muxes)))
    group_rows.sort(key=lambda item: (-item[0], item[1]))
    lines = [[name, enable, clock, bits, f"{duty * 100:.2f}", mw(register_w), mw(mux_w)]
             for register_w, name, enable, clock, bits, duty, mux_w in group_rows]
    text += table(["group", "enable", "clock", "bits", "duty %", "registers mW", "mux mW"], lines)
    traced = sum(len(members) for members in analysis.groups.values())
    if traced:
        mean = sum(enable.duty for members in analysis.groups.values() for enable in members) / traced
        text += ["", f"{counted(traced, 'register')} in {counted(len(group_rows), 'group')} were traced, with a mean "
                 f"duty of {mean * 100:.1f}% per bit."]
    text.append("")

    # registers left untraced
    if analysis.untraced:
        by_reason = defaultdict(Counter)
        for enable in analysis.untraced:
            by_reason[enable.reason][name_pattern(enable.register.name)] += 1
        text += [f"{counted(len(analysis.untraced), 'enable register')} could not be traced, listed here by name. "
                 "A cone that is too wide or a hold condition that depends on several signals at once is typical of "
                 "counters, state machines and flags.", ""]
        lines = [[pattern, count, reason] for reason, patterns in sorted(by_reason.items())
                 for pattern, count in sorted(patterns.items(), key=lambda item: (-item[1], item[0]))]
        text += table(["registers", "bits", "reason"], lines)
    else:
        text.append("Every enable register was traced.")
    text.append("")

    # totals and clock gates
    gated = {name for names in analysis.gated.values() for name in names}
    enables = set(analysis.enable_registers)
    untraced = {enable.register.name for enable in analysis.untraced}
    lines = [[label, len(names), mw(sum(rows[name].internal for name in names)),
              mw(sum(rows[name].total for name in names))] for label, names in (("enable registers, traced", enables - untraced),
                                  ("enable registers, not traced", untraced),
                                  ("plain registers", set(analysis.registers) - enables),
                                  ("all registers", analysis.registers),
                                  ("behind the clock gates", gated),
                                  ("  of which enable registers", gated & enables))]
    text += table(["registers", "count", "internal mW", "total mW"], lines) + [""]
    lines = [[gate, analysis.instances[gate].cell.split("__")[-1], len(names),
              mw(sum(rows[name].internal for name in names))] for gate, names in analysis.gated.items()]
    text += table(["clock gate", "cell", "registers", "internal mW"], lines) + [""]
    summary = [f"enable registers: {len(enables)}, {traced} traced in {counted(len(group_rows), 'group')}, "
               f"{len(untraced)} not traced; plain registers {len(analysis.registers) - len(enables)}; "
               f"behind clock gates {len(gated)}",
               "top enable groups (bits, duty): " + "; ".join(
                   f"{name} {bits} {duty * 100:.1f}%" for _, name, _, _, bits, duty, _ in group_rows[:5])]
    return text, summary


def sram_section(analysis):
    rows = analysis.rows
    ports = sram_ports(analysis)
    lines = []
    for port in ports:
        write = "-" if port["write"] is None else f"{port['write'] * 100:.2f}"
        clock_w = "-" if port["clock_w"] is None else mw(port["clock_w"])
        lines.append([port["macro"], port["port"], port["role"], f"{port['access'] * 100:.2f}", write, clock_w])
    text = heading("SRAM ports")
    text += table(["macro", "port", "use", "access duty %", "write duty %", "clock pin mW"], lines)
    text += ["", "The access duty is the time in which the port's chip select (csb) is low. A port whose write "
             "enable (web) shares the net of its chip select writes on every access, and the write duty of any "
             "other read/write port is not known from the static probabilities alone."]
    for reason in sorted({port["unseparated"] for port in ports if port["clock_w"] is None}):
        text.append(f"The clock pin power is not separated where {reason}.")
    separated = [port for port in ports if port["clock_w"] is not None]
    if separated:
        clock_total = sum(port["clock_w"] for port in separated)
        internal = sum(rows[name].internal for name in analysis.macros)
        if all(port["flat"] for port in separated):
            text.append("The clock pin power is the Liberty energy of a clock edge at the pin's toggle rate. The "
                        "energy is the same whether or not the port is selected, so it is drawn on every cycle.")
        else:
            text.append("The clock pin power is the Liberty energy of a clock edge at the pin's toggle rate. The "
                        "energy depends on the port's state, which is weighted as if its pins were independent.")
        text.append(f"The clock pins account for {clock_total * 1e3:.3f} of the {internal * 1e3:.3f} mW of SRAM "
                    "internal power.")
    text.append("")
    return text, "SRAM access duty: " + ", ".join(
        f"{port['macro'].split('.')[0]} {port['role']} {port['access'] * 100:.1f}%" for port in ports)


def write_report(analysis, title):
    total = sum(row.total + row.added for row in analysis.rows.values())
    text = [title, "=" * len(title), "",
            f"Written by scripts/power_report.py (make power-report) from the sign-off's per-instance power and "
            f"workload activity. The measured power is {total * 1e3:.3f} mW, and report.json states "
            f"power_mw {analysis.figures['power_mw']:.3f} mW. {analysis.macro_note}", ""]
    summary = [f"total {total * 1e3:.3f} mW, report.json {analysis.figures['power_mw']:.3f} mW, "
               f"{analysis.added_mw:g} mW added to each SRAM"]
    for section, line in (kind_section(analysis, total), unit_section(analysis, total), enable_section(analysis),
                          sram_section(analysis)):
        text += section
        summary += line if isinstance(line, list) else [line]
    return "\n".join(text), summary


def main():
    parser = argparse.ArgumentParser(description="Break the sign-off's measured power down by kind and unit, "
                                     "with the duty of each register enable group and SRAM port.")
    parser.add_argument("--signoff", required=True, type=Path, help="run folder of the sign-off")
    parser.add_argument("--out", required=True, type=Path, help="report to write")
    parser.add_argument("--title", default=None)
    parser.add_argument("--macro-mw", type=float, default=5.0, help="power that the limits add to each SRAM, in mW")
    args = parser.parse_args()
    try:
        analysis = Analysis(args.signoff, args.macro_mw)
        text, summary = write_report(analysis, args.title or f"Power of {args.signoff}")
    except ReportError as error:
        print(f"power_report: FAIL, {error}", file=sys.stderr)
        return 1
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text(text)
    for line in summary:
        print(line)
    print(f"power_report: written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
