import sys

import pya


def merge(def_file, lef_files, gds_files, layer_map, output):
    cell_views = []
    for path in gds_files:
        view = pya.Layout()
        view.read(path)
        cell_views.append(view)

    options = pya.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = lef_files
    config.map_file = layer_map
    config.read_lef_with_def = False
    config.paths_relative_to_cwd = True
    # every master, the sram too, is drawn from the gds files, never from its lef
    config.macro_resolution_mode = 2
    config.macro_layouts = cell_views
    config.produce_fills = True
    layout = pya.Layout()
    layout.read(def_file, options)

    top = layout.top_cell()
    used = {layout.cell(index).name for index in top.called_cells()}
    empty = sorted(name for name in used if layout.cell(name).is_empty() and layout.cell(name).child_instances() == 0)
    if empty:
        print(f"gds merge: {len(empty)} cells have no layout, such as {', '.join(empty[:5])}")
        return 1

    layout.write(output)
    print(f"gds merge: {top.name}, {len(used)} cells, written to {output}")
    return 0


sys.exit(merge(def_file, lefs.split(), gds.split(), layer_map, output))
