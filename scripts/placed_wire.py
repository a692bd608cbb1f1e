#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# placed_wire.py  Half-perimeter wire length per name group, placed design
# ----------------------------------------------------------------------------
"""Half-perimeter wire length (HPWL, in tiles) of a design placed by
nextpnr-ecp5 (--no-route --write), summed over the nets of each name group.
A group is the net name cut to DEPTH levels of hierarchy below PREFIX, with
array indices written as [*]. Prints the total, the groups of most wire and
the nets of highest fan-out. Nets of more than 2,000 cells (clocks) are
left out.

Usage: placed_wire.py PLACED.json [PREFIX [DEPTH [COUNT]]]
"""
import collections
import json
import re
import sys


def group_of(name, prefix, depth):
    if prefix:
        if not name.startswith(prefix + "."):
            return None
        name = name[len(prefix) + 1:]
    parts = re.sub(r"\[\d+\]", "[*]", name).split(".")
    return ".".join(parts[:min(depth, len(parts) - 1)]) or "(top)"


def main():
    if len(sys.argv) < 2:
        sys.exit(__doc__)
    design = json.load(open(sys.argv[1]))
    prefix = sys.argv[2] if len(sys.argv) > 2 else ""
    depth = int(sys.argv[3]) if len(sys.argv) > 3 else 2
    count = int(sys.argv[4]) if len(sys.argv) > 4 else 12
    top = design.get("modules", {}).get("top")
    if top is None:
        sys.exit("placed_wire.py: no module 'top', so the design was not written by nextpnr")

    pos = {}
    for name, cell in top["cells"].items():
        match = re.match(r"X(\d+)/Y(\d+)/", cell.get("attributes", {}).get("NEXTPNR_BEL", ""))
        if match:
            pos[name] = (int(match.group(1)), int(match.group(2)))
    if not pos:
        sys.exit("placed_wire.py: the design holds no placement")

    # Shortest name of every net bit
    net_name = {}
    for name, net in top["netnames"].items():
        for bit in net["bits"]:
            if not isinstance(bit, str) and (bit not in net_name or len(name) < len(net_name[bit])):
                net_name[bit] = name

    members = collections.defaultdict(set)
    for name, cell in top["cells"].items():
        if name in pos:
            for bits in cell["connections"].values():
                for bit in bits:
                    if not isinstance(bit, str):
                        members[bit].add(name)

    total = 0
    nets = 0
    by_group = collections.defaultdict(lambda: [0, 0])
    fanout = []
    for bit, cells in members.items():
        if len(cells) < 2 or len(cells) > 2000:
            continue
        xs = [pos[c][0] for c in cells]
        ys = [pos[c][1] for c in cells]
        length = max(xs) - min(xs) + max(ys) - min(ys)
        name = net_name.get(bit, "$%d" % bit)
        group = group_of(name, prefix, depth)
        if group is None:
            continue
        total += length
        nets += 1
        by_group[group][0] += length
        by_group[group][1] += 1
        fanout.append((len(cells) - 1, length, name))
    if nets == 0:
        sys.exit("placed_wire.py: no net under '%s'" % prefix)

    print("total %d tiles, %d nets, mean %.1f" % (total, nets, total / nets))
    print("%-48s %9s %6s %6s" % ("group", "tiles", "nets", "mean"))
    for group, (length, number) in sorted(by_group.items(), key=lambda item: -item[1][0])[:count]:
        print("%-48s %9d %6d %6.1f" % (group, length, number, length / number))
    print("highest fan-out:")
    for out, length, name in sorted(fanout, reverse=True)[:count]:
        print("  %5d  %4d tiles  %s" % (out, length, name))


if __name__ == "__main__":
    main()
