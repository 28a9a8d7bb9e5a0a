#!/usr/bin/env python3
"""Global-route overflow of a layout by area, from the router's congestion report."""

import argparse
import re
import sys

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("report", help="the global router's congestion report")
parser.add_argument("--die", type=float, nargs=2, required=True, metavar=("WIDTH", "HEIGHT"), help="um")
parser.add_argument("--tile", type=float, default=10.0, help="side of a map tile, um")
parser.add_argument("--region", nargs=5, action="append", default=[], metavar=("NAME", "X0", "Y0", "X1", "Y1"),
                    help="an area to total, um")
args = parser.parse_args()

# REPORT
# Each entry gives the overflowed edge's box and its capacity, usage and excess.
entries = []
box = None
excess = None
with open(args.report) as report:
    for line in report:
        found = re.search(r"congestion:(\d+)", line)
        if found:
            excess = int(found.group(1))
            continue
        found = re.search(r"bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)", line)
        if found:
            if excess is None:
                sys.exit(f"congestion map: a box without its excess in {args.report}")
            box = [float(value) for value in found.groups()]
            entries.append(((box[0] + box[2]) / 2, (box[1] + box[3]) / 2, excess))
            excess = None
if not entries:
    sys.exit(f"congestion map: no overflowed edge read from {args.report}")

# REGIONS
total = sum(entry[2] for entry in entries)
print(f"overflowed edges {len(entries)}, excess {total} tracks")
for name, *corners in args.region:
    x0, y0, x1, y1 = (float(value) for value in corners)
    inside = [entry for entry in entries if x0 <= entry[0] < x1 and y0 <= entry[1] < y1]
    area = (x1 - x0) * (y1 - y0)
    excess = sum(entry[2] for entry in inside)
    print(f"{name:16s} {x0:7.1f} {y0:7.1f} {x1:7.1f} {y1:7.1f}  edges {len(inside):5d}  excess {excess:5d}"
          f"  per 100 um2 {100.0 * excess / area:5.2f}")

# MAP
# North at the top; each tile shows its excess in tracks, '.' for none and
# '#' for 100 or more.
columns = int(args.die[0] // args.tile) + 1
rows = int(args.die[1] // args.tile) + 1
grid = [[0] * columns for _ in range(rows)]
for x, y, excess in entries:
    grid[int(y // args.tile)][int(x // args.tile)] += excess
print(f"map, {args.tile:g} um tiles, excess tracks: . none, 1 to 9 tens, # 100 or more")
for row in reversed(range(rows)):
    cells = []
    for value in grid[row]:
        cells.append("." if value == 0 else "#" if value >= 100 else str(min(9, max(1, value // 10))))
    print(f"{row * args.tile:6.0f} " + "".join(cells))
