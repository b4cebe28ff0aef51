#!/usr/bin/env python3
"""XOR two GDS files of the block layer by layer, and hold the differences to what an ECO may change."""

import argparse
import concurrent.futures
import csv
import multiprocessing
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

PICTURE_SHAPES = 20000
MARKER_UM = 6.0
SHARED = None
STORE = None
COLOURS = ["#e000e0", "#00a000", "#ff8000", "#00b0b0", "#8000ff", "#a05000", "#ff0070", "#5080a0", "#a0a000"]


class XorError(Exception):
    pass


def layer_names(properties_file, map_file):
    names = {}
    try:
        tree = ElementTree.parse(properties_file)
    except (OSError, ElementTree.ParseError) as error:
        raise XorError(f"cannot read the layer names in {properties_file}: {error}")
    for node in tree.iter("properties"):
        source = re.match(r"(\d+)/(\d+)", node.findtext("source", ""))
        name = node.findtext("name", "").split(" - ")[0].strip()
        if source and name:
            names.setdefault((int(source.group(1)), int(source.group(2))), name)
    if not names:
        raise XorError(f"{properties_file} names no layers")

    # the kit names no metal fill, so its datatype comes from the flow's own map
    try:
        with open(map_file) as handle:
            for line in handle:
                fields = line.split()
                if len(fields) == 4 and fields[1] == "FILL":
                    names.setdefault((int(fields[2]), int(fields[3])), f"{fields[0]}.fill")
    except (OSError, ValueError) as error:
        raise XorError(f"cannot read the fill layers in {map_file}: {error}")
    return names


def read_regions(path):
    regions = []
    try:
        with open(path) as handle:
            lines = list(handle)
    except OSError as error:
        raise XorError(f"cannot read the allowed regions: {error}")
    for number, line in enumerate(lines, 1):
        fields = line.split()
        if not fields or fields[0].startswith("#") or fields[0] == "net":
            continue
        try:
            if len(fields) != 5:
                raise ValueError
            x1, y1, x2, y2 = (float(value) for value in fields[1:])
            if x1 >= x2 or y1 >= y2:
                raise ValueError
        except ValueError:
            raise XorError(f"{path} line {number} is no rectangle: {line.strip()}")
        regions.append((fields[0], db.DBox(x1, y1, x2, y2)))
    return regions


