#!/usr/bin/env python3
"""Derive a functional ECO of a routed layout from two synthesized netlists: the one that the
layout was built from and the one of the new RTL. Registers are matched by name; a register
whose flip-flop kind changes is swapped in the layout, and a reset pin that it gains is joined
to the nearest copy of its reset net that stays within the flow's fanout limit. Any other
register change is refused, since it needs a
cone of new logic. The equivalence proof of the patched layout shows whether the register
changes were all that the RTL asked for."""

import argparse
import math
import re
import sys

from check_floorplan import CheckError, read_def, read_settings

FLOP = re.compile(r"^sky130_fd_sc_hd__(s?)(e?df[a-z]+)_(\d+)$")
RESET_PINS = {"dfrtp": "RESET_B", "dfrbp": "RESET_B", "dfstp": "SET_B", "dfsbp": "SET_B", "dfbbp": "RESET_B"}
SCAN_PINS = {"SCD", "SCE"}


def unescape(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    """Instances of a flat netlist: name -> (master, {pin: net})."""
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    if not re.search(r"^\s*module\s+\w+", text, re.M):
        raise CheckError(f"{path} has no module")
    instances = {}
    statement = re.compile(r"(\w+)\s+(\\\S+|\w+)\s*\((.*?)\)\s*;", re.S)
    for master, name, body in statement.findall(text):
        if master in ("module", "wire", "input", "output", "inout", "assign", "reg"):
            continue
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*((?:\\\S+\s*)|[^()]*?)\s*\)", body):
            pins[pin] = unescape(net)
        instances[unescape(name)] = (master, pins)
    if not instances:
        raise CheckError(f"{path} has no instances")
    return instances


def register_key(name):
    return name.split("$", 1)[0]


def registers(instances):
    found = {}
    for name, (master, pins) in instances.items():
        match = FLOP.match(master)
        if match:
            key = register_key(name)
            if key in found:
                raise CheckError(f"two registers are named {key}")
            found[key] = (name, match.group(2), int(match.group(3)), pins)
    return found


def def_connections(path):
    """Net of each instance pin in the routed DEF, from the connection part of each net."""
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"^NETS\s+\d+\s*;(.*?)^END\s+NETS", text, re.S | re.M)
    if not match:
        raise CheckError(f"{path} has no NETS section")
    pin_nets = {}
    for item in match.group(1).split(";"):
        item = item.strip()
        if not item.startswith("-"):
            continue
        head = item.split("+", 1)[0]
        name_match = re.match(r"-\s+(\S+)", head)
        if not name_match:
            raise CheckError(f"unreadable net: {item[:80]}")
        net = name_match.group(1).replace("\\", "")
        for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
            pin_nets[(inst.replace("\\", ""), pin)] = net
    return pin_nets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--released-synthesis", required=True)
    parser.add_argument("--new-synthesis", required=True)
    parser.add_argument("--layout", required=True, help="routed DEF of the released layout")
    parser.add_argument("--settings", required=True, help="flow settings, for max_fanout")
    parser.add_argument("--out", required=True, help="patch: one Tcl command a line")
    arguments = parser.parse_args()
    try:
        released = registers(read_netlist(arguments.released_synthesis))
        new_instances = read_netlist(arguments.new_synthesis)
        new = registers(new_instances)
        design = read_def(arguments.layout)
        components = {name.replace("\\", ""): value for name, value in design["components"].items()}
        pin_nets = def_connections(arguments.layout)
        max_fanout = int(read_settings(arguments.settings)["max_fanout"])
        loads = {}
        for net in pin_nets.values():
            loads[net] = loads.get(net, -1) + 1

        added = sorted(set(new) - set(released))
        removed = sorted(set(released) - set(new))
        if added or removed:
            raise CheckError(f"registers added {added[:5]} or removed {removed[:5]}: a cone copy is needed")

        layout_registers = {}
        for name, component in components.items():
            match = FLOP.match(component["master"])
            if match:
                layout_registers[register_key(name)] = (name, match.group(2), int(match.group(3)), component)

        # layout nets that carry each new reset net, by the registers that share it
        by_reset_net = {}
        for key, (_, kind, _, pins) in new.items():
            pin = RESET_PINS.get(kind)
            if pin and pin in pins and key in layout_registers:
                layout_name = layout_registers[key][0]
                net = pin_nets.get((layout_name, pin))
                if net:
                    by_reset_net.setdefault(pins[pin], []).append((layout_name, net))

        commands = []
        for key in sorted(new):
            _, old_kind, _, _ = released[key]
            _, new_kind, _, new_pins = new[key]
            if old_kind == new_kind:
                continue
            if key not in layout_registers:
                raise CheckError(f"register {key} is not in {arguments.layout}")
            layout_name, layout_kind, drive, component = layout_registers[key]
            if layout_kind != old_kind:
                raise CheckError(f"{layout_name} is {layout_kind} in the layout and {old_kind} in its synthesis")
            reset_pin = RESET_PINS.get(new_kind)
            if RESET_PINS.get(old_kind) or not reset_pin or new_kind.replace("r", "x", 1) != old_kind:
                raise CheckError(f"{key}: {old_kind} to {new_kind} is not a reset added to a flip-flop")
            scan = "s" if SCAN_PINS & set(pin for (inst, pin) in pin_nets if inst == layout_name) else ""
            master = f"sky130_fd_sc_hd__{scan}{new_kind}_{drive}"
            candidates = by_reset_net.get(new_pins.get(reset_pin), [])
            if not candidates:
                raise CheckError(f"{key}: no register of the layout shares its reset net {new_pins.get(reset_pin)}")

            def distance(candidate):
                other = components[candidate[0]]
                return math.hypot(other["x"] - component["x"], other["y"] - component["y"])

            # a copy of the reset net at its fanout limit is passed over for the next nearest
            with_room = [candidate for candidate in candidates if loads[candidate[1]] < max_fanout]
            if not with_room:
                raise CheckError(f"{key}: every copy of its reset net has {max_fanout} loads or more")
            nearest = min(with_room, key=lambda candidate: (distance(candidate), candidate[1]))
            loads[nearest[1]] += 1
            commands.append(f"eco_swap {{{layout_name}}} {master}")
            commands.append(f"eco_connect {{{layout_name}}} {reset_pin} {{{nearest[1]}}}")
            print(f"{layout_name}: {component['master']} to {master}, {reset_pin} on {nearest[1]} "
                  f"(as {nearest[0]}, {distance(nearest):.1f} um away, {loads[nearest[1]]} loads)")
    except (OSError, CheckError, KeyError, ValueError) as error:
        print(f"eco_patch: FAIL, {error}")
        return 1
    if not commands:
        print("eco_patch: FAIL, the two netlists have the same registers, so no patch is derived")
        return 1
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(commands) + "\n")
    print(f"eco_patch: {len(commands) // 2} registers changed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
