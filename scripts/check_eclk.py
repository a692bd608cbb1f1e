#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_eclk.py  Check that I/O logic runs on its divider's edge clock
# ----------------------------------------------------------------------------
"""Reads a netlist written by nextpnr-ecp5 after packing. For every IOLOGIC
or SIOLOGIC cell with an ECLK connection, the clock on its CLK pin is
followed back through primary clock buffers to a CLKDIVF, whose CLKI must be
the same net as the cell's ECLK. Exit status 1 lists the cells that differ."""

import argparse
import json
import sys

BUFFERS = {"DCCA": ("CLKI", "CLKO")}


def load(path):
    with open(path) as handle:
        design = json.load(handle)
    modules = design.get("modules", {})
    if len(modules) != 1:
        raise ValueError("%s: expected one module, found %d" % (path, len(modules)))
    return next(iter(modules.values()))


def single_bit(cell, port):
    bits = cell["connections"].get(port)
    if not bits:
        return None
    if len(bits) != 1:
        raise ValueError("port %s has %d bits" % (port, len(bits)))
    return bits[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    args = parser.parse_args()

    module = load(args.netlist)
    cells = module["cells"]
    drivers = {}
    for name, cell in cells.items():
        for port, direction in cell.get("port_directions", {}).items():
            if direction == "output":
                for bit in cell["connections"].get(port, []):
                    drivers[bit] = (name, port)

    checked = 0
    faults = []
    dividers = 0
    for name, cell in sorted(cells.items()):
        if cell["type"] == "CLKDIVF":
            dividers += 1
        if cell["type"] not in ("IOLOGIC", "SIOLOGIC"):
            continue
        eclk = single_bit(cell, "ECLK")
        if eclk is None:
            continue
        checked += 1
        bit = single_bit(cell, "CLK")
        source = None
        for _ in range(4):
            if bit is None or bit not in drivers:
                break
            driver, port = drivers[bit]
            kind = cells[driver]["type"]
            if kind == "CLKDIVF" and port == "CDIVX":
                source = driver
                break
            if kind in BUFFERS and port == BUFFERS[kind][1]:
                bit = single_bit(cells[driver], BUFFERS[kind][0])
                continue
            break
        if source is None:
            faults.append("%s: SCLK is not divided by a CLKDIVF" % name)
        elif single_bit(cells[source], "CLKI") != eclk:
            faults.append("%s: ECLK differs from the edge clock of its divider %s" % (name, source))

    if checked == 0 or dividers == 0:
        faults.append("no edge-clocked I/O logic or no CLKDIVF in the netlist")
    for fault in faults:
        print("check_eclk: %s" % fault)
    print("check_eclk: %d I/O logic cells on edge clocks, %d faults" % (checked, len(faults)))
    return 1 if faults else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, KeyError) as error:
        print("check_eclk: error: %s" % error)
        sys.exit(2)
