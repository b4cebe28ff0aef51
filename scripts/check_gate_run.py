#!/usr/bin/env python3
"""Judge the testbench's four-state runs on a gate-level netlist, and check that the
testbench drives the netlist's ports as the RTL has them."""

import argparse
import math
import re
import sys

ZERO = re.compile(r"^(0|'0|'b0|\d*'[bdh]0+)$")


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", lambda match: "\n" * match.group(0).count("\n"), text, flags=re.S)
    return re.sub(r"//[^\n]*", "", text)


def read(path):
    with open(path) as handle:
        return strip_comments(handle.read())


def closing(text, start):
    """Index just past the parenthesis that closes the one at start."""
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "(":
            depth += 1
        elif text[index] == ")":
            depth -= 1
            if depth == 0:
                return index + 1
    raise ValueError("unbalanced parentheses")


def width(low, high):
    return abs(int(high) - int(low)) + 1 if high is not None else 1


def port_text(port):
    direction, size = port
    return f"{direction} of {size} bit{'s' if size > 1 else ''}"


# ports of the RTL top, declared in its header
def rtl_ports(paths, top):
    for path in paths:
        text = read(path)
        found = re.search(rf"\bmodule\s+{top}\b", text)
        if not found:
            continue
        position = found.end()
        parameters = re.match(r"\s*#\s*\(", text[position:])
        if parameters:
            position = closing(text, position + parameters.end() - 1)
        start = text.index("(", position)
        header = text[start + 1:closing(text, start) - 1]
        ports = {}
        direction = None
        size = 1
        for item in header.split(","):
            item = " ".join(item.split())
            fields = re.match(r"^(?:(input|output|inout)\s+)?(?:(?:logic|wire|reg|bit)\s+)?(?:signed\s+)?"
                              r"(?:\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?(\w+)$", item)
            if not fields:
                raise ValueError(f"{path}: cannot read the port '{item}' of {top}")
            if fields.group(1):
                direction = fields.group(1)
                size = width(fields.group(3), fields.group(2))
            if direction is None:
                raise ValueError(f"{path}: the port '{item}' of {top} has no direction")
            ports[fields.group(4)] = (direction, size)
        return ports
    raise ValueError(f"no module {top} in {', '.join(paths)}")


