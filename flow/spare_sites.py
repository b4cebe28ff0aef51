#!/usr/bin/env python3
"""Choose spare cluster sites so that every flip-flop has one within its own placed distance."""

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


class Core:
    def __init__(self, box, blocked, avoided, grid, edge_tie):
        self.box = box
        self.edge_tie = edge_tie
        self.blocked = blocked
        self.avoided = avoided
        self.grid = grid

    def fits(self, x, y, width, height, boxes):
        x0, y0, x1, y1 = self.box
        if x < x0 or y < y0 or x + width > x1 or y + height > y1:
            return False
        return not any(x < bx1 and x + width > bx0 and y < by1 and y + height > by0 for bx0, by0, bx1, by1 in boxes)

    # Global placement leaves some flip-flops over a macro, where legalization moves them to
    # an edge. It may take any edge within edge_tie of the nearest, so they count at each.
    def outside(self, x, y):
        for bx0, by0, bx1, by1 in self.blocked:
            if bx0 < x < bx1 and by0 < y < by1:
                edges = [(bx0, y), (bx1, y), (x, by0), (x, by1)]
                near = min(abs(px - x) + abs(py - y) for px, py in edges)
                return [(px, py) for px, py in edges if abs(px - x) + abs(py - y) <= near + self.edge_tie]
        return [(x, y)]

    def cover(self, flops, width, height, sites_before):
        """Greedy cover of (x, y, radius) flip-flops by sites for a width x height cluster centred on each."""
        grid = self.grid
        bins = {}
        radius = {}
        for flop_x, flop_y, distance in flops:
            for x, y in self.outside(flop_x, flop_y):
                key = (round(x / grid), round(y / grid))
                bins[key] = bins.get(key, 0) + 1
                radius[key] = min(radius.get(key, distance), distance)
        for key in list(bins):
            if any(abs(key[0] * grid - x) + abs(key[1] * grid - y) <= radius[key] for x, y in sites_before):
                del bins[key]
        if not bins:
            return []

        # the cluster's centre stands on a flip-flop's point; where that has no room (beside a
        # macro or the core's edge), the nearest point with room stands in, and a soft-blocked
        # channel only where nothing else is near enough
        def fits_at(x, y, boxes):
            return self.fits(x - width / 2, y - height / 2, width, height, boxes)

        step = grid / 5
        candidates = set()
        for bx, by in bins:
            x, y = bx * grid, by * grid
            if fits_at(x, y, self.blocked + self.avoided):
                candidates.add((x, y))
                continue
            for boxes in (self.blocked + self.avoided, self.blocked):
                found = []
                for distance in range(1, int(radius[(bx, by)] / step) + 1):
                    ring = sorted((x + dx * step, y + sign * (distance - abs(dx)) * step)
                                  for dx in range(-distance, distance + 1) for sign in (1, -1))
                    found = [point for point in ring if fits_at(*point, boxes)]
                    if found:
                        candidates.add(found[0])
                        break
                if found:
                    break
        candidates = sorted(candidates)

        reach = int(max(radius[key] for key in bins) // grid) + 1
        covers = {}
        for x, y in candidates:
            cx, cy = round(x / grid), round(y / grid)
            covers[(x, y)] = [(bx, by) for bx in range(cx - reach, cx + reach + 1) for by in range(cy - reach, cy + reach + 1)
                              if (bx, by) in bins and abs(bx * grid - x) + abs(by * grid - y) <= radius[(bx, by)]]

        # most uncovered flip-flops first, ties to the lowest point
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
                sys.exit(f"spare sites: {sum(bins[b] for b in uncovered)} flip-flops have no site within their distance, "
                         f"such as ({first[0] * grid:g}, {first[1] * grid:g})")
            for b in gained:
                uncovered.discard(b)
                for key in covered_by[b]:
                    gain[key] -= bins[b]
            sites.append((best, sum(bins[b] for b in gained)))
        return sites


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--flops", required=True,
                        help="flip-flop centres x and y, then the distances to a full and to a small cluster, in um")
    parser.add_argument("--blocked", required=True, help="boxes where no cluster may stand, in um")
    parser.add_argument("--avoided", required=True, help="boxes where a cluster stands only for want of room elsewhere")
    parser.add_argument("--core", required=True, nargs=4, type=float, metavar=("X0", "Y0", "X1", "Y1"))
    parser.add_argument("--cluster", required=True, nargs=2, type=float, metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--small", required=True, nargs=2, type=float, metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--grid", type=float, default=10.0)
    parser.add_argument("--edge-tie", type=float, default=0.0,
                        help="a flip-flop over a macro counts at each edge this much farther than the nearest, in um")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    flops = read_rows(arguments.flops, 4)
    if not flops:
        sys.exit("spare sites: no flip-flops given")
    core = Core(tuple(arguments.core), read_rows(arguments.blocked, 4), read_rows(arguments.avoided, 4), arguments.grid,
                arguments.edge_tie)

    # full clusters within the common reach first, then small ones for the flip-flops whose
    # own reach no full cluster meets
    width, height = arguments.cluster
    full = core.cover([(x, y, distance) for x, y, distance, _ in flops], width, height, [])
    small_width, small_height = arguments.small
    small = core.cover([(x, y, distance) for x, y, _, distance in flops], small_width, small_height,
                       [point for point, _ in full])

    with open(arguments.out, "w") as handle:
        for (x, y), count in full:
            handle.write(f"{x - width / 2:.3f} {y - height / 2:.3f} {count} full\n")
        for (x, y), count in small:
            handle.write(f"{x - small_width / 2:.3f} {y - small_height / 2:.3f} {count} small\n")
    print(f"spare sites: {len(full)} full and {len(small)} small clusters cover {len(flops)} flip-flops")


if __name__ == "__main__":
    main()
