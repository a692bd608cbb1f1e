#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# placed_congestion.py  Wire demand per tile of a placed design
# ----------------------------------------------------------------------------
"""Rectangular uniform wire density (RUDY) of a design placed by
nextpnr-ecp5 (--no-route --write): every net spreads (w + h) / (w * h) over
its bounding box of w by h tiles. Prints the mean over occupied tiles, the
worst tiles with the units whose nets make most of their demand, and the
rows of highest mean demand. Nets of more than 2,000 cells (clocks) are
left out.

Usage: placed_congestion.py PLACED.json [COUNT]
"""
import collections
import json
import re
import sys

import numpy as np


def unit_of(name):
    parts = name.split(".")
    if parts[0] == "u_core" and len(parts) > 1:
        return "u_core." + re.sub(r"\[\d+\]", "[]", parts[1])
    return parts[0] if parts[0].startswith("u_") else "top"


def main():
    if len(sys.argv) < 2:
        sys.exit(__doc__)
    design = json.load(open(sys.argv[1]))
    count = int(sys.argv[2]) if len(sys.argv) > 2 else 10
    cells = design["modules"]["top"]["cells"]

    pos = {}
    for name, cell in cells.items():
        match = re.match(r"X(\d+)/Y(\d+)/", cell.get("attributes", {}).get("NEXTPNR_BEL", ""))
        if match:
            pos[name] = (int(match.group(1)), int(match.group(2)))
    if not pos:
        sys.exit("placed_congestion.py: the design holds no placement")

    nets = collections.defaultdict(list)
    for name, cell in cells.items():
        if name in pos:
            for bits in cell["connections"].values():
                for bit in bits:
                    if not isinstance(bit, str):
                        nets[bit].append(name)

    width = max(x for x, _ in pos.values()) + 1
    height = max(y for _, y in pos.values()) + 1
    demand = np.zeros((height, width))
    by_unit = collections.defaultdict(lambda: np.zeros((height, width)))
    for members in nets.values():
        if len(members) < 2 or len(members) > 2000:
            continue
        xs = [pos[m][0] for m in members]
        ys = [pos[m][1] for m in members]
        w = max(xs) - min(xs) + 1
        h = max(ys) - min(ys) + 1
        density = (w + h) / (w * h)
        box = (slice(min(ys), max(ys) + 1), slice(min(xs), max(xs) + 1))
        demand[box] += density
        by_unit[unit_of(members[0])][box] += density

    print(f"mean {demand[demand > 0].mean():.1f}, worst {demand.max():.1f}")
    for flat in np.argsort(demand.ravel())[::-1][:count]:
        y, x = divmod(int(flat), width)
        shares = sorted(((grid[y, x], unit) for unit, grid in by_unit.items()), reverse=True)[:3]
        text = ", ".join(f"{unit} {value:.0f}" for value, unit in shares)
        print(f"  X{x}/Y{y}  {demand[y, x]:6.1f}  {text}")
    rows = sorted(((demand[y].mean(), y) for y in range(height)), reverse=True)[:5]
    print("rows of highest mean demand: " + ", ".join(f"Y{y} {value:.1f}" for value, y in rows))


if __name__ == "__main__":
    main()
