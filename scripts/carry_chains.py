#!/usr/bin/env python3
"""Re-pack the CCU2C carry chains of a synthesized netlist (Yosys JSON).

nextpnr-ecp5 0.11.1 adds a whole CCU2C in front of every chain whose carry
input is connected (a constant included) and a whole CCU2C behind every
chain whose last carry output is connected, used or not. Yosys's arithmetic
mapping connects both ends of every chain, so each chain costs four logic
cells more than its own halves.

This script builds each chain again from its halves:
  - a carry generator half in front, whose LUT4 is zero for every input, so
    that its carry output is its LUT2 (the constant or the old carry input
    net) and does not depend on the carry entering the slice;
  - the chain's own halves, with trailing halves that drive nothing dropped
    when the last carry output is unused;
  - a carry output half behind, whose LUT4 is zero, so that its sum output
    is the carry, when the last carry output has a user;
  - pairs of halves as CCU2C, the last one padded with an idle half, the
    first carry input and the last carry output left unconnected.
No feed-in or feed-out cell is then needed. The half model is that of the
CCU2C simulation model of the Yosys ECP5 library:
  S = LUT4 ^ CIN, COUT = LUT4 ? CIN : LUT2(A, B) (INJECT1 = "NO").

Every rebuilt chain is compared with the chain it replaces by evaluating
both on random and corner input vectors, and the script fails on the first
difference. --plant-fault writes a wrong carry generator into the first
rebuilt chain, which the comparison must find; with --no-check as well the
faulty netlist is written for an outside equivalence check to find.

Usage: carry_chains.py IN.json OUT.json [--report FILE] [--plant-fault] [--no-check]
"""

import argparse
import json
import random
import sys
from collections import defaultdict

HALF_PORTS = ("A", "B", "C", "D")


def bits_of(init):
    """INIT string (binary, MSB first) or int to int."""
    if isinstance(init, int):
        return init
    text = str(init)
    if set(text) <= {"0", "1"} and len(text) == 16:
        return int(text, 2)
    raise ValueError(f"unparsed INIT {init!r}")


def init_str(value):
    return format(value, "016b")


class Half:
    """One half of a CCU2C: INIT, inputs A-D, sum output S."""

    __slots__ = ("init", "ins", "s")

    def __init__(self, init, ins, s):
        self.init = init
        self.ins = ins      # list of 4 bits (int net ids or "0"/"1"/"x")
        self.s = s          # net id or "x"


def half_eval(half, values, cin):
    idx = 0
    for k, bit in enumerate(half.ins):
        if bit in ("0", "x"):
            v = 0
        elif bit == "1":
            v = 1
        else:
            v = values[bit]
        idx |= v << k
    lut4 = (half.init >> idx) & 1
    lut2 = (half.init >> (idx & 3)) & 1
    s = lut4 ^ cin
    cout = cin if lut4 else lut2
    return s, cout


def chain_eval(halves, values, cin):
    outs = {}
    carry = cin
    for half in halves:
        s, carry = half_eval(half, values, carry)
        if half.s != "x":
            outs[half.s] = s
    return outs, carry


