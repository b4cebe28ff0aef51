#!/usr/bin/env python3
"""Hold a placed DEF and the flow settings to the floorplan and scan targets."""

import argparse
import os
import re
import sys

UTILIZATION_TOLERANCE = 0.02
ASPECT_TOLERANCE = 0.02
MACRO_GAP_TOLERANCE = 1.0
EDGE_GAP_TOLERANCE = 7.0
ALLOWED_LAYERS = ["met1", "met2", "met3", "met4"]

# pin sides of the floorplan, with scan below the samples and the command pins in the north-east corner
PIN_SIDES = [
    (r"clk_smp|rst_smp_n|smp_.*", "west"),
    (r"scan_.*", "west"),
    (r"clk_core|rst_core_n|cmd_.*", "north"),
    (r"sym_.*", "east"),
]
DEF_ORIENTATIONS = {"N": "R0", "FS": "MX", "S": "R180", "FN": "MY", "W": "R90", "E": "R270", "FW": "MXR90", "FE": "MYR90"}


class CheckError(Exception):
    pass


def read_settings(path):
    """Read the plain 'set name value' lines of a Tcl settings file."""
    values = {}
    environment = {"FLOW_HOME": "/opt/orfs/flow", "PDK_ROOT": "/opt/pdk"}
    environment.update(os.environ)

    def substitute(text):
        text = re.sub(r"\$::env\((\w+)\)", lambda match: environment.get(match.group(1), ""), text)
        return re.sub(r"\$(\w+)", lambda match: str(values.get(match.group(1), match.group(0))), text)

    with open(path) as handle:
        lines = handle.read().splitlines()
    index = 0
    while index < len(lines):
        line = lines[index].strip()
        index += 1
        match = re.match(r"set\s+(\w+)\s+(.*)$", line)
        if not match:
            continue
        name, value = match.groups()
        if value.startswith("{"):
            while value.count("{") > value.count("}") and index < len(lines):
                value += " " + lines[index].strip()
                index += 1
            values[name] = value[1:-1].split()
        elif value.startswith("["):
            continue
        else:
            values[name] = substitute(value.strip('"'))
    return values


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
            body = match.group(2)
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"CLASS\s+([^;]+);", body)
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)), kind.group(1).split() if kind else [])
    if not sizes:
        raise CheckError(f"no cell sizes in {paths}")
    return sizes


