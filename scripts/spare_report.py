#!/usr/bin/env python3
"""List the spare cells of a layout by cluster, with their place and, from a sign-off run, their leakage."""

import argparse
import csv
import re
import sys
from collections import Counter, defaultdict

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
SPARE = re.compile(r"^spare_(\d+)_")


def spares_of(path):
    units = None
    cells = []
    in_components = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                in_components = False
            elif in_components and SPARE.match(line.strip().lstrip("- ")):
                match = COMPONENT.match(line)
                if not match:
                    raise ValueError(f"{path}: unplaced or unreadable spare: {line.strip()}")
                cells.append((match.group(1), match.group(2), int(match.group(3)), int(match.group(4))))
    if units is None:
        raise ValueError(f"{path} has no units")
    return units, cells


def used_spares(path):
    """Spares with a pin on a net other than their cluster's tie net."""
    used = set()
    in_nets = False
    net = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("NETS "):
                in_nets = True
                continue
            if line.startswith("END NETS"):
                break
            if not in_nets:
                continue
            words = line.split()
            if words[:1] == ["-"]:
                net = words[1]
            for name, _pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", line):
                match = SPARE.match(name)
                if match and net != f"spare_{match.group(1)}_low" and not name.endswith("_tie"):
                    used.add(name)
    return used


def leakage_of(path, names):
    found = {}
    with open(path) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            if row["instance"] in names:
                found[row["instance"]] = float(row["leakage_w"])
    missing = sorted(names - found.keys())
    if missing:
        raise ValueError(f"{path} has no power for {len(missing)} spare cells, such as {missing[0]}")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--instances", help="per-instance power of a sign-off run (power/instances.tsv)")
    parser.add_argument("--least", type=int, default=1, help="fewest clusters expected")
    arguments = parser.parse_args()
    try:
        units, cells = spares_of(arguments.def_file)
        used = used_spares(arguments.def_file)
        if not cells:
            raise ValueError(f"{arguments.def_file} holds no spare cells")
        leakage = leakage_of(arguments.instances, {name for name, *_ in cells}) if arguments.instances else None
    except (OSError, ValueError, KeyError) as error:
        print(f"spare report: FAIL, {error}")
        return 1

    clusters = defaultdict(list)
    for name, master, x, y in cells:
        clusters[int(SPARE.match(name).group(1))].append((name, master, x / units, y / units))
    kinds = sorted({re.sub(r"^sky130_fd_sc_hd__", "", master) for _, master, _, _ in cells})
    print(f"{'cluster':>7} {'x um':>8} {'y um':>8} {'span um':>8} {'cells':>5}  " + " ".join(kinds))
    for cluster in sorted(clusters):
        members = clusters[cluster]
        xs = [x for *_, x, _ in members]
        ys = [y for *_, y in members]
        count = Counter(re.sub(r"^sky130_fd_sc_hd__", "", master) for _, master, _, _ in members)
        span = max(max(xs) - min(xs), max(ys) - min(ys))
        print(f"{cluster:>7} {sum(xs) / len(xs):8.1f} {sum(ys) / len(ys):8.1f} {span:8.1f} {len(members):>5}  "
              + " ".join(str(count.get(kind, 0)) for kind in kinds))
    if used:
        print(f"\n{'cluster':>7} used")
        for cluster in sorted(clusters):
            names = sorted(name for name, *_ in clusters[cluster] if name in used)
            if names:
                print(f"{cluster:>7} " + " ".join(names))
    logic = sum(1 for _, master, _, _ in cells if "__conb_" not in master)
    print(f"spare report: {logic} spare cells and {len(cells) - logic} tie cells in {len(clusters)} clusters, "
          f"{len(used)} used and {logic - len(used)} left")
    if leakage is not None:
        print(f"spare report: leakage {sum(leakage.values()) * 1e9:.2f} nW at the sign-off's power corner")
    if len(clusters) < arguments.least:
        print(f"spare report: FAIL, {len(clusters)} clusters, {arguments.least} expected")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
