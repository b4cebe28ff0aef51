#!/usr/bin/env python3
import argparse
import os
import re
import resource
import subprocess
import sys
import time

CELL = "sky130_sram_1kbyte_1rw1r_32x256_8"
BLOCK_PERIOD_NS = 13.02
WORD_BITS = 32
ADDRESS_BITS = 8
MASK_BITS = 4

# worst slews (clock, data) and dout1 load at the block's SRAM pins
BLOCK_SLEWS_NS = {"ss": (0.24, 0.61), "ff": (0.11, 0.25)}
BLOCK_SLEWS_NS["tt"] = tuple((slow + fast) / 2 for slow, fast in zip(BLOCK_SLEWS_NS["ss"], BLOCK_SLEWS_NS["ff"]))
BLOCK_LOAD_FF = {"ss": 17.3, "tt": 17.3, "ff": 16.8}

# The characterizer's probe address. The kit's netlist has no wire parasitics, so no other
# address reads slower. All ones and then all zeros make every dout1 bit rise in the
# first read and fall in the second.
ADDRESS = (1 << ADDRESS_BITS) - 1
WORD = (1 << WORD_BITS) - 1

DELAY_TOLERANCE = 0.05
DELAY_FLOOR_NS = 0.002


# liberty reader

class Group:
    def __init__(self, kind, names):
        self.kind = kind
        self.names = names
        self.simple = {}
        self.complex = {}
        self.groups = []

    def find(self, kind, name=None):
        return [group for group in self.groups
                if group.kind == kind and (name is None or name in group.names)]


TOKEN = re.compile(r'"(?:\\.|[^"\\])*"|[(){}:;,]|[^\s(){}:;,"]+')