def sections(text, name):
    match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END\s+{name}", text, re.S | re.M)
    if not match:
        return []
    return [item.strip() for item in match.group(1).split(";") if item.strip()]


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    design = {}
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not units or not die:
        raise CheckError(f"{path} has no UNITS or DIEAREA")
    scale = float(units.group(1))
    design["die"] = [int(value) / scale for value in die.groups()]

    rows = re.findall(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text, re.M)
    if not rows:
        raise CheckError(f"{path} has no rows")
    design["rows"] = [(int(x) / scale, int(y) / scale, int(count) * int(step) / scale) for _, x, y, count, _, step, _ in rows]

    components = {}
    for item in sections(text, "COMPONENTS"):
        match = re.match(r"-\s+(\S+)\s+(\S+)(.*)", item, re.S)
        if not match:
            raise CheckError(f"unreadable component: {item[:80]}")
        name, master, rest = match.groups()
        place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", rest)
        components[name] = {
            "master": master,
            "placed": place is not None,
            "x": int(place.group(2)) / scale if place else None,
            "y": int(place.group(3)) / scale if place else None,
            "orient": place.group(4) if place else None,
        }
    design["components"] = components

    pins = {}
    for item in sections(text, "PINS"):
        match = re.match(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)(.*)", item, re.S)
        if not match:
            raise CheckError(f"unreadable pin: {item[:80]}")
        name, net, rest = match.groups()
        ports = []
        for port in re.split(r"\+\s+PORT", rest) if "+ PORT" in rest else [rest]:
            place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", port)
            for layer, x1, y1, x2, y2 in re.findall(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", port):
                if place:
                    px, py = int(place.group(1)), int(place.group(2))
                    ports.append((layer, (px + int(x1)) / scale, (py + int(y1)) / scale, (px + int(x2)) / scale, (py + int(y2)) / scale))
        pins[name] = {"net": net, "shapes": ports, "supply": "USE POWER" in rest or "USE GROUND" in rest}
    design["pins"] = pins

    blockages = []
    for item in sections(text, "BLOCKAGES"):
        if not item.startswith("- PLACEMENT"):
            continue
        box = re.search(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", item)
        if box:
            blockages.append(([int(value) / scale for value in box.groups()], "SOFT" in item))
    design["blockages"] = blockages

    nets = {}
    for item in sections(text, "NETS"):
        match = re.match(r"-\s+(\S+)(.*)", item, re.S)
        if match:
            nets[match.group(1)] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", match.group(2))
    design["nets"] = nets
    return design


def box_of(component, sizes):
    width, height, _ = sizes[component["master"]]
    if component["orient"] in ("W", "E", "FW", "FE"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def check(design, settings, sizes, scan_chains, legal, failures):
    def fail(text):
        failures.append(text)

    die_x1, die_y1, die_x2, die_y2 = design["die"]
    core_x1 = min(row[0] for row in design["rows"])
    core_y1 = min(row[1] for row in design["rows"])
    core_x2 = max(row[0] + row[2] for row in design["rows"])
    core_y2 = max(row[1] for row in design["rows"]) + float(settings["row_height"])
    core_width = core_x2 - core_x1
    core_height = core_y2 - core_y1

    # outline
    aspect = core_width / core_height
    target_aspect = float(settings["aspect"])
    if abs(aspect - target_aspect) > ASPECT_TOLERANCE:
        fail(f"aspect {aspect:.3f}, target {target_aspect}")

    sram = settings["sram_master"]
    tap = settings["tap_master"]
    cell_area = 0.0
    macro_area = 0.0
    macros = {}
    for name, component in design["components"].items():
        if component["master"] not in sizes:
            raise CheckError(f"no LEF size for {component['master']}")
        if not component["placed"]:
            fail(f"{name} is not placed")
            continue
        width, height, kind = sizes[component["master"]]
        if component["master"] == sram:
            macro_area += width * height
            macros[name.split(".")[0].split("/")[0].lstrip("\\")] = component
        elif component["master"] != tap and "SPACER" not in kind:
            cell_area += width * height
    utilization = (cell_area + macro_area) / (core_width * core_height)
    target_utilization = float(settings["utilization"])
    print(f"core {core_width:.2f} x {core_height:.2f} um, aspect {aspect:.3f}, utilization {utilization:.3f} counting macros")
    if abs(utilization - target_utilization) > UTILIZATION_TOLERANCE:
        fail(f"utilization {utilization:.3f} counting macros, target {target_utilization}")

    # macro rows
    south = settings["south_row"]
    north = settings["north_row"]
    if sorted(macros) != sorted(south + north):
        fail(f"srams {sorted(macros)} are not the rows {south + north}")
        return
    gap = float(settings["macro_gap"])
    edge_gap = float(settings["macro_edge_gap"])
    facing = dict(zip(settings["macro_facing"][0::2], settings["macro_facing"][1::2]))
    for row in (south, north):
        for index, name in enumerate(row):
            component = macros[name]
            actual = DEF_ORIENTATIONS.get(component["orient"], component["orient"])
            port = facing.get(name)
            if port not in ("read", "write"):
                fail(f"{name} has no binding port (read or write) in macro_facing")
                continue
            # in R0 the read port is on the top edge and the write port on the bottom edge
            orientation = "R0" if (row is south) == (port == "read") else "MX"
            if actual not in ("R0", "MX"):
                fail(f"{name} has orientation {actual}; only R0 and MX keep the met4 pins on the top and bottom edges")
            elif actual != orientation:
                fail(f"{name} has orientation {actual}, {orientation} turns its {port} port to the middle band")
            x1, y1, x2, y2 = box_of(component, sizes)
            distance = y1 - core_y1 if row is south else core_y2 - y2
            if abs(distance - edge_gap) > EDGE_GAP_TOLERANCE:
                fail(f"{name} is {distance:.1f} um from its core edge, target {edge_gap}")
            if index:
                previous = box_of(macros[row[index - 1]], sizes)
                if abs(x1 - previous[2] - gap) > MACRO_GAP_TOLERANCE:
                    fail(f"{name} is {x1 - previous[2]:.1f} um from {row[index - 1]}, target {gap}")
                if x1 <= previous[0]:
                    fail(f"{name} is not east of {row[index - 1]}")

    # keep-outs
    halo = float(settings["macro_halo"])
    halo_boxes = []
    for name, component in macros.items():
        x1, y1, x2, y2 = box_of(component, sizes)
        halo_box = (x1 - halo, y1 - halo, x2 + halo, y2 + halo)
        halo_boxes.append((name, halo_box))
        covered = any(not soft and box[0] <= halo_box[0] + 0.01 and box[1] <= halo_box[1] + 0.01
                      and box[2] >= halo_box[2] - 0.01 and box[3] >= halo_box[3] - 0.01
                      for box, soft in design["blockages"])
        if not covered:
            fail(f"{name} has no {halo} um placement blockage around it")
    for macro, box in halo_boxes:
        for x, y, width in design["rows"]:
            if x < box[2] and box[0] < x + width and y < box[3] and box[1] < y + float(settings["row_height"]):
                fail(f"a row at ({x:.2f}, {y:.2f}) enters the halo of {macro}")
                break
    inside = {}
    for name, component in design["components"].items():
        if not legal or component["master"] == sram or not component["placed"]:
            continue
        width, height, _ = sizes[component["master"]]
        x = component["x"] + width / 2
        y = component["y"] + height / 2
        for macro, box in halo_boxes:
            if box[0] < x < box[2] and box[1] < y < box[3]:
                inside.setdefault(macro, []).append(name)
    for macro, names in sorted(inside.items()):
        fail(f"{len(names)} cells inside the halo of {macro}, such as {names[0]}")

    # pins
    for name, pin in design["pins"].items():
        if not pin["shapes"]:
            fail(f"pin {name} is not placed")
            continue
        if pin["supply"]:
            for layer, x1, y1, x2, y2 in pin["shapes"]:
                if layer != "met5":
                    fail(f"supply pin {name} has a shape on {layer}")
                    break
            sides = {side for _, x1, y1, x2, y2 in pin["shapes"] for side, touches in
                     (("west", x1 <= die_x1 + 0.01), ("east", x2 >= die_x2 - 0.01)) if touches}
            if sides != {"west", "east"}:
                fail(f"supply pin {name} reaches the {sorted(sides)} edges, not west and east")
            continue
        layer, x1, y1, x2, y2 = pin["shapes"][0]
        if layer not in ALLOWED_LAYERS:
            fail(f"pin {name} is on {layer}")
        side = min((("west", x1 - die_x1), ("east", die_x2 - x2), ("south", y1 - die_y1), ("north", die_y2 - y2)), key=lambda item: item[1])[0]
        base = re.sub(r"\[\d+\]$", "", name)
        expected = next((want for pattern, want in PIN_SIDES if re.fullmatch(pattern, base)), None)
        if expected is None:
            fail(f"pin {name} has no side in the floorplan")
        elif side != expected:
            fail(f"pin {name} is on the {side} edge, target {expected}")
    west = {name: (pin["shapes"][0][2] + pin["shapes"][0][4]) / 2 for name, pin in design["pins"].items()
            if pin["shapes"] and not pin["supply"]}
    scan_top = max((y for name, y in west.items() if name.startswith("scan_")), default=None)
    sample_bottom = min((y for name, y in west.items() if name.startswith("smp_")), default=None)
    if scan_top is None or sample_bottom is None or scan_top >= sample_bottom:
        fail("scan pins are not south of the sample pins")
    east_macro = max(box_of(macros[name], sizes)[2] for name in north)
    for name, pin in design["pins"].items():
        if name.startswith("cmd_") and pin["shapes"] and pin["shapes"][0][1] < east_macro:
            fail(f"pin {name} is west of the north row, target the north-east corner")

    # routing layers
    layers = settings["signal_layers"].split("-")
    names = [f"met{number}" for number in range(1, 6)]
    if layers[0] != "met1" or layers[-1] != "met4":
        fail(f"signal layers {settings['signal_layers']}, target met1-met4")
    clock_layers = settings["clock_layers"].split("-")
    if names.index(clock_layers[-1]) > names.index("met4"):
        fail(f"clock layers {settings['clock_layers']} go above met4")

    # scan chains
    if scan_chains:
        check_chains(design, int(settings["scan_chains"]), failures)


BUFFER = re.compile(r"__(clk)?(buf|inv|dlygate|dlymetal)")


def check_chains(design, count, failures):
    nets = design["nets"]
    components = design["components"]
    scan_flops = {name for name, component in components.items() if re.search(r"__s(e)?df", component["master"])}
    by_pin = {}
    for net, connections in nets.items():
        for instance, pin in connections:
            by_pin[(instance, pin)] = net

    def links(net, chain):
        """Scan inputs and the scan output that a net reaches, through buffers and inverters that repair added."""
        found = []
        pending = [net]
        visited = set()
        while pending:
            current = pending.pop()
            if current in visited:
                continue
            visited.add(current)
            for instance, pin in nets.get(current, []):
                master = components.get(instance, {}).get("master", "")
                if instance == "PIN" and pin == f"scan_out[{chain}]":
                    found.append(("PIN", pin))
                elif pin == "SCD" and instance in scan_flops:
                    found.append((instance, pin))
                elif pin == "D" and "__dlxtn" in master:
                    found.append((instance, pin))
                elif pin == "A" and BUFFER.search(master):
                    output = by_pin.get((instance, "X")) or by_pin.get((instance, "Y"))
                    if output:
                        pending.append(output)
        return found

    lengths = []
    seen = set()
    for chain in range(count):
        net = by_pin.get(("PIN", f"scan_in[{chain}]"))
        length = 0
        reached = False
        while net is not None:
            following = links(net, chain)
            if following == [("PIN", f"scan_out[{chain}]")]:
                reached = True
                break
            following = [link for link in following if link[0] != "PIN"]
            if len(following) != 1:
                failures.append(f"scan chain {chain} breaks at net {net}")
                break
            instance, pin = following[0]
            if instance in seen:
                failures.append(f"scan chain {chain} meets {instance} twice")
                break
            seen.add(instance)
            if pin == "SCD":
                length += 1
            net = by_pin.get((instance, "Q"))
        if not reached:
            failures.append(f"scan chain {chain} does not reach scan_out[{chain}]")
        lengths.append(length)
    missing = scan_flops - seen
    if missing:
        failures.append(f"{len(missing)} scan flip-flops are on no chain, such as {sorted(missing)[0]}")
    if lengths and max(lengths) - min(lengths) > 1:
        failures.append(f"scan chains are unbalanced: {lengths}")
    print(f"scan chains: {lengths}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--scan-chains", action="store_true", help="the chains are stitched")
    parser.add_argument("--legal", action="store_true", help="the cells are legalized, so none may lie in a halo")
    arguments = parser.parse_args()
    failures = []
    try:
        settings = read_settings(arguments.settings)
        for key in ("utilization", "aspect", "row_height", "south_row", "north_row", "macro_facing", "macro_gap", "macro_edge_gap",
                    "macro_halo", "sram_master", "tap_master", "signal_layers", "clock_layers", "scan_chains",
                    "cell_lef", "sram_lef"):
            if key not in settings:
                raise CheckError(f"{arguments.settings} has no setting {key}")
        sizes = read_lef_sizes([settings["cell_lef"], settings["sram_lef"]])
        design = read_def(arguments.def_file)
        check(design, settings, sizes, arguments.scan_chains, arguments.legal, failures)
    except (OSError, CheckError, KeyError, ValueError, IndexError) as error:
        print(f"check_floorplan: cannot check: {error}")
        return 2
    for failure in failures:
        print(f"check_floorplan: {failure}")
    print(f"check_floorplan: {'FAIL' if failures else 'PASS'}, {len(failures)} misses")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
