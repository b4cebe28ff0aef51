#!/usr/bin/env python3
"""Choose spare cluster sites so that every flip-flop has one within a placed distance."""

import argparse
import sys


def read_rows(path, columns):
    rows = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if len(words) != columns:
                raise ValueError(f"{path}:{number}: expected {columns} columns: {line.strip()}")
            rows.append(tuple(float(word) for word in words))
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--flops", required=True, help="flip-flop centres, x and y in um")
    parser.add_argument("--blocked", required=True, help="boxes where no cluster may stand, in um")
    parser.add_argument("--core", required=True, nargs=4, type=float, metavar=("X0", "Y0", "X1", "Y1"))
    parser.add_argument("--cover", required=True, type=float, help="largest distance from a flip-flop to its site")
    parser.add_argument("--cluster", required=True, nargs=2, type=float, metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--grid", type=float, default=10.0)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    flops = read_rows(arguments.flops, 2)
    blocked = read_rows(arguments.blocked, 4)
    if not flops:
        sys.exit("spare sites: no flip-flops given")
    x0, y0, x1, y1 = arguments.core
    width, height = arguments.cluster
    grid = arguments.grid

    # global placement leaves some flip-flops over a macro, where legalization will move
    # them to the nearest edge, so they are counted there
    def outside(x, y):
        for bx0, by0, bx1, by1 in blocked:
            if bx0 < x < bx1 and by0 < y < by1:
                return min(((bx0, y), (bx1, y), (x, by0), (x, by1)), key=lambda p: abs(p[0] - x) + abs(p[1] - y))
        return x, y

    # flip-flops counted by grid bin; a bin's centre is a candidate site where a cluster fits
    bins = {}
    for x, y in (outside(*flop) for flop in flops):
        key = (round(x / grid), round(y / grid))
        bins[key] = bins.get(key, 0) + 1

    def fits(x, y):
        if x < x0 or y < y0 or x + width > x1 or y + height > y1:
            return False
        return not any(x < bx1 and x + width > bx0 and y < by1 and y + height > by0 for bx0, by0, bx1, by1 in blocked)

    # the cluster's centre stands on the candidate; where a flip-flop's own bin has no room
    # (beside a macro or the core's edge), the nearest point with room stands in
    def fits_at(x, y):
        return fits(x - width / 2, y - height / 2)

    step = grid / 5
    candidates = set()
    for bx, by in bins:
        x, y = bx * grid, by * grid
        if fits_at(x, y):
            candidates.add((x, y))
            continue
        for distance in range(1, int(arguments.cover / step) + 1):
            ring = sorted((x + dx * step, y + sign * (distance - abs(dx)) * step)
                          for dx in range(-distance, distance + 1) for sign in (1, -1))
            found = [point for point in ring if fits_at(*point)]
            if found:
                candidates.add(found[0])
                break
    candidates = sorted(candidates)

    reach = int(arguments.cover // grid) + 1
    covers = {}
    for x, y in candidates:
        cx, cy = round(x / grid), round(y / grid)
        covers[(x, y)] = [(bx, by) for bx in range(cx - reach, cx + reach + 1) for by in range(cy - reach, cy + reach + 1)
                          if (bx, by) in bins and abs(bx * grid - x) + abs(by * grid - y) <= arguments.cover]

    # greedy cover, most uncovered flip-flops first, ties to the lowest bin
    gain = {key: sum(bins[b] for b in covers[key]) for key in candidates}
    covered_by = {}
    for key in candidates:
        for b in covers[key]:
            covered_by.setdefault(b, []).append(key)
    uncovered = set(bins)
    sites = []
    while uncovered:
        best = max(candidates, key=lambda key: (gain[key], -key[1], -key[0]))
        gained = [b for b in covers[best] if b in uncovered]
        if not gained:
            first = min(uncovered)
            sys.exit(f"spare sites: {sum(bins[b] for b in uncovered)} flip-flops have no site within "
                     f"{arguments.cover:g} um, such as ({first[0] * grid:g}, {first[1] * grid:g})")
        for b in gained:
            uncovered.discard(b)
            for key in covered_by[b]:
                gain[key] -= bins[b]
        sites.append((best, sum(bins[b] for b in gained)))

    with open(arguments.out, "w") as handle:
        for (x, y), count in sites:
            handle.write(f"{x - width / 2:.3f} {y - height / 2:.3f} {count}\n")
    print(f"spare sites: {len(sites)} clusters cover {len(flops)} flip-flops within {arguments.cover:g} um")


if __name__ == "__main__":
    main()
