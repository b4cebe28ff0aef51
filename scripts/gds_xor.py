import sys

import pya

# run as: klayout -zz -r scripts/gds_xor.py -rd before=A.gds -rd after=B.gds -rd report=R.txt -rd image=I.png
MARGIN_UM = 15.0
MARKER = pya.LayerInfo(1000, 0, "xor")
# met1 to met4 drawing in greys, light to dark; poly and diffusion mark the cells
BACKGROUND = {(68, 20): 0xe4e4e4, (69, 20): 0xd0d0d0, (70, 20): 0xbcbcbc, (71, 20): 0xa8a8a8,
              (66, 20): 0x9fc5e8, (65, 20): 0xb6d7a8}
BASE_LAYERS = {(64, 20), (65, 20), (66, 20), (93, 44), (94, 20), (95, 20)}

# the -rd arguments
before_path, after_path, report_path, image_path = before, after, report, image


def read(path):
    layout = pya.Layout()
    layout.read(path)
    if len(layout.top_cells()) != 1:
        raise RuntimeError(f"{path} has {len(layout.top_cells())} top cells")
    return layout


def cell_content(cell):
    """Shapes by layer and instances of one cell, as text, so that two layouts compare."""
    layout = cell.layout()
    shapes = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        items = [shape.to_s() for shape in cell.shapes(index).each()]
        if items:
            shapes[(info.layer, info.datatype)] = items
    instances = [f"{layout.cell(instance.cell_index).name} {instance.cplx_trans} {instance.na} {instance.nb} "
                 f"{instance.a} {instance.b}" for instance in cell.each_inst()]
    return shapes, instances


def content_boxes(cell_before, cell_after):
    """Boxes of the shapes that are in one of two cells and not in the other."""
    boxes = []
    for index in cell_after.layout().layer_indexes():
        info = cell_after.layout().get_info(index)
        other = cell_before.layout().find_layer(info)
        shapes_b = {shape.to_s(): shape.bbox() for shape in cell_after.shapes(index).each()}
        shapes_a = {} if other is None else {shape.to_s(): shape.bbox() for shape in cell_before.shapes(other).each()}
        boxes.extend(shapes_a.get(key) or shapes_b.get(key) for key in shapes_a.keys() ^ shapes_b.keys())
    for index in cell_before.layout().layer_indexes():
        if cell_after.layout().find_layer(cell_before.layout().get_info(index)) is None:
            boxes.extend(shape.bbox() for shape in cell_before.shapes(index).each())
    return boxes


def changed_boxes(before, after):
    """Boxes, in database units, that hold every shape or instance that differs. A cell below
    the top that differs (the layout's own fill or via cells) counts where the top places it;
    a library cell that differs deeper down is an error, since it would change everywhere."""
    names = {cell.name for cell in before.each_cell()} | {cell.name for cell in after.each_cell()}
    top_before, top_after = before.top_cell(), after.top_cell()
    boxes = pya.Region()
    for name in sorted(names - {top_before.name, top_after.name}):
        a, b = before.cell_by_name(name), after.cell_by_name(name)
        if a is None or b is None:
            continue
        shapes_a, instances_a = cell_content(before.cell(a))
        shapes_b, instances_b = cell_content(after.cell(b))
        if {k: sorted(v) for k, v in shapes_a.items()} == {k: sorted(v) for k, v in shapes_b.items()} \
                and sorted(instances_a) == sorted(instances_b):
            continue
        parents = {after.cell(index).name for index in after.cell(b).each_parent_cell()}
        if instances_a != instances_b or parents != {top_after.name}:
            raise RuntimeError(f"cell {name} differs between the two layouts below the top")
        local = content_boxes(before.cell(a), after.cell(b))
        for instance in top_after.each_inst():
            if instance.cell_index == b:
                for box in local:
                    boxes.insert(box.transformed(instance.cplx_trans))
        for instance in top_before.each_inst():
            if instance.cell_index == a:
                for box in local:
                    boxes.insert(box.transformed(instance.cplx_trans))

    for box in content_boxes(top_before, top_after):
        boxes.insert(box)

    def instance_boxes(top):
        return {f"{top.layout().cell(instance.cell_index).name} {instance.cplx_trans} {instance.na} {instance.nb} "
                f"{instance.a} {instance.b}": instance.bbox() for instance in top.each_inst()}

    placed_a, placed_b = instance_boxes(top_before), instance_boxes(top_after)
    for key in placed_a.keys() ^ placed_b.keys():
        boxes.insert(placed_a.get(key) or placed_b.get(key))
    return boxes.merged()