def process_module(name, module, next_bit, stats, plant, check):
    cells = module.get("cells", {})
    users = defaultdict(int)
    for cell in cells.values():
        dirs = cell.get("port_directions", {})
        for port, conn in cell["connections"].items():
            if dirs.get(port) != "output":
                for bit in conn:
                    if not isinstance(bit, str):
                        users[bit] += 1
    for port in module.get("ports", {}).values():
        if port["direction"] != "input":
            for bit in port["bits"]:
                if not isinstance(bit, str):
                    users[bit] += 1

    ccu = {n: c for n, c in cells.items() if c["type"] == "CCU2C"}
    by_cin = {}
    for n, c in ccu.items():
        b = c["connections"]["CIN"][0]
        if not isinstance(b, str):
            by_cin[b] = n
    nxt = {}
    for n, c in ccu.items():
        b = c["connections"]["COUT"][0]
        if not isinstance(b, str) and b in by_cin and users[b] == 1:
            nxt[n] = by_cin[b]
    has_prev = set(nxt.values())
    starts = sorted(n for n in ccu if n not in has_prev)

    new_cells = {}
    removed = []
    for start in starts:
        chain = [start]
        while chain[-1] in nxt:
            chain.append(nxt[chain[-1]])
        first = ccu[chain[0]]["connections"]
        last = ccu[chain[-1]]["connections"]
        cin = first["CIN"][0]
        cout = last["COUT"][0]
        cout_used = not isinstance(cout, str) and users[cout] > 0

        halves = []
        skip = False
        for n in chain:
            c = ccu[n]
            p = c["parameters"]
            if p.get("INJECT1_0", "NO") != "NO" or p.get("INJECT1_1", "NO") != "NO":
                skip = True
                break
            conn = c["connections"]
            for k in (0, 1):
                ins = [conn.get(f"{x}{k}", ["0"])[0] for x in HALF_PORTS]
                s = conn[f"S{k}"][0]
                if not isinstance(s, str) and users[s] == 0:
                    s = "x"
                halves.append(Half(bits_of(p[f"INIT{k}"]), ins, s))
        if skip:
            stats["skipped"] += 1
            continue

        # Cells nextpnr would add to this chain as it stands
        before = 2 * len(chain)
        if cin != "x":
            before += 2
        if cout != "x":
            before += 2

        body = list(halves)
        if not cout_used:
            while body and body[-1].s == "x":
                body.pop()
        if not body and not cout_used:
            # Nothing of the chain is read; leave it for the tools to remove
            stats["skipped"] += 1
            continue

        rebuilt = []
        if cin == "1":
            rebuilt.append(Half(0x000F, ["0", "0", "1", "1"], "x"))
        elif cin in ("0", "x"):
            rebuilt.append(Half(0x0000, ["0", "0", "1", "1"], "x"))
        else:
            rebuilt.append(Half(0x000A, [cin, "0", "1", "1"], "x"))
        rebuilt.extend(body)
        if cout_used:
            rebuilt.append(Half(0x0000, ["0", "0", "0", "0"], cout))
        if len(rebuilt) % 2:
            rebuilt.append(Half(0x0000, ["0", "0", "0", "0"], "x"))

        # Compare the rebuilt chain with the old one
        inputs = set()
        for h in halves:
            for b in h.ins:
                if not isinstance(b, str):
                    inputs.add(b)
        if not isinstance(cin, str):
            inputs.add(cin)
        inputs = sorted(inputs)
        rng = random.Random(len(inputs) * 7919 + len(halves))
        vectors = [{b: 0 for b in inputs}, {b: 1 for b in inputs}]
        for _ in range(96):
            vectors.append({b: rng.getrandbits(1) for b in inputs})
        for k in range(len(inputs)):
            vectors.append({b: int(i == k) for i, b in enumerate(inputs)})
        if plant and stats["rebuilt"] == 0:
            rebuilt[0] = Half(rebuilt[0].init ^ 0x0003, rebuilt[0].ins, rebuilt[0].s)
        check_halves = rebuilt
        for vec in vectors if check else []:
            old_cin = 0
            if cin == "1":
                old_cin = 1
            elif not isinstance(cin, str):
                old_cin = vec[cin]
            old_out, old_cout = chain_eval(halves, vec, old_cin)
            for garbage in (0, 1):
                new_out, new_cout = chain_eval(check_halves, vec, garbage)
                for bit, val in new_out.items():
                    if bit == cout:
                        if val != old_cout:
                            raise SystemExit(f"carry_chains.py: {name}: chain at {start}: carry output differs")
                    elif old_out.get(bit) != val:
                        raise SystemExit(f"carry_chains.py: {name}: chain at {start}: sum {bit} differs")
                for bit, val in old_out.items():
                    if bit not in new_out:
                        raise SystemExit(f"carry_chains.py: {name}: chain at {start}: sum {bit} lost")
        if cout_used and cout not in {h.s for h in rebuilt}:
            raise SystemExit(f"carry_chains.py: {name}: chain at {start}: carry output lost")

        # Emit the rebuilt cells
        template = ccu[chain[0]]
        carry = "x"
        pairs = [rebuilt[i:i + 2] for i in range(0, len(rebuilt), 2)]
        for i, (h0, h1) in enumerate(pairs):
            conn = {"CIN": [carry]}
            for k, h in ((0, h0), (1, h1)):
                for x, b in zip(HALF_PORTS, h.ins):
                    conn[f"{x}{k}"] = [b if b != "x" else "0"]
                conn[f"S{k}"] = [h.s]
            if i + 1 < len(pairs):
                carry = next_bit[0]
                next_bit[0] += 1
                conn["COUT"] = [carry]
            else:
                conn["COUT"] = ["x"]
            new_cells[f"{start}$rechain{i}"] = {
                "hide_name": 1,
                "type": "CCU2C",
                "parameters": {
                    "INIT0": init_str(h0.init),
                    "INIT1": init_str(h1.init),
                    "INJECT1_0": "NO",
                    "INJECT1_1": "NO",
                },
                "attributes": dict(template.get("attributes", {})),
                "port_directions": dict(template["port_directions"]),
                "connections": conn,
            }
        removed.extend(chain)
        stats["rebuilt"] += 1
        stats["cells_before"] += before
        stats["cells_after"] += 2 * len(pairs)

    for n in removed:
        del cells[n]
    cells.update(new_cells)


