#!/usr/bin/env python3
"""Compare the block's port timing through its Liberty and LEF views with flat timing of the routed block."""

import argparse
import sys

# The model follows flat timing to about 10 ps here, and a view of the wrong corner is off by 0.5 ns
# or more, so 20 ps tells the two apart with room for the tables of another layout.
TOLERANCE_NS = 0.02

FIGURES = {
    "setup_slack": "setup slack",
    "hold_slack": "hold slack",
    "output_max": "clock-to-output max",
    "output_min": "clock-to-output min",
}


class CheckError(Exception):
    pass


def read_table(path, view, corner):
    notes = {}
    figures = {}
    try:
        handle = open(path)
    except OSError as error:
        raise CheckError(f"no table: {error}")
    with handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0].startswith("#") and len(fields) == 2:
                notes[fields[0][1:]] = fields[1]
            elif len(fields) in (3, 4) and fields[1] in FIGURES and fields[3:] in ([], ["path_delay"]):
                port, figure, value = fields[:3]
                if value == "untimed" and len(fields) == 3:
                    figures[(port, figure)] = None
                    continue
                try:
                    figures[(port, figure)] = (float(value), len(fields) == 4)
                except ValueError:
                    raise CheckError(f"{path} line {number}: unreadable figure: {line.strip()}")
            else:
                raise CheckError(f"{path} line {number}: unreadable line: {line.strip()}")
    for key in ("view", "corner", "ports"):
        if key not in notes:
            raise CheckError(f"{path} has no '#{key}' line, so the session did not finish")
    if notes["view"] != view:
        raise CheckError(f"{path} holds the {notes['view']} view, where the {view} view was expected")
    if notes["corner"] != corner:
        raise CheckError(f"{path} holds corner {notes['corner']}, where {corner} was expected")
    try:
        unannotated = int(notes.get("unannotated", 0))
        ports = int(notes["ports"])
    except ValueError:
        raise CheckError(f"{path} has an unreadable count")
    if unannotated:
        raise CheckError(f"{path}: {unannotated} drivers with loads have no parasitics")
    if ports * 2 != len(figures):
        raise CheckError(f"{path} has {len(figures)} figures for {ports} ports")
    return figures


def compare(corner, flat, model, tolerance):
    misses = []
    worst = {}
    compared = 0
    untimed = []
    bounded = []
    for key in sorted(set(flat) | set(model)):
        port, figure = key
        label = FIGURES[figure]
        if key not in model:
            misses.append(f"{corner} {port}: {label} is not in the model")
            continue
        if key not in flat:
            misses.append(f"{corner} {port}: {label} is in the model only")
            continue
        if flat[key] is None and model[key] is None:
            untimed.append(f"{port} {figure}")
            continue
        if flat[key] is None or model[key] is None:
            timed = "flat timing" if model[key] is None else "the model"
            misses.append(f"{corner} {port}: {label} is timed by {timed} only")
            continue
        (flat_value, flat_bound), (model_value, _) = flat[key], model[key]
        gap = model_value - flat_value
        # a setup arc of the model credits the capture clock's insertion delay, which the reset and scan
        # bounds (set_max_delay -ignore_clock_latency) leave out, so such ends are listed, not judged
        if flat_bound:
            bounded.append(f"{corner} {port}: {label} ends on a path delay exception, which the model does not hold, "
                           f"{model_value:.3f} ns in the model, {flat_value:.3f} ns flat, {gap:+.3f} ns apart")
            continue
        compared += 1
        if abs(gap) > tolerance:
            misses.append(f"{corner} {port}: {label} {model_value:.3f} ns in the model, "
                          f"{flat_value:.3f} ns flat, {gap:+.3f} ns apart")
        if figure not in worst or abs(gap) > abs(worst[figure][0]):
            worst[figure] = (gap, port, flat_value, model_value)
    if not compared:
        misses.append(f"{corner}: no figure is timed in both")
    return compared, worst, untimed, bounded, misses


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tables", nargs=3, action="append", metavar=("CORNER", "FLAT", "MODEL"), required=True)
    parser.add_argument("--tolerance", type=float, default=TOLERANCE_NS)
    args = parser.parse_args()

    misses = []
    notes = []
    total = 0
    for corner, flat_path, model_path in args.tables:
        try:
            flat = read_table(flat_path, "flat", corner)
            model = read_table(model_path, "model", corner)
        except CheckError as error:
            print(f"check_views: FAIL, cannot check: {error}")
            return 2
        compared, worst, untimed, bounded, corner_misses = compare(corner, flat, model, args.tolerance)
        total += compared
        print(f"{corner}: {compared} figures compared")
        for figure, label in FIGURES.items():
            if figure in worst:
                gap, port, flat_value, model_value = worst[figure]
                print(f"{corner}: {label}, largest gap {gap:+.3f} ns at {port} "
                      f"({model_value:.3f} ns in the model, {flat_value:.3f} ns flat)")
        if untimed:
            print(f"{corner}: untimed in both: {', '.join(untimed)}")
        notes += bounded
        misses += corner_misses

    for note in notes:
        print(note)
    for miss in misses:
        print(miss)
    if misses:
        print(f"check_views: FAIL, {len(misses)} figures beyond {args.tolerance:.3f} ns or unmatched")
        return 1
    print(f"check_views: PASS, {total} figures within {args.tolerance:.3f} ns, {len(notes)} on path delay exceptions")
    return 0


if __name__ == "__main__":
    sys.exit(main())
