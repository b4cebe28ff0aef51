#!/usr/bin/env python3
"""Judge the insertion delay and skew of the clk_core tree at the balanced flops, or the offsets of the clock
schedule, from the clock arrivals of each corner."""

import argparse
import fnmatch
import subprocess
import sys

ROOT_FANOUT_LIMIT = 64


class CheckError(Exception):
    pass


def read_arrivals(path):
    arrivals = {}
    notes = {"parasitics": None, "unclocked": [], "unannotated": [], "root_fanout": {}}
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "#parasitics":
                notes["parasitics"] = fields[1]
            elif fields[0] == "#root_fanout":
                notes["root_fanout"][fields[1]] = int(fields[2])
            elif fields[0] == "#unclocked":
                notes["unclocked"].append(fields[1])
            elif fields[0] == "#stale":
                notes["stale"] = True
            elif fields[0] == "#unannotated":
                notes["unannotated"].append(fields[1])
            elif len(fields) == 3:
                arrivals[fields[0]] = (fields[1], float(fields[2]))
            else:
                raise CheckError(f"unreadable line in {path}: {line.strip()}")
    if notes["parasitics"] is None or "clk_core" not in notes["root_fanout"]:
        raise CheckError(f"{path} is not a complete arrival table")
    # the annotation check below catches a spef of another netlist, so an older file is only noted
    if notes.get("stale"):
        notes["parasitics"] += " (older than the layout)"
    if not any(kind == "flop" for kind, _ in arrivals.values()):
        raise CheckError(f"{path} has no clk_core flops")
    if notes["root_fanout"]["clk_core"] > ROOT_FANOUT_LIMIT:
        raise CheckError(f"clk_core drives {notes['root_fanout']['clk_core']} pins from its port in {path}: no tree is built")
    if notes["unclocked"]:
        raise CheckError(f"{len(notes['unclocked'])} clk_core sinks without an arrival in {path}, such as {notes['unclocked'][0]}")
    if notes["unannotated"]:
        raise CheckError(f"{len(notes['unannotated'])} clock drivers have no parasitics in {notes['parasitics']}, "
                         f"such as {notes['unannotated'][0]}")
    return arrivals, notes


def read_schedule(path):
    """Names and offsets in ns from the schedule's list skew_schedule, one {name offset} entry each or a flat list of
    pairs; a file without commands schedules nothing."""
    script = (
        "if {[catch {source [lindex $argv 0]} message]} { puts stderr $message; exit 3 }\n"
        "if {![info exists skew_schedule]} { exit 4 }\n"
        "if {[llength [lindex $skew_schedule 0]] > 1} {\n"
        "  foreach entry $skew_schedule { puts \"[lindex $entry 0]\\t[lindex $entry 1]\" }\n"
        "} else {\n"
        "  foreach {name offset} $skew_schedule { puts \"$name\\t$offset\" }\n"
        "}\n"
    )
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise CheckError(f"no schedule: {error}")
    result = subprocess.run(["tclsh", "/dev/stdin", path], input=script, capture_output=True, text=True)
    if result.returncode == 4:
        if any(line.strip() and not line.strip().startswith("#") for line in text.splitlines()):
            raise CheckError(f"{path} sets no skew_schedule")
        return []
    if result.returncode:
        raise CheckError(f"{path} cannot be read: {result.stderr.strip()}")
    schedule = []
    words = [word for line in result.stdout.splitlines() for word in line.split("\t")]
    if len(words) % 2:
        raise CheckError(f"skew_schedule in {path} is not a list of pins and offsets")
    for pattern, offset in zip(words[0::2], words[1::2]):
        try:
            schedule.append((pattern.replace("\\", ""), float(offset)))
        except ValueError:
            raise CheckError(f"skew_schedule in {path} gives {pattern} the offset {offset}")
    return schedule


def scheduled_pins(schedule, arrivals):
    """Each schedule entry with the clock pins that it names; a register may be named without its pin."""
    entries = []
    for pattern, offset in schedule:
        pins = [pattern] if pattern in arrivals else []
        if not pins:
            pins = [pin for pin in arrivals if pin.rsplit("/", 1)[0] == pattern]
        if not pins:
            pins = [pin for pin in arrivals if fnmatch.fnmatchcase(pin, pattern) or fnmatch.fnmatchcase(pin.rsplit("/", 1)[0], pattern)]
        if not pins:
            raise CheckError(f"the schedule names {pattern}, which is no clk_core sink")
        entries.append((pattern, offset, pins))
    return entries


def balanced(arrivals, entries):
    scheduled = {pin for _, _, pins in entries for pin in pins}
    return {pin: time for pin, (kind, time) in arrivals.items() if kind == "flop" and pin not in scheduled}


