#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# ref_path.py  Routed delays of the crossing reference and PLL feedback
# ----------------------------------------------------------------------------
"""Reads the SDF that nextpnr wrote for one routed seed and prints, in ns
(slow values), the path from the bc_clk and osc40_clk input cells through
the reference multiplexer and its DCCA to the reference input of every
crossing PLL, and the feedback path of every PLL. Pad buffer delays are not
in the SDF and are not included. Exits 1 when a segment is missing."""

import re
import sys

MUX = "u_clocking.crossing_mux_LUT4_Z"
BUFFER = "u_clocking.ref_buffer"
PLLS = ("core_pll", "left_pll", "right_pll")
PINS = {"bc_clk": "C", "osc40_clk": "B"}

INTERCONNECT = re.compile(r"\(INTERCONNECT (\S+) (\S+) \((\d+):(\d+):(\d+)\)")
INSTANCE = re.compile(r"\(INSTANCE (\S+)\)")
IOPATH = re.compile(r"\(IOPATH (\S+) (\S+) \((\d+):(\d+):(\d+)\)")


def unescape(name):
    return name.replace("\\", "")


def read(path):
    wires = {}
    paths = {}
    instance = None
    with open(path) as handle:
        for line in handle:
            match = INTERCONNECT.search(line)
            if match:
                wires[(unescape(match.group(1)), unescape(match.group(2)))] = int(match.group(5))
                continue
            match = INSTANCE.search(line)
            if match:
                instance = unescape(match.group(1))
                continue
            match = IOPATH.search(line)
            if match and instance == MUX:
                paths[(match.group(1), match.group(2))] = int(match.group(5))
    return wires, paths


def main(path):
    wires, paths = read(path)
    faults = []

    def wire(source, sink):
        value = wires.get((source, sink))
        if value is None:
            faults.append("no interconnect %s -> %s" % (source, sink))
            return 0
        return value

    to_buffer = wire(MUX + "/F", BUFFER + "/CLKI")
    for pin_name, mux_pin in PINS.items():
        into_mux = wire(pin_name + "$tr_io/O", "%s/%s" % (MUX, mux_pin))
        through = paths.get((mux_pin, "F"))
        if through is None:
            faults.append("no IOPATH %s F of the multiplexer" % mux_pin)
            through = 0
        for pll in PLLS:
            to_pll = wire(BUFFER + "/CLKO", "u_clocking.%s/CLKI" % pll)
            total = into_mux + through + to_buffer + to_pll
            print("reference %-9s -> %-9s %6.3f ns  (to mux %.3f, mux %.3f, to DCCA %.3f, to PLL %.3f)" % (
                pin_name, pll, total / 1000, into_mux / 1000, through / 1000, to_buffer / 1000, to_pll / 1000))
    for pll in PLLS + ("eth_pll",):
        feedback = wire("u_clocking.%s/CLKOP" % pll, "u_clocking.%s/CLKFB" % pll)
        print("feedback  %-9s %6.3f ns" % (pll, feedback / 1000))
    for fault in faults:
        print("ref_path: %s" % fault)
    return 1 if faults else 0


if __name__ == "__main__":
    if len(sys.argv) != 2:
        sys.exit("usage: ref_path.py ROUTED_SDF")
    sys.exit(main(sys.argv[1]))