def tokenize(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\\[ \t]*\r?\n", " ", text)
    found = []
    for number, line in enumerate(text.split("\n"), 1):
        found += [(match.group(0), number) for match in TOKEN.finditer(line)]
    return found


def unquote(word):
    return word[1:-1] if len(word) >= 2 and word[0] == word[-1] == '"' else word


def parse_liberty(path):
    tokens = tokenize(open(path).read())
    root = Group("file", [path])
    stack = [root]
    position = 0

    def token(offset=0):
        if position + offset >= len(tokens):
            sys.exit(f"{path}: unexpected end of file")
        return tokens[position + offset]

    while position < len(tokens):
        word, line = token()
        if word == ";":
            position += 1
            continue
        if word == "}":
            if len(stack) == 1:
                sys.exit(f"{path}:{line}: unbalanced braces")
            stack.pop()
            position += 1
            continue
        following = token(1)[0]
        if following == ":":
            # a missing semicolon ends the value at the end of its line
            position += 2
            value = []
            while position < len(tokens) and tokens[position][0] not in (";", "}") and tokens[position][1] == line:
                value.append(unquote(tokens[position][0]))
                position += 1
            stack[-1].simple[word] = " ".join(value)
        elif following == "(":
            position += 2
            arguments = []
            current = []
            while token()[0] != ")":
                if token()[0] == ",":
                    arguments.append(" ".join(current))
                    current = []
                else:
                    current.append(unquote(token()[0]))
                position += 1
            if current or arguments:
                arguments.append(" ".join(current))
            position += 1
            if position < len(tokens) and tokens[position][0] == "{":
                group = Group(word, arguments)
                stack[-1].groups.append(group)
                stack.append(group)
                position += 1
            else:
                stack[-1].complex.setdefault(word, []).append(arguments)
        else:
            sys.exit(f"{path}:{line}: cannot read '{word} {following}'")
    if len(stack) != 1:
        sys.exit(f"{path}: {len(stack) - 1} groups left open")
    return root


def numbers(text):
    return [float(value) for value in re.split(r"[\s,]+", text.strip()) if value]


def interpolate(axis, value):
    """Index pair and weight for linear interpolation, extrapolating past the ends."""
    if len(axis) == 1:
        return 0, 0, 0.0
    upper = 1
    while upper < len(axis) - 1 and axis[upper] < value:
        upper += 1
    lower = upper - 1
    return lower, upper, (value - axis[lower]) / (axis[upper] - axis[lower])


class Table:
    def __init__(self, group, library):
        template = library.templates.get(group.names[0] if group.names else "scalar")
        self.variables = []
        self.axes = []
        for number in (1, 2, 3):
            key = f"index_{number}"
            axis = group.complex.get(key) or (template.complex.get(key) if template else None)
            if not axis:
                break
            variable = template.simple.get(f"variable_{number}") if template else None
            if variable is None:
                sys.exit(f"table {group.kind} has index_{number} without a template variable")
            self.variables.append(variable)
            self.axes.append([value * library.scale(variable) for value in numbers(axis[0][0])])
        rows = [numbers(row) for row in group.complex["values"][0]]
        self.values = [[value * library.time_scale for value in row] for row in rows]
        if len(self.axes) > 2:
            sys.exit(f"table {group.kind} has more than two indexes")
        expected = [len(axis) for axis in self.axes] + [1] * (2 - len(self.axes))
        if len(self.axes) == 1:
            self.values = [[value] for value in self.values[0]] if len(self.values) == 1 else self.values
        if [len(self.values), len(self.values[0])] != expected:
            sys.exit(f"table {group.kind}: values do not match the index sizes {expected}")

    def axis(self, variable):
        return self.axes[self.variables.index(variable)] if variable in self.variables else []

    def at(self, point):
        if not self.axes:
            return self.values[0][0]
        weights = []
        for variable, axis in zip(self.variables, self.axes):
            if variable not in point:
                sys.exit(f"no value given for the table variable {variable}")
            weights.append(interpolate(axis, point[variable]))
        if len(weights) == 1:
            weights.append((0, 0, 0.0))
        (row_low, row_high, row_weight), (column_low, column_high, column_weight) = weights

        def along_row(row):
            return self.values[row][column_low] * (1 - column_weight) + self.values[row][column_high] * column_weight

        return along_row(row_low) * (1 - row_weight) + along_row(row_high) * row_weight


def scale_of(text, units):
    match = re.match(r"\s*([\d.]+)\s*([a-zA-Z]+)", text)
    if not match or match.group(2).lower() not in units:
        sys.exit(f"cannot read the unit '{text}'")
    return float(match.group(1)) * units[match.group(2).lower()]


class Library:
    def __init__(self, path):
        self.path = path
        root = parse_liberty(path)
        libraries = root.find("library")
        if len(libraries) != 1:
            sys.exit(f"{path}: expected one library group")
        self.group = libraries[0]
        self.time_scale = scale_of(self.group.simple.get("time_unit", "1ns"), {"ns": 1.0, "ps": 1e-3, "us": 1e3})
        unit = self.group.complex.get("capacitive_load_unit", [["1", "pf"]])[0]
        self.load_scale = scale_of(" ".join(unit), {"pf": 1e3, "ff": 1.0})
        self.templates = {}
        for kind in ("lu_table_template", "power_lut_template"):
            for template in self.group.find(kind):
                self.templates[template.names[0]] = template
        cells = self.group.find("cell", CELL)
        if len(cells) != 1:
            sys.exit(f"{path}: no cell {CELL}")
        self.cell = cells[0]
        self.thresholds = {key: float(value) for key, value in self.group.simple.items()
                           if key.startswith(("slew_lower", "slew_upper", "input_threshold", "output_threshold"))}
        self.slew_derate = float(self.group.simple.get("slew_derate_from_library", 1.0))
        self.voltage = float(self.group.find("operating_conditions")[0].simple["voltage"]) \
            if self.group.find("operating_conditions") else None

    def scale(self, variable):
        return self.load_scale if "capacitance" in variable else self.time_scale

    def timing(self, signal, bit, related, kind):
        """The timing group of signal[bit] against a related pin, the pin's own ahead of its bus's."""
        pin_level = []
        bus_level = []
        for bus in self.cell.find("bus", signal) + self.cell.find("bundle", signal):
            bus_level += bus.find("timing")
            for pin in bus.find("pin"):
                if any(covers(name, signal, bit) for name in pin.names):
                    pin_level += pin.find("timing")
        for pin in self.cell.find("pin"):
            if any(covers(name, signal, bit) for name in pin.names):
                pin_level += pin.find("timing")
        for candidates in (pin_level, bus_level):
            for timing in candidates:
                if timing.simple.get("timing_type") != kind:
                    continue
                if related is None or related in timing.simple.get("related_pin", "").split():
                    return timing
        return None

    def table(self, timing, name):
        groups = timing.find(name)
        return Table(groups[0], self) if groups else None


def covers(name, signal, bit):
    match = re.fullmatch(r"\s*([\w]+)\s*(?:\[\s*(\d+)\s*(?::\s*(\d+)\s*)?\])?\s*", name)
    if not match or match.group(1) != signal:
        return False
    if match.group(2) is None:
        return True
    low, high = sorted((int(match.group(2)), int(match.group(3) or match.group(2))))
    return bit is not None and low <= bit <= high


# corner and stimulus

def corner_of(name):
    match = re.fullmatch(r"(ss|tt|ff)_(n?\d+)C_(\d)v(\d+)", name)
    if not match:
        sys.exit(f"cannot read the corner name {name}, expected for example ss_100C_1v60")
    process, temperature, volts, hundredths = match.groups()
    return process, float(temperature.replace("n", "-")), float(f"{volts}.{hundredths}")


def index_at_or_below(axis, target):
    below = [value for value in axis if value <= target + 1e-9]
    return max(below) if below else min(axis)


def bits_of(value, count):
    return [(value >> bit) & 1 for bit in range(count)]


class Wave:
    def __init__(self, name, node, level, ramp):
        self.name = name
        self.node = node
        self.level = level
        self.ramp = ramp
        self.points = [(0.0, level)]

    def step(self, midpoint, level):
        if level == self.level:
            return
        start = midpoint - self.ramp / 2
        if start <= self.points[-1][0]:
            sys.exit(f"{self.name}: edges at {midpoint:.4f} ns overlap")
        self.points += [(start, self.level), (start + self.ramp, level)]
        self.level = level

    def card(self):
        pairs = " ".join(f"{moment:.5f}n {level:.4g}" for moment, level in self.points)
        return f"v{self.name} {self.node} 0 pwl({pairs})"



def read_tables(view):
    tables = {}
    for bit in range(WORD_BITS):
        timing = view.timing("dout1", bit, "clk1", "falling_edge")
        if timing is None:
            sys.exit(f"{view.path}: no falling_edge timing of dout1[{bit}] against clk1")
        tables[bit] = {edge: view.table(timing, f"cell_{edge}") for edge in ("rise", "fall")}
        if None in tables[bit].values():
            sys.exit(f"{view.path}: dout1[{bit}] lacks cell_rise or cell_fall")
    return tables


def setup_tables(view):
    signals = [("din0", bit) for bit in range(WORD_BITS)] + [("addr0", bit) for bit in range(ADDRESS_BITS)]
    tables = {}
    for signal, bit in signals + [("csb0", None), ("web0", None)]:
        timing = view.timing(signal, bit, "clk0", "setup_rising")
        if timing is None and signal in ("csb0", "web0"):
            print(f"  note: the view gives {signal} no setup, it changes with addr0[0]")
            tables[(signal, bit)] = tables[("addr0", 0)]
            continue
        if timing is None:
            sys.exit(f"{view.path}: no setup_rising timing of {pin_name(signal, bit)} against clk0")
        tables[(signal, bit)] = {edge: view.table(timing, f"{edge}_constraint") for edge in ("rise", "fall")}
    return tables


def minimum_period(view):
    period = 0.0
    for clock in ("clk0", "clk1"):
        for pin in view.cell.find("pin", clock):
            if "min_period" in pin.simple:
                period = max(period, float(pin.simple["min_period"]) * view.time_scale)
        timing = view.timing(clock, None, None, "minimum_period")
        for edge in ("rise", "fall"):
            table = view.table(timing, f"{edge}_constraint") if timing else None
            if table:
                period = max(period, table.at({}))
    return period


def subcircuit_ports(netlist):
    ports = None
    with open(netlist) as handle:
        for line in handle:
            words = line.split()
            if ports is not None:
                if not words or words[0] != "+":
                    break
                ports += words[1:]
            elif len(words) > 1 and words[0].lower() == ".subckt" and words[1] == CELL:
                ports = words[2:]
    if ports is None:
        sys.exit(f"{netlist}: no subcircuit {CELL}")
    expected = {"din0": WORD_BITS, "dout0": WORD_BITS, "dout1": WORD_BITS, "addr0": ADDRESS_BITS,
                "addr1": ADDRESS_BITS, "wmask0": MASK_BITS}
    counted = {}
    for port in ports:
        counted[port.split("[")[0]] = counted.get(port.split("[")[0], 0) + 1
    for signal in ("csb0", "csb1", "web0", "clk0", "clk1", "vccd1", "vssd1"):
        expected[signal] = 1
    if counted != expected:
        sys.exit(f"{netlist}: the ports of {CELL} are not the ones expected")
    return ports


def pin_name(signal, bit):
    return signal if bit is None else f"{signal}[{bit}]"


def node_name(signal, bit):
    return signal if bit is None else f"{signal}_{bit}"


def within(simulated, reference):
    return abs(simulated - reference) <= max(DELAY_TOLERANCE * abs(reference), DELAY_FLOOR_NS)


def main():
    parser = argparse.ArgumentParser(description="Simulate the worst read and write arcs of the SRAM macro "
                                                 "at one corner and compare them with a Liberty view.")
    parser.add_argument("--corner", required=True, help="such as ss_100C_1v60")
    parser.add_argument("--view", required=True, help="Liberty view of the macro to check")
    parser.add_argument("--netlist", required=True, help="the macro's netlist as sram/netlist.py writes it")
    parser.add_argument("--models", required=True, help="the kit's combined sky130.lib.spice")
    parser.add_argument("--work", required=True, help="folder for the deck and the simulator's log")
    parser.add_argument("--slew", help="worst slews at the pins in ns, as CLOCK,DATA or one figure for both")
    parser.add_argument("--load", type=float, help="load on every dout1 bit in fF")
    parser.add_argument("--period", type=float, default=BLOCK_PERIOD_NS, help="clock period in ns")
    args = parser.parse_args()

    process, temperature, vdd = corner_of(args.corner)
    for path in (args.view, args.netlist, args.models):
        if not os.path.isfile(path):
            sys.exit(f"sram arcs {args.corner}: {path} does not exist")
    view = Library(args.view)
    reads = read_tables(view)
    setups = setup_tables(view)
    print(f"sram arcs {args.corner}: view {args.view}")
    print(f"  netlist {args.netlist}, models {args.models} ({process})")
    if view.voltage is not None and abs(view.voltage - vdd) > 1e-3:
        print(f"  note: the view is for {view.voltage} V, the corner for {vdd} V")

    # conditions
    if args.slew:
        targets = numbers(args.slew)
        targets = (targets * 2)[:2]
    else:
        targets = BLOCK_SLEWS_NS[process]
    clock_axis = reads[WORD_BITS - 1]["rise"].axis("input_net_transition")
    data_axis = setups[("din0", 0)]["rise"].axis("constrained_pin_transition")
    clock_slew = index_at_or_below(clock_axis, targets[0]) if clock_axis else targets[0]
    data_slew = index_at_or_below(data_axis, targets[1]) if data_axis else targets[1]
    load = args.load if args.load is not None else BLOCK_LOAD_FF[process]
    load_axis = reads[WORD_BITS - 1]["rise"].axis("total_output_net_capacitance")
    if load_axis and not min(load_axis) <= load <= max(load_axis):
        nearest = min(load_axis, key=lambda value: abs(value - load))
        print(f"  note: {load} fF lies outside the view's loads, the nearest index of {nearest:.4g} fF is taken")
        load = nearest
    period = args.period
    shortest = minimum_period(view)
    if shortest > period:
        print(f"  note: the view's minimum period of {shortest:.4g} ns is longer than {period} ns and is simulated")
        period = shortest
    point = {"input_net_transition": clock_slew, "total_output_net_capacitance": load,
             "related_pin_transition": clock_slew, "constrained_pin_transition": data_slew}
    print(f"  period {period:.4g} ns, clock slew {clock_slew:.4g} ns, data slew {data_slew:.4g} ns, "
          f"dout1 load {load:.4g} fF, address {ADDRESS}")

    # liberty slews run between thresholds, the ramps from rail to rail
    span = (view.thresholds.get("slew_upper_threshold_pct_rise", 90.0)
            - view.thresholds.get("slew_lower_threshold_pct_rise", 10.0)) / 100
    clock_ramp = clock_slew * view.slew_derate / span
    data_ramp = data_slew * view.slew_derate / span

    # cycles
    words = [WORD, ~WORD & ((1 << WORD_BITS) - 1)]
    write_cycles = (0, 2)
    read_cycles = (1, 3)
    latest = max([0.0] + [table.at(point) for pair in setups.values() for table in pair.values() if table])
    first = 0.5 + latest + data_ramp + clock_ramp
    rises = [first + cycle * period for cycle in range(5)]
    falls = [rise + period / 2 for rise in rises]

    waves = []
    clock = Wave("clk", "clk", 0.0, clock_ramp)
    for cycle in range(4):
        clock.step(rises[cycle], vdd)
        clock.step(falls[cycle], 0.0)
    clock.step(rises[4], vdd)
    waves.append(clock)

    # the write port's inputs change exactly their setup time ahead of the clock
    applied = {}
    for (signal, bit), tables in setups.items():
        if signal == "din0":
            levels = [bits_of(word, WORD_BITS)[bit] for word in words]
            idle = levels[1]
        elif signal == "addr0":
            levels = [bits_of(ADDRESS, ADDRESS_BITS)[bit]] * 2
            idle = 1 - levels[0]
        else:
            levels = [0, 0]
            idle = 1
        wave = Wave(node_name(signal, bit), node_name(signal, bit), idle * vdd, data_ramp)
        for cycle, level in zip(write_cycles, levels):
            edge = "rise" if level * vdd > wave.level else "fall"
            if tables[edge] is None:
                sys.exit(f"{args.view}: {pin_name(signal, bit)} lacks a {edge}_constraint table")
            setup = tables[edge].at(point)
            applied.setdefault((cycle, signal, edge), []).append((setup, bit))
            wave.step(rises[cycle] - setup, level * vdd)
            if signal != "din0":
                wave.step(falls[cycle], idle * vdd)
        waves.append(wave)

    select = Wave("csb1", "csb1", vdd, data_ramp)
    for cycle in read_cycles:
        select.step(falls[cycle - 1], 0.0)
        select.step(falls[cycle], vdd)
    waves.append(select)

    # deck
    os.makedirs(args.work, exist_ok=True)
    if os.path.exists(os.path.join(args.work, ".spiceinit")):
        sys.exit(f"sram arcs {args.corner}: remove {args.work}/.spiceinit, the simulator would read it")
    deck = os.path.join(args.work, "arcs.sp")
    log = os.path.join(args.work, "arcs.log")
    half = vdd / 2
    ports = [{"clk0": "clk", "clk1": "clk", "vccd1": "vdd", "vssd1": "0"}.get(port, re.sub(r"\[(\d+)\]", r"_\1", port))
             for port in subcircuit_ports(args.netlist)]
    lines = [f"* {CELL} read and write arcs at {args.corner}",
             f".lib \"{os.path.abspath(args.models)}\" {process}",
             f".include \"{os.path.abspath(args.netlist)}\"",
             f".temp {temperature:g}",
             f"vvdd vdd 0 {vdd}"]
    lines += [wave.card() for wave in waves]
    for bit, level in enumerate(bits_of(ADDRESS, ADDRESS_BITS)):
        lines.append(f"vaddr1_{bit} addr1_{bit} 0 {level * vdd}")
    for bit in range(MASK_BITS):
        lines.append(f"vwmask0_{bit} wmask0_{bit} 0 {vdd}")
    lines.append(f"xsram {' '.join(ports)} {CELL}")
    for bit in range(WORD_BITS):
        lines.append(f"cload{bit} dout1_{bit} 0 {load:.6g}f")

    measures = []
    for read, word in zip(read_cycles, words):
        for bit, level in enumerate(bits_of(word, WORD_BITS)):
            edge = "rise" if level else "fall"
            measures.append(f"level_{read}_{bit}")
            lines.append(f".meas tran level_{read}_{bit} find v(dout1_{bit}) at={rises[read + 1]:.5f}n")
            measures.append(f"{edge}_{read}_{bit}")
            lines.append(f".meas tran {edge}_{read}_{bit} when v(dout1_{bit})={half:g} {edge}=1 td={rises[read]:.5f}n")
    lines.append(".save " + " ".join(f"v(dout1_{bit})" for bit in range(WORD_BITS)))
    # KLU and a step cap of 100 ps, in place of the default cap at the 10 ps print step, run
    # the deck more than ten times faster. The quiet half cycles then take few steps.
    lines.append(".options klu method=gear")
    lines.append(f".tran 10p {rises[4] + 0.1:.5f}n 0 100p")
    lines.append(".end")
    with open(deck, "w") as out:
        out.write("\n".join(lines) + "\n")

    # simulation
    started = time.time()
    before = resource.getrusage(resource.RUSAGE_CHILDREN).ru_utime
    result = subprocess.run(["ngspice", "-b", "-o", log, deck], cwd=args.work,
                            stdout=subprocess.DEVNULL, stderr=subprocess.PIPE, text=True)
    cpu = resource.getrusage(resource.RUSAGE_CHILDREN).ru_utime - before
    text = open(log, errors="replace").read() if os.path.exists(log) else ""
    values = {name.lower(): float(value) for name, value in
              re.findall(r"^\s*(\w+)\s*=\s*([-+]?\d[\d.]*(?:e[-+]?\d+)?)", text, re.M | re.I)}
    problems = [line.strip() for line in (text + "\n" + result.stderr).splitlines()
                if re.search(r"\berror\b|failed|abort|timestep too small|singular matrix", line, re.I)]
    missing = [name for name in measures if name not in values]
    print(f"  simulator: exit {result.returncode}, {time.time() - started:.0f} s, {cpu:.0f} s of CPU, log {log}")
    failures = []
    for line in problems[:10]:
        print(f"    {line}")
    if missing:
        print(f"    no value for {len(missing)} measures: {' '.join(missing[:8])}")
    if result.returncode != 0 or problems or missing:
        failures.append("simulator")

    def report(label, simulated, reference, passed):
        print(f"  {label:<36} simulated {simulated:<24} view {reference:<16} {'ok' if passed else 'MISS'}")
        if not passed:
            failures.append(label)

    def figure(value, unit="ns"):
        return "none" if value is None else f"{value:.4f} {unit}"

    # read data
    stored = {}
    for read, word in zip(read_cycles, words):
        levels = [values.get(f"level_{read}_{bit}") for bit in range(WORD_BITS)]
        wrong = [bit for bit, (level, value) in enumerate(zip(bits_of(word, WORD_BITS), levels))
                 if value is not None and (value < 0.9 * vdd if level else value > 0.1 * vdd)]
        stored[read - 1] = not wrong and None not in levels
        if None in levels:
            seen = "none"
        elif wrong:
            seen = f"{len(wrong)} of {WORD_BITS} bits wrong, dout1[{wrong[0]}] at {levels[wrong[0]]:.3f} V"
        else:
            seen = "every bit"
        report(f"read data {word:#010x} at clk1 rise", seen, "written", stored[read - 1])

    # read arc: the slowest bit of each edge against its own table
    delays = {"rise": [], "fall": []}
    for read, word in zip(read_cycles, words):
        for bit, level in enumerate(bits_of(word, WORD_BITS)):
            edge = "rise" if level else "fall"
            moment = values.get(f"{edge}_{read}_{bit}")
            if moment is not None:
                delays[edge].append((moment * 1e9 - falls[read], bit, read))
    with open(os.path.join(args.work, "delays.txt"), "w") as out:
        for edge in ("rise", "fall"):
            for delay, bit, read in sorted(delays[edge], key=lambda entry: entry[1]):
                out.write(f"{edge} dout1[{bit}] read {read} {delay:.4f} ns\n")

    def judge_read(edge, entry, note=None):
        label = f"read clk1 fall to dout1 {edge}"
        if entry is None:
            report(label, "none", figure(reads[WORD_BITS - 1][edge].at(point)), False)
            return
        delay, bit, _ = entry
        reference = reads[bit][edge].at(point)
        report(label, f"{figure(delay)} {note or f'dout1[{bit}]'}", figure(reference), within(delay, reference))

    # While the sense amplifier is off it passes the precharged bit lines through, so
    # dout1 falls soon after the clk1 rise and never after the fall. The characterizer
    # then writes its read-1 delay into cell_fall, and the fall is judged on that here.
    slowest = {edge: max(delays[edge]) if delays[edge] else None for edge in delays}
    judge_read("rise", slowest["rise"])
    if slowest["fall"] and slowest["fall"][0] < 0:
        earliest, bit, _ = min(delays["fall"])
        print(f"  dout1 falls with the precharge, clk1 rise + {earliest + period / 2:.4f} ns at the earliest "
              f"(dout1[{bit}]), which no arc of the view describes")
        judge_read("fall", slowest["rise"], "(rise)")
    else:
        judge_read("fall", slowest["fall"])

    # write arc
    for (cycle, signal, edge), entries in sorted(applied.items()):
        setup, bit = max(entries)
        result_text = "stored" if stored.get(cycle) else "not stored"
        report(f"write {words[write_cycles.index(cycle)]:#010x} {signal} setup {edge}",
               f"{figure(setup)} {result_text}", figure(setup), bool(stored.get(cycle)))

    if failures:
        print(f"  misses: {', '.join(failures)}")
    print(f"sram arcs {args.corner}: {'FAIL' if failures else 'PASS'}")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