def check_tree(corners, entries, arguments):
    figures = []
    rows = []
    scheduled = {pin for _, _, pins in entries for pin in pins}
    for corner, (arrivals, notes) in corners.items():
        times = balanced(arrivals, entries)
        if not times:
            raise CheckError(f"no balanced flops at {corner}")
        latest = max(times, key=times.get)
        earliest = min(times, key=times.get)
        latency = times[latest]
        skew = latency - times[earliest]
        print(f"{corner}: {len(times)} balanced flops, insertion delay {times[earliest]:.3f} to {latency:.3f} ns "
              f"({earliest} to {latest}), parasitics: {notes['parasitics']}")
        mean = sum(times.values()) / len(times)
        macros = [time - mean for pin, (kind, time) in arrivals.items() if kind == "macro" and pin not in scheduled]
        if macros:
            print(f"{corner}: {len(macros)} unscheduled macro clock pins {min(macros):+.3f} to {max(macros):+.3f} ns from the flops' mean")
        figures.append(f"latency {latency:.2f} ns and skew {skew:.2f} ns at {corner}")
        if latency > arguments.latency_limit:
            rows.append(f"clock_latency_{corner}  {latency:.2f} ns against {arguments.latency_limit}; at {latest}")
        if skew > arguments.skew_limit:
            rows.append(f"clock_skew_{corner}  {skew:.2f} ns against {arguments.skew_limit}; {earliest} to {latest}")
    summary = ", ".join(figures) + f" (limits {arguments.latency_limit} and {arguments.skew_limit})"
    summary += ", parasitics: " + "; ".join(sorted({notes["parasitics"] for _, notes in corners.values()}))
    return rows, summary


def check_offsets(corners, entries, arguments):
    rows = []
    worst = 0.0
    for corner, (arrivals, notes) in corners.items():
        times = balanced(arrivals, entries)
        if not times:
            raise CheckError(f"no balanced flops at {corner}")
        mean = sum(times.values()) / len(times)
        missed = []
        wide = []
        for pattern, offset, pins in entries:
            for pin in pins:
                achieved = arrivals[pin][1] - mean
                error = achieved - offset
                worst = max(worst, abs(error))
                print(f"{corner}: {pin} offset {achieved:+.3f} ns, scheduled {offset:+.3f}")
                if abs(error) > arguments.offset_tolerance:
                    missed.append((abs(error), f"{pin} {achieved:+.2f} ns against {offset:+.2f} +- {arguments.offset_tolerance}"))
                if abs(achieved) > arguments.offset_limit or abs(offset) > arguments.offset_limit:
                    wide.append((abs(achieved), f"{pin} {achieved:+.2f} ns, scheduled {offset:+.2f}, against +- {arguments.offset_limit}"))
        if missed:
            rows.append(f"clock_offset_{corner}  {len(missed)} pins off their schedule, worst {max(missed)[1]}")
        if wide:
            rows.append(f"clock_offset_range_{corner}  {len(wide)} pins too far from the tree, worst {max(wide)[1]}")
    count = sum(len(pins) for _, _, pins in entries)
    summary = (f"{count} scheduled pins, worst error {worst:.2f} ns (limit {arguments.offset_tolerance}, "
               f"range +- {arguments.offset_limit}) at {' and '.join(corners)}, parasitics: "
               + "; ".join(sorted({notes["parasitics"] for _, notes in corners.values()})))
    return rows, summary


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("what", choices=["tree", "offsets"])
    parser.add_argument("--arrivals", nargs=2, action="append", metavar=("CORNER", "TSV"), required=True)
    parser.add_argument("--schedule", required=True)
    parser.add_argument("--latency-limit", type=float, default=3.5)
    parser.add_argument("--skew-limit", type=float, default=0.6)
    parser.add_argument("--offset-tolerance", type=float, default=0.25)
    parser.add_argument("--offset-limit", type=float, default=1.5)
    arguments = parser.parse_args()
    name = f"check_clocks {arguments.what}"
    try:
        corners = {corner: read_arrivals(path) for corner, path in arguments.arrivals}
        schedule = read_schedule(arguments.schedule)
        entries = scheduled_pins(schedule, next(iter(corners.values()))[0])
        for corner, (arrivals, _) in corners.items():
            scheduled_pins(schedule, arrivals)
        if arguments.what == "tree":
            rows, summary = check_tree(corners, entries, arguments)
        else:
            rows, summary = check_offsets(corners, entries, arguments)
    except (OSError, CheckError, ValueError) as error:
        print(f"{name}: FAIL, cannot check: {error}")
        return 2
    for row in rows:
        print(f"pending row: {row}")
    print(f"{name}: {'FAIL' if rows else 'PASS'}, {summary}")
    return 1 if rows else 0


if __name__ == "__main__":
    sys.exit(main())