def main():
    ap = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    ap.add_argument("src")
    ap.add_argument("dst")
    ap.add_argument("--report")
    ap.add_argument("--sim-json",
                    help="also write the design with open outputs on nets of their own, "
                         "for Yosys and the simulators, which refuse an output tied to x")
    ap.add_argument("--plant-fault", action="store_true",
                    help="write a wrong carry generator in the first rebuilt chain")
    ap.add_argument("--no-check", action="store_true",
                    help="skip the comparison, to test an outside equivalence check")
    args = ap.parse_args()

    design = json.load(open(args.src))
    modules = design.get("modules")
    if not modules:
        raise SystemExit("carry_chains.py: no modules in the netlist")
    top_bit = 0
    for module in modules.values():
        for net in module.get("netnames", {}).values():
            for b in net["bits"]:
                if not isinstance(b, str):
                    top_bit = max(top_bit, b)
        for cell in module.get("cells", {}).values():
            for conn in cell["connections"].values():
                for b in conn:
                    if not isinstance(b, str):
                        top_bit = max(top_bit, b)
    next_bit = [top_bit + 1]

    # Instances per module, so that the logic-cell figures count every copy
    stats_all = {}
    for name, module in modules.items():
        if module.get("attributes", {}).get("blackbox") or module.get("attributes", {}).get("whitebox"):
            continue
        if name in ("CCU2C", "LUT4") or name.endswith("\\CCU2C"):
            continue
        stats = defaultdict(int)
        process_module(name, module, next_bit, stats, args.plant_fault, not args.no_check)
        stats_all[name] = stats

    # Yosys keeps one module per kept-hierarchy instance here, so every
    # module is counted once; a module used twice would be counted once.
    users = defaultdict(int)
    for name, module in modules.items():
        for cell in module.get("cells", {}).values():
            if cell["type"] in modules:
                users[cell["type"]] += 1
    shared = [n for n, k in users.items() if k > 1 and stats_all.get(n, {}).get("rebuilt")]
    total = defaultdict(int)
    for name, stats in stats_all.items():
        for k, v in stats.items():
            total[k] += v
    lines = [
        f"chains rebuilt: {total['rebuilt']}",
        f"chains left as they were: {total['skipped']}",
        f"carry-mode logic cells of the rebuilt chains with the packer's feed cells: {total['cells_before']}",
        f"carry-mode logic cells of the rebuilt chains: {total['cells_after']}",
    ]
    if shared:
        lines.append("modules instantiated more than once (counted once): " + ", ".join(shared))
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if args.report:
        open(args.report, "w").write(text)
    json.dump(design, open(args.dst, "w"))

    if args.sim_json:
        for module in modules.values():
            for cell in module.get("cells", {}).values():
                dirs = cell.get("port_directions", {})
                for port, conn in cell["connections"].items():
                    if dirs.get(port) == "output":
                        for i, bit in enumerate(conn):
                            if bit == "x":
                                conn[i] = next_bit[0]
                                next_bit[0] += 1
        json.dump(design, open(args.sim_json, "w"))


if __name__ == "__main__":
    main()
