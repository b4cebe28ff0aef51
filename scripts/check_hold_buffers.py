#!/usr/bin/env python3
"""Area of the buffers that hold repair inserted, against the standard-cell area of a layout."""

import argparse
import re
import sys

from check_floorplan import CheckError, read_def, read_lef_sizes, read_settings
from check_utilization import PHYSICAL

DELAY_CELL = re.compile(r"__(dlygate|dlymetal|clkdlybuf)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--pattern", default=r"hold\d+", help="instance names that hold repair gives")
    parser.add_argument("--limit", type=float, default=0.08)
    arguments = parser.parse_args()
    try:
        settings = read_settings(arguments.settings)
        sizes = read_lef_sizes([settings["cell_lef"], settings["sram_lef"]])
        design = read_def(arguments.def_file)
        pattern = re.compile(arguments.pattern)
        cells = 0.0
        hold = 0.0
        count = 0
        unnamed_delays = 0
        for name, component in design["components"].items():
            master = component["master"]
            if master not in sizes:
                raise CheckError(f"no LEF size for {master}")
            width, height, kind = sizes[master]
            if master == settings["sram_master"] or "SPACER" in kind or "WELLTAP" in kind or PHYSICAL.search(master):
                continue
            cells += width * height
            if pattern.fullmatch(name.lstrip("\\")):
                hold += width * height
                count += 1
            elif DELAY_CELL.search(master):
                unnamed_delays += 1
    except (OSError, CheckError, KeyError, ValueError, re.error) as error:
        print(f"check_hold_buffers: FAIL, cannot check: {error}")
        return 2
    if not cells:
        print(f"check_hold_buffers: FAIL, cannot check: {arguments.def_file} has no standard cells")
        return 2
    # delay cells under other names mean that the repair names its buffers otherwise
    if not count and unnamed_delays:
        print(f"check_hold_buffers: FAIL, cannot check: {unnamed_delays} delay cells and none named {arguments.pattern}")
        return 2

    share = hold / cells
    print(f"{count} hold buffers, {hold:.0f} um2 of {cells:.0f} um2 of standard cells")
    if share >= arguments.limit:
        print(f"pending row: hold_buffer_area  {100 * share:.1f}% of standard-cell area against {100 * arguments.limit:.0f}%")
        print(f"check_hold_buffers: FAIL, {100 * share:.2f}% of standard-cell area (limit {100 * arguments.limit:.0f}%), {arguments.def_file}")
        return 1
    print(f"check_hold_buffers: PASS, {100 * share:.2f}% of standard-cell area (limit {100 * arguments.limit:.0f}%), {arguments.def_file}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
