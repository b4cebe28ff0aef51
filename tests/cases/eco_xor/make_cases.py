#!/usr/bin/env python3
"""Write the small layouts on which the ECO comparison must pass or fail into the folder given."""

import json
import os
import sys

import klayout.db as db

DIE = (0, 0, 200000, 150000)
REGION = (40.0, 40.0, 80.0, 80.0)
INVERTERS = 20


def box(layout, cell, layer, x1, y1, x2, y2):
    cell.shapes(layout.layer(*layer)).insert(db.Box(x1, y1, x2, y2))


def layout_of(case):
    layout = db.Layout()
    layout.dbu = 0.001
    leaf = layout.create_cell("sky130_fd_sc_hd__inv_2")
    box(layout, leaf, (64, 20), -190, 1305, 2030, 2910)
    box(layout, leaf, (65, 20), 135, 235, 1705, 1005)
    box(layout, leaf, (93, 44), 0, 1420, 1840, 2720)
    box(layout, leaf, (94, 20), 0, 0, 1840, 1015)
    box(layout, leaf, (67, 20), 85, 255, 505, 2465)
    box(layout, leaf, (66, 44), 175, 295, 345, 465)
    box(layout, leaf, (67, 44), 145, 2635, 315, 2805)
    leaf.shapes(layout.layer(67, 5)).insert(db.Text("A", db.Trans(300, 1200)))
    shift = 50 if case == "poly" else 0
    box(layout, leaf, (66, 20), 490 + shift, 105, 640 + shift, 2445)

    fill = layout.create_cell("fill_met2")
    for index in range(10):
        box(layout, fill, (69, 28), index * 4000, 0, index * 4000 + 2000, 2000)

    top = layout.create_cell("ceq")
    box(layout, top, (235, 4), *DIE)
    for index in range(INVERTERS):
        top.insert(db.CellInstArray(leaf.cell_index(), db.Trans(10000 + index * 9200, 20000)))
    top.insert(db.CellInstArray(fill.cell_index(), db.Trans(5000, 120000)))
    top.insert(db.CellInstArray(fill.cell_index(), db.Trans(45000, 60000)))

    # routing: one wire inside the allowed region, the others outside it
    box(layout, top, (68, 20), 10000, 30000, 190000, 30140)
    box(layout, top, (69, 20), 60000, 45000, 60140, 75000)
    box(layout, top, (69, 20), 150000, 30000, 150140, 140000)
    box(layout, top, (68, 44), 150005, 30005, 150135, 30135)
    box(layout, top, (72, 20), 0, 100000, 200000, 101600)
    top.shapes(layout.layer(69, 5)).insert(db.Text("clk_core", db.Trans(150070, 140000)))

    if case == "inside":
        box(layout, top, (69, 20), 62000, 50000, 62140, 70000)
        box(layout, top, (68, 44), 62005, 50005, 62135, 50135)
        box(layout, top, (69, 28), 70000, 70000, 72000, 72000)
    elif case == "outside":
        box(layout, top, (69, 20), 62000, 50000, 62140, 70000)
        box(layout, top, (69, 20), 120000, 110000, 120140, 130000)
        top.shapes(layout.layer(69, 5)).clear()
        top.shapes(layout.layer(69, 5)).insert(db.Text("clk_core", db.Trans(150070, 139000)))
    elif case == "unnamed":
        box(layout, top, (250, 0), 100000, 100000, 101000, 101000)
        box(layout, top, (72, 20), 0, 110000, 200000, 111600)
    return layout


NETS = {
    "start": {
        "spare_0_low": "( spare_0_tie LO ) ( spare_0_inv_2_0 A ) ( spare_0_inv_2_1 A ) ( spare_0_buf_2_0 A )",
        "_14370_": "( _37298_ X ) ( u_command.conv_thr\\[2\\]$_DFFE_PP0P_ D )",
    },
    "eco": {
        "spare_0_low": "( spare_0_tie LO ) ( spare_0_inv_2_1 A ) ( spare_0_buf_2_0 A )",
        "_14370_": "( _37298_ X ) ( spare_0_inv_2_0 A )",
        "eco_conv_thr_2": "( spare_0_inv_2_0 Y ) ( u_command.conv_thr\\[2\\]$_DFFE_PP0P_ D )",
    },
}
ROUTES = {
    "spare_0_low": "+ ROUTED met1 ( 41000 41500 ) ( 52000 * ) NEW met2 ( 52000 41500 ) ( * 44000 )",
    "_14370_": "+ ROUTED met1 ( 30000 41500 ) ( 41000 * )",
    "eco_conv_thr_2": "+ ROUTED met2 ( 43000 44000 ) ( * 60000 ) NEW met1 ( 43000 60000 ) ( 60000 * )",
}


