# ============================================================================
# spare_sites.py
# Spare cluster sites that cover the placed logic
# ============================================================================
"""Reads 'logic X Y', 'axi X Y' and 'area X Y' lines (um) and writes one
'KIND X Y' line for each spare cluster, KIND being axi or core.

Clusters with clk_axi spares cover the clk_axi registers first, then clusters
with clk_core spares cover the rest of the logic and the free row area. Each
site is the position of a cell, chosen greedily for the most points not yet
covered, so that every cluster stands among placed logic, near a clock leaf.
A point that no cell can cover takes a cluster of its own.
"""

import argparse
import math
import sys

BIN_UM = 20.0


def read_points(path):
    points = {"logic": [], "axi": [], "area": []}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if len(words) != 3 or words[0] not in points:
                sys.exit(f"spare_sites.py: {path}:{number}: cannot read '{line.strip()}'")
            points[words[0]].append((float(words[1]), float(words[2])))
    return points


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


# ============================================================================
# Greedy cover
# ============================================================================
# A Manhattan ball is a square in the rotated coordinates u = x + y and
# v = x - y, so the cells that a site covers are counted from prefix sums
# over a grid of those coordinates. The count uses only bins wholly inside
# the square and guides the choice; coverage itself is tested exactly.
def rotated(point):
    return point[0] + point[1], point[0] - point[1]


def cover(points, radius, sites=None):
    remaining = list(points)
    candidates = {}
    for point in sites if sites is not None else points:
        key = (int(point[0] // BIN_UM), int(point[1] // BIN_UM))
        candidates.setdefault(key, point)
    candidates = [candidates[key] for key in sorted(candidates)]

    sites = []
    while remaining:
        us = [rotated(p)[0] for p in points]
        vs = [rotated(p)[1] for p in points]
        u0, v0 = min(us) - radius, min(vs) - radius
        columns = int((max(us) - u0 + radius) // BIN_UM) + 2
        rows = int((max(vs) - v0 + radius) // BIN_UM) + 2
        grid = [[0] * (columns + 1) for _ in range(rows + 1)]
        for point in remaining:
            u, v = rotated(point)
            grid[int((v - v0) // BIN_UM) + 1][int((u - u0) // BIN_UM) + 1] += 1
        for row in range(1, rows + 1):
            line, above = grid[row], grid[row - 1]
            running = 0
            for column in range(1, columns + 1):
                running += line[column]
                line[column] = running + above[column]

        def inside_count(site):
            u, v = rotated(site)
            c0 = max(0, math.ceil((u - radius - u0) / BIN_UM))
            c1 = min(columns - 1, math.floor((u + radius - u0) / BIN_UM) - 1)
            r0 = max(0, math.ceil((v - radius - v0) / BIN_UM))
            r1 = min(rows - 1, math.floor((v + radius - v0) / BIN_UM) - 1)
            if c1 < c0 or r1 < r0:
                return 0
            return grid[r1 + 1][c1 + 1] - grid[r0][c1 + 1] - grid[r1 + 1][c0] + grid[r0][c0]

        best = max(candidates, key=inside_count)
        covered = [p for p in remaining if distance(p, best) <= radius]
        if not covered:
            # The first remaining cell always covers itself.
            best = remaining[0]
            covered = [p for p in remaining if distance(p, best) <= radius]
        sites.append(best)
        remaining = [p for p in remaining if distance(p, best) > radius]
    return sites


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--points", required=True)
    parser.add_argument("--core-radius", type=float, required=True)
    parser.add_argument("--axi-radius", type=float, required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    points = read_points(args.points)
    if not points["logic"]:
        sys.exit("spare_sites.py: no logic in the point list")

    if not points["axi"]:
        sys.exit("spare_sites.py: no clk_axi registers in the point list")
    axi_sites = cover(points["axi"], args.axi_radius)
    uncovered = [p for p in points["logic"] + points["area"]
                 if min(distance(p, site) for site in axi_sites) > args.core_radius]
    core_sites = cover(uncovered, args.core_radius, points["logic"]) if uncovered else []

    with open(args.out, "w") as handle:
        for site in axi_sites:
            handle.write(f"axi {site[0]:.3f} {site[1]:.3f}\n")
        for site in core_sites:
            handle.write(f"core {site[0]:.3f} {site[1]:.3f}\n")
    print(f"Spare sites: {len(axi_sites)} with clk_axi spares, {len(core_sites)} with clk_core spares only")


if __name__ == "__main__":
    main()