def read_layout(path):
    if not os.path.isfile(path):
        raise XorError(f"{path} is missing")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise XorError(f"cannot read {path}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        raise XorError(f"{path} has {len(tops)} top cells, one expected")
    if tops[0].bbox().empty():
        raise XorError(f"{path} holds no shapes")
    return layout


def classify(name, arguments):
    if name is None:
        return "unnamed"
    layer, _, purpose = name.partition(".")
    if layer in arguments.routing_layers and purpose in arguments.routing_purposes:
        return "routing"
    if layer in arguments.base_layers:
        return "base"
    return "other"


def compare_layer(key):
    global STORE
    start, eco, allowed = SHARED
    if STORE is None:
        STORE = db.DeepShapeStore()
        STORE.threads = 1
    started = time.time()
    start_top = start.top_cell()
    eco_top = eco.top_cell()
    start_index = start.layer(*key)
    eco_index = eco.layer(*key)
    start_polygons = db.Region(start_top.begin_shapes_rec(start_index), STORE)
    eco_polygons = db.Region(eco_top.begin_shapes_rec(eco_index), STORE)
    xor = (start_polygons ^ eco_polygons).merged()

    # texts compare by string and place, as small boxes that carry the string
    start_texts = db.Texts(start_top.begin_shapes_rec(start_index), STORE)
    eco_texts = db.Texts(eco_top.begin_shapes_rec(eco_index), STORE)
    text_xor = db.Region()
    if not (start_texts.is_empty() and eco_texts.is_empty()):
        start_marks = start_texts.polygons(1, "text")
        eco_marks = eco_texts.polygons(1, "text")
        same = db.PropertyConstraint.SamePropertiesConstraint
        text_xor = start_marks.not_(eco_marks, same) + eco_marks.not_(start_marks, same)

    outside = xor.not_(allowed)
    texts_outside = text_xor.not_(allowed)
    return {
        "key": key,
        "start_polygons": start_polygons.count(),
        "eco_polygons": eco_polygons.count(),
        "start_texts": start_texts.count(),
        "eco_texts": eco_texts.count(),
        "xor_polygons": xor.count(),
        "xor_area": xor.area(),
        "texts_differing": text_xor.count(),
        "outside_polygons": outside.count(),
        "outside_area": outside.area(),
        "outside_texts": texts_outside.count(),
        "differences": picture_shapes(xor + text_xor, PICTURE_SHAPES),
        "outside": picture_shapes(outside + texts_outside, PICTURE_SHAPES),
        "seconds": time.time() - started,
    }


def compare_all(start, eco, keys, allowed, threads):
    global SHARED
    SHARED = (start, eco, allowed)

    # one layer at a time to each worker, the largest first. The workers are forked, so that
    # they share both layouts as read.
    def size(key):
        return sum(cell.shapes(layout.layer(*key)).size() for layout in (start, eco) for cell in layout.each_cell())
    order = sorted(keys, key=size, reverse=True)
    context = multiprocessing.get_context("fork")
    with concurrent.futures.ProcessPoolExecutor(threads, mp_context=context) as pool:
        results = {result["key"]: result for result in pool.map(compare_layer, order)}
    return [results[key] for key in keys]


def judge(row):
    differs = row["xor_polygons"] or row["texts_differing"]
    if row["class"] == "unnamed":
        return "FAIL", "has no sky130 name"
    if row["class"] == "routing":
        if row["outside_polygons"] or row["outside_texts"]:
            return "FAIL", "differs outside the allowed regions"
        return "pass", "inside the allowed regions" if differs else ""
    if differs:
        return "FAIL", "base layer differs" if row["class"] == "base" else "may not change"
    return "pass", ""


def first_place(shapes, dbu):
    if not shapes:
        return "-"
    box = db.Polygon.from_s(shapes[0]).bbox()
    return f"({box.center().x * dbu:.3f}, {box.center().y * dbu:.3f})"


def picture_shapes(region, limit):
    shapes = []
    for polygon in region.each():
        if len(shapes) == limit:
            break
        shapes.append(str(db.Polygon(polygon)))
    return shapes


def draw(path, die, regions, layers, outside, dbu, zoom, width, height, markers):
    import klayout.lay as lay

    layout = db.Layout()
    layout.dbu = dbu
    top = layout.create_cell("xor")
    styles = []
    legend = []

    die_layer = layout.layer(1000, 0)
    top.shapes(die_layer).insert(die)
    styles.append((die_layer, "#000000", 1, 2))
    region_layer = layout.layer(1001, 0)
    for _, box in regions:
        top.shapes(region_layer).insert(db.Box(box.to_itype(dbu)))
    styles.append((region_layer, "#0050ff", 1, 2))
    legend.append((region_layer, "allowed regions"))

    for number, (name, shapes, colour) in enumerate(layers):
        index = layout.layer(2000 + number, 0)
        for shape in shapes:
            top.shapes(index).insert(shape)
            if markers:
                top.shapes(index).insert(shape.bbox().enlarged(int(MARKER_UM / dbu)))
        styles.append((index, colour, 1 if markers else 0, 2))
        legend.append((index, name))
    if outside:
        outside_layer = layout.layer(1002, 0)
        for shape in outside:
            top.shapes(outside_layer).insert(shape.bbox().enlarged(int(2 * MARKER_UM / dbu)))
        styles.append((outside_layer, "#ff0000", 1, 3))
        legend.append((outside_layer, "outside the regions"))

    # the legend goes in a strip above the zoomed area, 20 pixels to a line
    step = 20 * max(zoom.width() / width, zoom.height() / height)
    zoom = db.DBox(zoom.left, zoom.bottom, zoom.right, zoom.top + step * (len(legend) + 1))
    step = 20 * max(zoom.width() / width, zoom.height() / height)
    for number, (index, text) in enumerate(legend):
        place = db.DTrans(zoom.left + step, zoom.top - step * (number + 1))
        top.shapes(index).insert(db.DText(text, place).to_itype(dbu))

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-font", "0")
    view.show_layout(layout, False)
    view.add_missing_layers()
    style_of = {layout.get_info(index).layer: (colour, dither, line) for index, colour, dither, line in styles}
    iterator = view.begin_layers()
    while not iterator.at_end():
        properties = iterator.current().dup()
        colour, dither, line = style_of[properties.source_layer]
        properties.fill_color = int(colour[1:], 16)
        properties.frame_color = int(colour[1:], 16)
        properties.dither_pattern = dither
        properties.width = line
        properties.visible = True
        view.set_layer_properties(iterator, properties)
        iterator.next()
    view.max_hier()
    view.zoom_box(zoom)
    view.save_image(path, width, height)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True, help="GDS of the layout the ECO starts from")
    parser.add_argument("--eco", required=True, help="GDS of the ECO layout")
    parser.add_argument("--regions", required=True, help="allowed rectangles in um: net xmin ymin xmax ymax")
    parser.add_argument("--layer-names", required=True, help="the kit's KLayout layer properties (.lyp)")
    parser.add_argument("--layer-map", required=True, help="the flow's DEF to GDS layer map")
    parser.add_argument("--base-layers", nargs="+", required=True)
    parser.add_argument("--routing-layers", nargs="+", required=True)
    parser.add_argument("--routing-purposes", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--picture-margin", type=float, default=20.0, help="um around the regions in the picture")
    arguments = parser.parse_args()

    started = time.time()
    try:
        names = layer_names(arguments.layer_names, arguments.layer_map)
        regions = read_regions(arguments.regions)
        start = read_layout(arguments.start)
        eco = read_layout(arguments.eco)
    except XorError as error:
        print(f"gds xor: FAIL, cannot compare: {error}")
        return 2
    read_seconds = time.time() - started

    problems = []
    if start.dbu != eco.dbu:
        print(f"gds xor: FAIL, cannot compare: database units of {start.dbu} and {eco.dbu} um")
        return 2
    dbu = start.dbu
    if start.top_cell().name != eco.top_cell().name:
        problems.append(f"top cell {eco.top_cell().name} in place of {start.top_cell().name}")

    # every layer and datatype of either file
    keys = sorted({(info.layer, info.datatype) for layout in (start, eco) for info in
                   (layout.get_info(index) for index in layout.layer_indexes())})
    allowed = db.Region()
    for _, box in regions:
        allowed.insert(box.to_itype(dbu))
    allowed.merge()
    try:
        results = compare_all(start, eco, keys, allowed, arguments.threads)
    except Exception as error:
        print(f"gds xor: FAIL, the comparison stopped: {error}")
        return 2

    rows = []
    for key, result in zip(keys, results):
        name = names.get(key)
        row = {"layer": f"{key[0]}/{key[1]}", "name": name or "?", "class": classify(name, arguments)}
        row.update(result)
        row["verdict"], row["reason"] = judge(row)
        rows.append(row)
    xor_seconds = time.time() - started - read_seconds

    # table of every layer
    os.makedirs(arguments.out, exist_ok=True)
    columns = ["layer", "name", "class", "start_polygons", "eco_polygons", "start_texts", "eco_texts", "xor_polygons",
               "xor_area_um2", "texts_differing", "outside_polygons", "outside_area_um2", "outside_texts", "seconds",
               "verdict"]
    with open(os.path.join(arguments.out, "xor.tsv"), "w", newline="") as handle:
        writer = csv.writer(handle, delimiter="\t", lineterminator="\n")
        writer.writerow(columns)
        for row in rows:
            writer.writerow([row["layer"], row["name"], row["class"], row["start_polygons"], row["eco_polygons"],
                             row["start_texts"], row["eco_texts"], row["xor_polygons"],
                             f"{row['xor_area'] * dbu * dbu:.4f}", row["texts_differing"], row["outside_polygons"],
                             f"{row['outside_area'] * dbu * dbu:.4f}", row["outside_texts"], f"{row['seconds']:.1f}",
                             row["verdict"]])

    # pictures of the layers that differ
    changed = [row for row in rows if row["xor_polygons"] or row["texts_differing"]]
    die = start.top_cell().bbox()
    layers = []
    outside = []
    for number, row in enumerate(changed):
        colour = "#ff0000" if row["class"] != "routing" else COLOURS[number % len(COLOURS)]
        shapes = [db.Polygon.from_s(text) for text in row["differences"]]
        layers.append((f"{row['name']} {row['layer']}", shapes, colour))
        outside += [db.Polygon.from_s(text) for text in row["outside"]]
    if regions:
        zoom = db.DBox()
        for _, box in regions:
            zoom += box
    elif changed:
        zoom = db.DBox()
        for _, shapes, _ in layers:
            for shape in shapes:
                zoom += shape.bbox().to_dtype(dbu)
    else:
        zoom = die.to_dtype(dbu)
    zoom = zoom.enlarged(arguments.picture_margin, arguments.picture_margin)
    region_picture = os.path.join(arguments.out, "xor_regions.png")
    die_picture = os.path.join(arguments.out, "xor_die.png")
    try:
        draw(region_picture, die, regions, layers, outside, dbu, zoom, 1400, 1000, False)
        draw(die_picture, die, regions, layers, outside, dbu, die.to_dtype(dbu).enlarged(20, 20), 900, 650, True)
    except Exception as error:
        problems.append(f"no picture: {error}")

    # excerpt and verdict
    lines = [
        f"start  {arguments.start}",
        f"eco    {arguments.eco}",
        f"top cell {start.top_cell().name}, die {die.width() * dbu:.2f} x {die.height() * dbu:.2f} um, "
        f"{len(regions)} allowed regions from {arguments.regions}",
        f"{len(rows)} layers, read in {read_seconds:.0f} s and compared in {xor_seconds:.0f} s "
        f"by {arguments.threads} workers",
        "",
        f"{'layer':<8} {'name':<18} {'class':<8} {'polygons':>10} {'area um2':>12} {'texts':>6} "
        f"{'outside':>8} {'outside um2':>12} {'texts out':>9}  verdict",
    ]
    for row in rows:
        if row["xor_polygons"] or row["texts_differing"] or row["verdict"] != "pass":
            lines.append(f"{row['layer']:<8} {row['name']:<18} {row['class']:<8} {row['xor_polygons']:>10} "
                         f"{row['xor_area'] * dbu * dbu:>12.4f} {row['texts_differing']:>6} "
                         f"{row['outside_polygons']:>8} {row['outside_area'] * dbu * dbu:>12.4f} "
                         f"{row['outside_texts']:>9}  "
                         f"{row['verdict']}{', ' + row['reason'] if row['reason'] else ''}")
    same = sum(1 for row in rows if not (row["xor_polygons"] or row["texts_differing"]))
    lines.append(f"{same} of {len(rows)} layers are the same in both files")
    lines.append("")
    for row in rows:
        if row["verdict"] != "pass":
            label = f"layer {row['layer']}" if row["class"] == "unnamed" else f"{row['name']} ({row['layer']})"
            if row["class"] == "routing":
                counts = (f"{row['outside_polygons']} of {row['xor_polygons']} polygons and "
                          f"{row['outside_texts']} of {row['texts_differing']} texts")
                where = first_place(row["outside"], dbu)
            else:
                counts = f"{row['xor_polygons']} polygons and {row['texts_differing']} texts"
                where = first_place(row["differences"], dbu)
            problems.append(f"{label} {row['reason']}: {counts}, the first at {where} um")
    for problem in problems:
        lines.append(f"gds xor: FAIL, {problem}")
    if not problems:
        routing = sum(1 for row in changed if row["class"] == "routing")
        lines.append(f"gds xor: PASS, {routing} routing layers differ, all inside the allowed regions, "
                     f"and no other layer differs")
    lines.append(f"pictures: {region_picture}, {die_picture}")
    with open(os.path.join(arguments.out, "xor.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