def components(case):
    cells = [
        ("spare_0_tie", "conb_1", 40000, 40800, "N"),
        ("spare_0_inv_2_0", "inv_2", 41840, 40800, "N"),
        ("spare_0_inv_2_1", "inv_2", 43680, 40800, "N"),
        ("spare_0_buf_2_0", "buf_2", 45520, 40800, "N"),
        ("_37298_", "buf_2", 28000, 40800, "FS"),
        ("u_command.conv_thr\\[2\\]$_DFFE_PP0P_", "sdfrtp_1", 60000, 57120, "N"),
    ]
    if case == "bad":
        cells[3] = ("spare_0_buf_2_0", "buf_2", 46440, 40800, "N")
        cells[4] = ("_37298_", "buf_4", 28000, 40800, "FS")
        cells.append(("eco_buffer", "buf_2", 70000, 57120, "N"))
    return cells


def write_def(path, case):
    cells = components(case)
    nets = NETS["start" if case == "start" else "eco"]
    fill_x = 45000 if case == "start" else 48000
    lines = ["VERSION 5.8 ;", "DIVIDERCHAR \"/\" ;", "BUSBITCHARS \"[]\" ;", "DESIGN ceq ;",
             "UNITS DISTANCE MICRONS 1000 ;", "DIEAREA ( 0 0 ) ( 200000 150000 ) ;", f"COMPONENTS {len(cells)} ;"]
    for name, kind, x, y, orient in cells:
        lines.append(f"    - {name} sky130_fd_sc_hd__{kind} + PLACED ( {x} {y} ) {orient} ;")
    lines += ["END COMPONENTS", "PINS 1 ;",
              "    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL",
              "      + PORT", "        + LAYER met2 ( -140 -2000 ) ( 140 2000 )",
              "        + PLACED ( 150070 148000 ) N ;", "END PINS",
              "FILLS 2 ;", "    - LAYER met2 RECT ( 5000 120000 ) ( 7000 122000 ) ;",
              f"    - LAYER met2 RECT ( {fill_x} 60000 ) ( {fill_x + 2000} 62000 ) ;", "END FILLS",
              f"NETS {len(nets) + 1} ;",
              "    - clk_core ( PIN clk_core ) ( u_command.conv_thr\\[2\\]$_DFFE_PP0P_ CLK ) + USE SIGNAL",
              "      + ROUTED met2 ( 150070 146000 ) ( * 58000 ) NEW met1 ( 150070 58000 ) ( 60500 * ) ;"]
    for name, pins in nets.items():
        lines += [f"    - {name} {pins} + USE SIGNAL", f"      {ROUTES[name]} ;"]
    lines += ["END NETS", "END DESIGN"]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    out = sys.argv[1]
    os.makedirs(out, exist_ok=True)
    for case in ("start", "inside", "poly", "outside", "unnamed"):
        layout_of(case).write(os.path.join(out, f"{case}.gds"))
    with open(os.path.join(out, "regions.tsv"), "w") as handle:
        handle.write("net\txmin\tymin\txmax\tymax\n")
        handle.write("eco_net\t" + "\t".join(f"{value:.3f}" for value in REGION) + "\n")
    for case in ("start", "eco", "bad"):
        write_def(os.path.join(out, f"{case}.def"), case)
    figures = {"cells_added": 1, "cells_removed": 0, "cells_moved": 1, "cells_resized": 1, "nets_rerouted": 3}
    report = {"verdict": "FAIL", "checks": {"frozen": {"status": "fail", "figures": {
        name: {"value": value, "recorded": False, "scale": None} for name, value in figures.items()}}}}
    with open(os.path.join(out, "bad_report.json"), "w") as handle:
        json.dump(report, handle, indent=1)
    print(f"eco comparison cases written to {out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
