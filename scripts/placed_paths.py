#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# placed_paths.py  Rough worst paths of one clock in a placed design
# ----------------------------------------------------------------------------
"""Estimate the worst register-to-register paths of one clock from the cell
positions of a design placed by nextpnr-ecp5 (--no-route --write).

The delay model is deliberately simple and is not a timing sign-off: each
net costs 0.35 ns plus 0.045 ns per tile of Manhattan distance, each logic
cell 0.40 ns, a carry hop 0.05 ns and a flip-flop 0.45 ns clock to output.
It finds paths whose length comes from distance, which nextpnr reports only
after routing.

Usage: placed_paths.py PLACED.json CLOCK_NET_SUBSTRING [COUNT]
"""
import collections
import json
import re
import sys

NET_BASE = 0.35
NET_PER_TILE = 0.045
LOGIC = 0.40
CARRY = 0.05
CLOCK_TO_OUT = 0.45
SETUP = 0.10


def main():
    if len(sys.argv) < 3:
        sys.exit(__doc__)
    design = json.load(open(sys.argv[1]))
    clock = sys.argv[2]
    count = int(sys.argv[3]) if len(sys.argv) > 3 else 6
    top = design["modules"].get("top")
    if top is None:
        sys.exit("placed_paths.py: no top module in the placed design")
    cells = top["cells"]

    pos = {}
    for name, cell in cells.items():
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL")
        match = re.match(r"X(\d+)/Y(\d+)/", bel or "")
        if match:
            pos[name] = (int(match.group(1)), int(match.group(2)))
    if not pos:
        sys.exit("placed_paths.py: the design holds no placement")

    net_name = {}
    for name, net in top["netnames"].items():
        for bit in net["bits"]:
            if not isinstance(bit, str):
                net_name.setdefault(bit, name)
    driver = {}
    for name, cell in cells.items():
        for port, bits in cell["connections"].items():
            if cell["port_directions"].get(port) == "output":
                for bit in bits:
                    if not isinstance(bit, str):
                        driver[bit] = name

    def clock_of(name):
        bits = cells[name]["connections"].get("CLK", [])
        return net_name.get(bits[0], "") if bits and not isinstance(bits[0], str) else ""

    def wire(a, b):
        if a not in pos or b not in pos:
            return 1.0
        return NET_BASE + NET_PER_TILE * (abs(pos[a][0] - pos[b][0]) + abs(pos[a][1] - pos[b][1]))

    sys.setrecursionlimit(200000)
    arrival = {}

    def output_time(name):
        if name in arrival:
            return arrival[name]
        cell = cells[name]
        if cell["type"] == "TRELLIS_FF":
            arrival[name] = (CLOCK_TO_OUT, None) if clock in clock_of(name) else (None, None)
            return arrival[name]
        arrival[name] = (None, None)
        if cell["type"] != "TRELLIS_COMB":
            return arrival[name]
        best = (None, None)
        for port, bits in cell["connections"].items():
            if cell["port_directions"].get(port) == "output":
                continue
            for bit in bits:
                if isinstance(bit, str) or bit not in driver:
                    continue
                source = driver[bit]
                start, _ = output_time(source)
                if start is None:
                    continue
                delay = CARRY if port == "FCI" else wire(source, name) + LOGIC
                if best[0] is None or start + delay > best[0]:
                    best = (start + delay, source)
        arrival[name] = best
        return best

    ends = []
    for name, cell in cells.items():
        if cell["type"] != "TRELLIS_FF" or clock not in clock_of(name):
            continue
        for port in ("DI", "M", "CE", "LSR"):
            for bit in cell["connections"].get(port, []):
                if isinstance(bit, str) or bit not in driver:
                    continue
                start, _ = output_time(driver[bit])
                if start is not None:
                    ends.append((start + wire(driver[bit], name) + SETUP, name, driver[bit], port))
    if not ends:
        sys.exit(f"placed_paths.py: no flip-flop of a clock matching '{clock}'")
    ends.sort(reverse=True)

    shown = set()
    for total, end, last, port in ends:
        path = [end, last]
        while arrival.get(path[-1], (None, None))[1] is not None:
            path.append(arrival[path[-1]][1])
        key = (path[-1], end.rsplit(".", 1)[0])
        if key in shown:
            continue
        shown.add(key)
        print(f"{total:6.2f} ns  {path[-1]} -> {end} ({port})")
        for name in reversed(path):
            print(f"         {str(pos.get(name)):>10}  {name}")
        if len(shown) >= count:
            break


if __name__ == "__main__":
    main()
