import re
import sys

import pya

# run as: klayout -zz -r scripts/marked_image.py -rd gds=final.gds -rd def_file=final.def -rd image=I.png
GATE = pya.LayerInfo(1001, 0, "clock gates")
SPARE = pya.LayerInfo(1002, 0, "spare clusters")
GATE_MARK_UM = 14.0
SPARE_MARGIN_UM = 12.0
BACKGROUND = {(68, 20): 0xe8e8e8, (69, 20): 0xd8d8d8, (70, 20): 0xc8c8c8, (71, 20): 0xb8b8b8, (66, 20): 0xc9daf8}
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")


def placed_cells(path):
    """Name, master and location in database units of each placed component of the DEF."""
    cells = []
    units = None
    in_components = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                in_components = False
            elif in_components:
                match = COMPONENT.match(line)
                if match:
                    cells.append((match.group(1).replace("\\", ""), match.group(2), int(match.group(3)), int(match.group(4))))
    if units is None or not cells:
        raise RuntimeError(f"{path} has no units or no placed components")
    return units, cells


def main():
    units, cells = placed_cells(def_file)
    gates = [cell for cell in cells if "__sdlclkp_" in cell[1]]
    clusters = {}
    for name, master, x, y in cells:
        match = re.match(r"spare_(\d+)_", name)
        if match:
            clusters.setdefault(int(match.group(1)), []).append((x, y))
    if not gates or not clusters:
        raise RuntimeError(f"{def_file} holds {len(gates)} clock gates and {len(clusters)} spare clusters")

    view = pya.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    index = view.load_layout(gds, True)
    layout = view.cellview(index).layout()
    scale = 1.0 / units / layout.dbu
    top = layout.top_cell()
    gate_layer = layout.insert_layer(GATE)
    spare_layer = layout.insert_layer(SPARE)
    half = int(GATE_MARK_UM / 2 / layout.dbu)
    for name, master, x, y in gates:
        top.shapes(gate_layer).insert(pya.Box(int(x * scale) - half, int(y * scale) - half,
                                              int(x * scale) + half, int(y * scale) + half))
    margin = int(SPARE_MARGIN_UM / layout.dbu)
    for cluster, points in sorted(clusters.items()):
        xs = [int(x * scale) for x, _ in points]
        ys = [int(y * scale) for _, y in points]
        top.shapes(spare_layer).insert(pya.Box(min(xs) - margin, min(ys) - margin, max(xs) + margin, max(ys) + margin))

    view.add_missing_layers()
    iterator = view.begin_layers()
    while not iterator.at_end():
        properties = iterator.current().dup()
        key = (properties.source_layer, properties.source_datatype)
        colour = {(GATE.layer, GATE.datatype): 0xd00000, (SPARE.layer, SPARE.datatype): 0x0050ff}.get(key)
        if colour is not None:
            properties.fill_color = colour
            properties.frame_color = colour
            properties.dither_pattern = 0
            properties.width = 2
            properties.visible = True
        elif key in BACKGROUND:
            properties.fill_color = BACKGROUND[key]
            properties.frame_color = BACKGROUND[key]
            properties.dither_pattern = 0
            properties.visible = True
        else:
            properties.visible = False
        view.set_layer_properties(iterator, properties)
        iterator.next()
    view.max_hier()
    view.zoom_fit()
    view.save_image(image, 1600, 1150)
    print(f"marked image: {len(gates)} clock gates in red, {len(clusters)} spare clusters in blue, written to {image}")
    return 0


try:
    status = main()
except Exception as error:
    print(f"marked image: FAIL, {error}")
    status = 1
sys.exit(status)
