#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_start.py  Check that every flip-flop has a defined start
# ----------------------------------------------------------------------------
"""Reads the flip-flops without a set or reset that synthesis writes after
gate mapping (flow/synth.sh), with the wires on their outputs. Every output
bit must carry an initial value of 0 or 1. Exit status 1 names the bits
that have none."""

import argparse
import json
import re
import sys

NO_RESET = {"$_DFF_P_", "$_DFF_N_", "$_DFFE_PP_", "$_DFFE_PN_", "$_DFFE_NP_", "$_DFFE_NN_",
            "$_DLATCH_P_", "$_DLATCH_N_"}

# Yosys emulates the read-during-write rule of a block RAM with registers of
# the last write's data and address. They are passed over, because they are
# used only once the one-bit write flag beside them is set. The flag itself
# is checked.
EMULATION = re.compile(r"^\$auto\$mem\.cc:\d+:emulate_(read_first|transparency)\$\d+$")


def ranges(indices):
    indices = sorted(set(indices))
    spans = []
    start = last = indices[0]
    for index in indices[1:]:
        if index != last + 1:
            spans.append((start, last))
            start = index
        last = index
    spans.append((start, last))
    return ",".join(str(a) if a == b else "%d:%d" % (b, a) for a, b in reversed(spans))


def wire_bits(module):
    named = {}
    started = set()
    for name, net in module.get("netnames", {}).items():
        bits = net["bits"]
        if EMULATION.match(name) and len(bits) > 1:
            started.update(bit for bit in bits if isinstance(bit, int))
            continue
        init = net.get("attributes", {}).get("init")
        if init is not None:
            if not isinstance(init, str) or len(init) != len(bits) or set(init) - set("01xz"):
                raise ValueError("wire %s: unreadable init %r" % (name, init))
            for bit, value in zip(bits, reversed(init)):
                if value in "01" and isinstance(bit, int):
                    started.add(bit)
        visible = not net.get("hide_name", 0)
        for index, bit in enumerate(bits):
            if isinstance(bit, int) and (visible or bit not in named):
                if bit not in named or named[bit][2] < visible:
                    named[bit] = (name, index + net.get("offset", 0), visible)
    return named, started


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report", help="JSON written by write_json -selected")
    args = parser.parse_args()

    try:
        with open(args.report) as handle:
            design = json.load(handle)
    except (OSError, ValueError) as error:
        print("check_start: cannot read %s: %s" % (args.report, error))
        return 1
    modules = design.get("modules")
    if not isinstance(modules, dict):
        print("check_start: %s holds no modules" % args.report)
        return 1

    checked = 0
    faults = {}
    try:
        for module_name, module in sorted(modules.items()):
            named, started = wire_bits(module)
            for cell_name, cell in module.get("cells", {}).items():
                kind = cell.get("type")
                if kind not in NO_RESET:
                    raise ValueError("cell %s of type %s was not selected as a flip-flop without reset"
                                     % (cell_name, kind))
                for bit in cell["connections"]["Q"]:
                    if not isinstance(bit, int):
                        continue
                    checked += 1
                    if bit in started:
                        continue
                    if bit not in named:
                        raise ValueError("cell %s drives a bit without a wire" % cell_name)
                    wire, index, _ = named[bit]
                    key = (module_name, wire, kind)
                    faults.setdefault(key, []).append(index)
    except (KeyError, TypeError, ValueError) as error:
        print("check_start: %s: %s" % (args.report, error))
        return 1

    for (module_name, wire, kind), indices in sorted(faults.items()):
        print("%s: %s[%s] (%s) has neither an initial value nor a reset"
              % (module_name, wire, ranges(indices), kind))
    bits = sum(len(indices) for indices in faults.values())
    print("check_start: %d flip-flop bits without reset, %d without an initial value" % (checked, bits))
    if checked == 0:
        print("check_start: no flip-flop in the report, so the selection found nothing")
        return 1
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