def xor_layer(before, after, info, boxes):
    """XOR of one layer of the two layouts, flattened only inside the changed boxes."""
    regions = []
    for layout in (before, after):
        index = layout.find_layer(info)
        region = pya.Region()
        if index is not None:
            for box in boxes.each():
                region += pya.Region(layout.top_cell().begin_shapes_rec_touching(index, box.bbox())) & pya.Region(box)
        regions.append(region.merged())
    return (regions[0] ^ regions[1]).merged()


def main():
    before = read(before_path)
    after = read(after_path)
    if abs(before.dbu - after.dbu) > 1e-12:
        raise RuntimeError("the two layouts have different database units")
    infos = {}
    for layout in (before, after):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            infos[(info.layer, info.datatype)] = pya.LayerInfo(info.layer, info.datatype)

    boxes = changed_boxes(before, after)
    lines = ["layer datatype changed_um2 shapes bounding_box_um"]
    changes = pya.Region()
    base_changes = pya.Region()
    total = 0.0
    for key in sorted(infos):
        region = xor_layer(before, after, infos[key], boxes)
        area = region.area() * after.dbu * after.dbu
        if region.is_empty():
            lines.append(f"{key[0]} {key[1]} 0.00 0 -")
            continue
        box = region.bbox().to_dtype(after.dbu)
        lines.append(f"{key[0]} {key[1]} {area:.2f} {region.count()} "
                     f"({box.left:.2f} {box.bottom:.2f}) ({box.right:.2f} {box.top:.2f})")
        changes += region
        if key in BASE_LAYERS:
            base_changes += region
        total += area

    if changes.is_empty():
        lines.append("total 0.00 um2, no change")
        with open(report_path, "w") as handle:
            handle.write("\n".join(lines) + "\n")
        print("gds xor: the two layouts are the same")
        return 0
    box = changes.bbox().to_dtype(after.dbu)
    lines.append(f"total {total:.2f} um2 on {sum(1 for line in lines[1:] if ' 0.00 0 -' not in line)} layers, "
                 f"changes within ({box.left:.2f} {box.bottom:.2f}) ({box.right:.2f} {box.top:.2f}), "
                 f"{box.width():.2f} x {box.height():.2f} um")
    with open(report_path, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    # the region of the changes, with the xor drawn in red over the new layout's metal in grey,
    # and the cells that changed, where the base layers differ, in a second picture
    view = pya.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    index = view.load_layout(after_path, True)
    layout = view.cellview(index).layout()
    marker = layout.insert_layer(MARKER)
    layout.top_cell().shapes(marker).insert(changes.merged())
    view.add_missing_layers()
    iterator = view.begin_layers()
    while not iterator.at_end():
        properties = iterator.current().dup()
        key = (properties.source_layer, properties.source_datatype)
        if key == (MARKER.layer, MARKER.datatype):
            properties.fill_color = 0xff0000
            properties.frame_color = 0xff0000
            properties.dither_pattern = 0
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
    view.zoom_box(box.enlarged(MARGIN_UM, MARGIN_UM))
    view.save_image(image_path, 1200, 900)
    if not base_changes.is_empty():
        cells = base_changes.bbox().to_dtype(after.dbu)
        view.zoom_box(cells.enlarged(3.0, 3.0))
        view.save_image(image_path.replace(".png", "_cells.png"), 1200, 900)
    print(f"gds xor: {total:.2f} um2 changed, report in {report_path}, picture in {image_path}")
    return 0


try:
    status = main()
except Exception as error:
    print(f"gds xor: FAIL, {error}")
    status = 1
sys.exit(status)