# ports of the netlist top, declared in its body
def netlist_ports(path, top):
    text = read(path)
    found = re.search(rf"\bmodule\s+{top}\b(.*?)\bendmodule\b", text, re.S)
    if not found:
        raise ValueError(f"no module {top} in {path}")
    ports = {}
    for direction, high, low, names in re.findall(
            r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?([^;]+);", found.group(1), re.M):
        for name in names.split(","):
            ports[name.strip().lstrip("\\")] = (direction, width(low or None, high or None))
    if not ports:
        raise ValueError(f"{path}: no port declarations in module {top}")
    return ports


# named connections of the bench's instance of the block
def bench_connections(path, top):
    text = read(path)
    found = re.search(rf"^\s*{top}\s+(?:#\s*\(.*?\)\s*)?(\w+)\s*\(", text, re.M | re.S)
    if not found:
        raise ValueError(f"no instance of {top} in {path}")
    body = text[found.end():closing(text, found.end() - 1) - 1]
    connections = {}
    for item in body.split(","):
        item = " ".join(item.split())
        fields = re.match(r"^\.(\w+)\s*\(\s*(\w+)\s*\)$", item)
        if not fields:
            raise ValueError(f"{path}: cannot read the connection '{item}' of {found.group(1)}")
        connections[fields.group(1)] = fields.group(2)
    return text, connections


def signal_uses(text, signal, port):
    """Lines that use the bench signal other than to declare it, connect it or set it to zero;
    and whether it is ever set."""
    others = []
    assigned = False
    for number, line in enumerate(text.splitlines(), 1):
        if not re.search(rf"\b{signal}\b", line):
            continue
        line = line.strip()
        if re.match(rf"^(logic|wire|reg|bit)\b[^;=]*\b{signal}\s*;$", line):
            continue
        if re.search(rf"\.{port}\s*\(\s*{signal}\s*\)", line):
            continue
        setting = re.match(rf"^(?:assign\s+)?{signal}\s*<?=\s*([^;]+);$", line)
        if setting and ZERO.match(setting.group(1).strip()):
            assigned = True
            continue
        others.append(f"line {number}: {line}")
    return others, assigned


def check_ports(arguments):
    try:
        rtl = rtl_ports(arguments.rtl, arguments.top)
        netlist = netlist_ports(arguments.netlist, arguments.top)
        text, connections = bench_connections(arguments.bench, arguments.top)
    except (OSError, ValueError) as error:
        print(f"check_gate_run ports: FAIL, cannot check: {error}")
        return 2

    problems = []
    for name in sorted(set(rtl) | set(netlist)):
        if name not in netlist:
            problems.append(f"{name}: in the RTL as {port_text(rtl[name])}, not in the netlist")
        elif name not in rtl:
            problems.append(f"{name}: in the netlist as {port_text(netlist[name])}, not in the RTL")
        elif rtl[name] != netlist[name]:
            problems.append(f"{name}: {port_text(rtl[name])} in the RTL, {port_text(netlist[name])} in the netlist")
    for name in sorted(set(netlist) - set(connections)):
        problems.append(f"{name}: not connected by the bench")
    for name in sorted(set(connections) - set(netlist)):
        problems.append(f"{name}: connected by the bench, not a port of the netlist")

    for name in arguments.held_zero:
        if netlist.get(name, ("",))[0] != "input" or name not in connections:
            problems.append(f"{name}: to be held at 0, but not an input of the netlist that the bench connects")
            continue
        others, assigned = signal_uses(text, connections[name], name)
        if not assigned:
            problems.append(f"{name}: the bench never sets {connections[name]} to 0")
        problems += [f"{name}: bench signal {connections[name]} used other than to hold 0, {use}" for use in others]
    for name in arguments.unread:
        if netlist.get(name, ("",))[0] != "output" or name not in connections:
            problems.append(f"{name}: to be left unread, but not an output of the netlist that the bench connects")
            continue
        others, _ = signal_uses(text, connections[name], name)
        problems += [f"{name}: bench signal {connections[name]} read, {use}" for use in others]

    for problem in problems:
        print(problem)
    if problems:
        print(f"check_gate_run ports: FAIL, {len(problems)} differences between {arguments.netlist}, "
              f"the RTL and the bench")
        return 1
    held = ", ".join(arguments.held_zero) or "none"
    unread = ", ".join(arguments.unread) or "none"
    print(f"check_gate_run ports: PASS, {len(netlist)} ports of {arguments.netlist} as in the RTL and all "
          f"connected by the bench, held at 0: {held}, unread: {unread}")
    return 0


# one run's log: the bench's lines, then the wall time, error count, end time and exit code
def judge_log(path, period, stop_edge):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        return False, f"cannot check: {error.strerror}"

    codes = re.findall(r"^exit (\d+)$", text, re.M)
    if not codes:
        return False, "cannot check: no exit code, the run did not finish"
    code = int(codes[-1])
    wall_limit = re.search(r"^wall limit (\d+) s reached$", text, re.M)
    if wall_limit:
        return False, (f"stopped by the wall-time limit of {wall_limit.group(1)} s before a verdict, "
                       f"the edge reached is not known")
    walls = re.findall(r"^wall ([0-9.]+) s$", text, re.M)
    if not walls:
        return False, "cannot check: no wall time"
    wall = float(walls[-1])
    endings = re.findall(r"^end .*$", text, re.M)
    if not endings:
        return False, f"the simulator ended without an end time, exit {code}"
    ending = re.match(r"^end (finish|limit|fatal) (\d+) ps$", endings[-1])
    if not ending:
        return False, f"cannot check: unread end line '{endings[-1]}'"
    kind = ending.group(1)
    time_ns = int(ending.group(2)) / 1000.0
    edge = math.floor(time_ns / period + 0.5)
    errors = re.findall(r"^errors (\d+)$", text, re.M)
    if not errors:
        return False, "cannot check: no error count"
    rate = f"{edge} edges in {wall:.1f} s of wall time, {edge / wall:.0f} edges/s" if wall > 0 else "no rate"

    failure = re.search(r"^BENCH FAIL (.*)$", text, re.M)
    if failure:
        message = failure.group(1)
        cycle = re.search(r"at cycle (\d+)", message)
        if cycle and abs(int(cycle.group(1)) - edge) > 1:
            return False, (f"cannot check: the bench stopped at cycle {cycle.group(1)}, but the simulator "
                           f"ended at {time_ns:.3f} ns, edge {edge}")
        where = f"edge {cycle.group(1) if cycle else edge} ({time_ns:.3f} ns)"
        if message.startswith("unknown value"):
            return False, f"stopped on an unknown symbol at {where}: {message}; {rate}"
        return False, f"bench failed at {where}: {message}; {rate}"
    if int(errors[-1]) != 0:
        return False, f"{errors[-1]} errors in the run, ended ({kind}) at edge {edge}, exit {code}; {rate}"
    if re.search(r"^BENCH PASS$", text, re.M):
        if kind != "finish" or code != 0:
            return False, f"the bench passed, but the run ended ({kind}) with exit {code}"
        return True, f"bench passed at edge {edge} ({time_ns:.3f} ns); {rate}"
    if kind == "limit" and stop_edge is not None:
        if edge < stop_edge:
            return False, f"stopped at edge {edge} ({time_ns:.3f} ns), short of the bound at edge {stop_edge}; {rate}"
        return True, (f"reached the simulation bound at edge {edge} ({time_ns:.3f} ns) with no unknown symbol, "
                      f"the bench verdict lies beyond it; {rate}")
    if kind == "limit":
        return False, f"stopped by the simulation time limit at edge {edge} ({time_ns:.3f} ns) with no verdict; {rate}"
    return False, f"no bench verdict, ended ({kind}) at edge {edge} ({time_ns:.3f} ns), exit {code}; {rate}"


def check_logs(arguments):
    failed = 0
    for path in arguments.logs:
        name = "/".join(path.rstrip("/").split("/")[-2:]).removesuffix(".log")
        passed, summary = judge_log(path, arguments.period, arguments.stop_edge)
        print(f"gate run {name}: {'PASS' if passed else 'FAIL'}, {summary}")
        failed += not passed
    if failed:
        print(f"check_gate_run: FAIL, {failed} of {len(arguments.logs)} runs failed or could not be judged")
        return 1
    print(f"check_gate_run: PASS, {len(arguments.logs)} runs")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    ports = commands.add_parser("ports", help="the netlist's ports against the RTL and the bench")
    ports.add_argument("--netlist", required=True)
    ports.add_argument("--top", required=True)
    ports.add_argument("--rtl", nargs="+", required=True)
    ports.add_argument("--bench", required=True)
    ports.add_argument("--held-zero", nargs="*", default=[], help="inputs that the bench must hold at 0")
    ports.add_argument("--unread", nargs="*", default=[], help="outputs that the bench must leave unread")

    logs = commands.add_parser("logs", help="the verdict and the edge reached of each run")
    logs.add_argument("logs", nargs="+")
    logs.add_argument("--period", type=float, required=True, help="clk_core period in ns")
    logs.add_argument("--stop-edge", type=int, help="the stated bound of a bounded run")

    arguments = parser.parse_args()
    return check_ports(arguments) if arguments.command == "ports" else check_logs(arguments)


if __name__ == "__main__":
    sys.exit(main())
