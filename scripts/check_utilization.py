#!/usr/bin/env python3
"""Hold a layout to the planned utilization and outline, counting standard cells and macros over the core area."""

import argparse
import re
import sys

from check_floorplan import CheckError, read_def, read_lef_sizes, read_settings

# welltaps, fill and decap cells are left out, as in the sizing of the outline
PHYSICAL = re.compile(r"__(tapvpwrvgnd|fill|decap|fakediode)_")


def core_box(design, row_height):
    rows = design["rows"]
    x1 = min(row[0] for row in rows)
    y1 = min(row[1] for row in rows)
    x2 = max(row[0] + row[2] for row in rows)
    y2 = max(row[1] for row in rows) + row_height
    return x2 - x1, y2 - y1


def cell_areas(design, sizes, sram):
    cells = 0.0
    macros = 0.0
    for component in design["components"].values():
        master = component["master"]
        if master not in sizes:
            raise CheckError(f"no LEF size for {master}")
        width, height, kind = sizes[master]
        if master == sram:
            macros += width * height
        elif "SPACER" not in kind and "WELLTAP" not in kind and not PHYSICAL.search(master):
            cells += width * height
    return cells, macros


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--tolerance", type=float, default=0.02)
    arguments = parser.parse_args()
    try:
        settings = read_settings(arguments.settings)
        sizes = read_lef_sizes([settings["cell_lef"], settings["sram_lef"]])
        design = read_def(arguments.def_file)
        width, height = core_box(design, float(settings["row_height"]))
        cells, macros = cell_areas(design, sizes, settings["sram_master"])
        target = float(settings["utilization"])
        target_aspect = float(settings["aspect"])
    except (OSError, CheckError, KeyError, ValueError) as error:
        print(f"check_utilization: FAIL, cannot check: {error}")
        return 2
    if not macros or not cells:
        print(f"check_utilization: FAIL, cannot check: {arguments.def_file} has no cells or no macros")
        return 2

    utilization = (cells + macros) / (width * height)
    aspect = width / height
    print(f"core {width:.2f} x {height:.2f} um, cells {cells:.0f} um2, macros {macros:.0f} um2")
    rows = []
    if abs(utilization - target) > arguments.tolerance:
        rows.append(f"utilization  {utilization:.3f} against {target} +- {arguments.tolerance}, cells and macros over the core")
    if abs(aspect - target_aspect) > arguments.tolerance:
        rows.append(f"core_aspect  {aspect:.3f} against {target_aspect} +- {arguments.tolerance}")
    for row in rows:
        print(f"pending row: {row}")
    verdict = "FAIL" if rows else "PASS"
    print(f"check_utilization: {verdict}, utilization {utilization:.3f} (target {target} +- {arguments.tolerance}), "
          f"aspect {aspect:.3f} (target {target_aspect}), {arguments.def_file}")
    return 1 if rows else 0


if __name__ == "__main__":
    sys.exit(main())
