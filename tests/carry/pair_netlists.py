#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# pair_netlists.py  Two netlists as gold and gate for an equivalence run
# ----------------------------------------------------------------------------
import json
import sys

raw, rebuilt, top, out = sys.argv[1:5]
gold = json.load(open(raw))["modules"][top]
gate = json.load(open(rebuilt))["modules"][top]

# Yosys refuses an output port tied to x, which nextpnr reads as unconnected
fresh = 1 + max(b for m in (gold, gate) for c in m["cells"].values()
                for bits in c["connections"].values() for b in bits if not isinstance(b, str))
for module in (gold, gate):
    for cell in module["cells"].values():
        for port, bits in cell["connections"].items():
            if cell["port_directions"].get(port) == "output":
                for i, b in enumerate(bits):
                    if b == "x":
                        bits[i] = fresh
                        fresh += 1

json.dump({"modules": {"gold": gold, "gate": gate}}, open(out, "w"))
