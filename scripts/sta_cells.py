#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# sta_cells.py  Liberty, netlist and SDF for OpenSTA from nextpnr
# ----------------------------------------------------------------------------
"""Usage: sta_cells.py ROUTED_JSON NEXTPNR_SDF OUT_DIR

Writes OUT_DIR/cells.lib, OUT_DIR/routed.v and OUT_DIR/routed.sdf, all
generated from the routed netlist and the SDF that nextpnr wrote for it.
"""
import collections
import json
import os
import re
import sys

# ----------------------------------------------------------------------------
# Cell variants
# ----------------------------------------------------------------------------
# One Liberty cell holds the arcs of one configuration only, because an arc
# that exists in another mode would otherwise be timed with no SDF value,
# that is as a zero delay. A block RAM's data widths are part of its
# configuration: nextpnr times the DOA outputs of a 36-bit block from CLKB,
# its read clock, and those of a narrower block from CLKA.
VARIANT_PARAMETERS = {
    "TRELLIS_COMB": ["MODE", "WCKMUX"],
    "TRELLIS_FF": ["CLKMUX"],
    "IOLOGIC": ["MODE"],
    "SIOLOGIC": ["MODE"],
    "DP16KD": ["REGMODE_A", "REGMODE_B", "DATA_WIDTH_A", "DATA_WIDTH_B"],
    "MULT18X18D": ["REG_INPUTA_CLK", "REG_INPUTB_CLK", "REG_PIPELINE_CLK", "REG_OUTPUT_CLK"],
}
DEFAULT_MODE = {"TRELLIS_COMB": "LOGIC"}

# Clock buffers pass a clock without inverting it.
CLOCK_BUFFERS = {"DCCA", "TRELLIS_IO", "ECLKSYNCB", "TRELLIS_ECLKBUF", "CLKDIVF", "ECLKBRIDGECS"}

# Clock-tree arcs that nextpnr times as zero and leaves out of the SDF. They
# carry the clocks from the pins and PLLs to the registers at zero delay.
ZERO_ARCS = {
    "TRELLIS_IO": [("B", "O"), ("I", "B")],
    "ECLKSYNCB": [("ECLKI", "ECLKO")],
    "TRELLIS_ECLKBUF": [("ECLKI", "ECLKO")],
    "CLKDIVF": [("CLKI", "CDIVX")],
    "ECLKBRIDGECS": [("CLK0", "ECSOUT"), ("CLK1", "ECSOUT")],
}


# nextpnr gives every I/O logic input a fixed 0.1 ns setup and zero hold. Its
# timing database holds no hold figure for most of these pins, so a hold of
# 0.30 ns is assumed, above every I/O logic hold in that database (0.258 ns).
ASSUMED_HOLD_PS = {"IOLOGIC": 300.0, "SIOLOGIC": 300.0}


def variant_name(cell):
    kind = cell["type"]
    values = []
    for parameter in VARIANT_PARAMETERS.get(kind, []):
        value = str(cell["parameters"].get(parameter, "")).strip()
        if not value and parameter == "MODE":
            value = DEFAULT_MODE.get(kind, "")
        if re.fullmatch(r"[01]{32}", value):
            value = str(int(value, 2))
        if value:
            values.append(re.sub(r"[^A-Za-z0-9]", "_", value))
    return "_".join([kind] + values)


# ----------------------------------------------------------------------------
# SDF reading
# ----------------------------------------------------------------------------
TRIPLE = r"\((-?[0-9.]+):(-?[0-9.]+):(-?[0-9.]+)\)"
SDF_LINES = [
    ("open", re.compile(r"^\(DELAYFILE$")),
    ("header", re.compile(r'^\((SDFVERSION|DESIGN|VENDOR|PROGRAM) "[^"]*"\)$')),
    ("divider", re.compile(r"^\(DIVIDER /\)$")),
    ("timescale", re.compile(r"^\(TIMESCALE 1ps\)$")),
    ("cell", re.compile(r"^\(CELL$")),
    ("celltype", re.compile(r'^\(CELLTYPE "([^"]+)"\)$')),
    ("instance", re.compile(r"^\(INSTANCE ?(.*)\)$")),
    ("delay", re.compile(r"^\(DELAY$")),
    ("absolute", re.compile(r"^\(ABSOLUTE$")),
    ("timingcheck", re.compile(r"^\(TIMINGCHECK$")),
    ("interconnect", re.compile(r"^\(INTERCONNECT (\S+) (\S+) " + TRIPLE + " " + TRIPLE + r"\)$")),
    ("iopath", re.compile(r"^\(IOPATH (\S+) (\S+) " + TRIPLE + " " + TRIPLE + r"\)$")),
    ("setuphold", re.compile(r"^\(SETUPHOLD \((posedge|negedge) (\S+)\) \((posedge|negedge) (\S+)\) "
                             + TRIPLE + " " + TRIPLE + r"\)$")),
    ("close", re.compile(r"^\)$")),
]


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def split_pin(path):
    match = re.match(r"^(.*[^\\])/([^/]+)$", path)
    if not match:
        raise ValueError(f"no cell/port divider in {path}")
    return unescape(match.group(1)), unescape(match.group(2))


def read_sdf(path, cells, variant_of):
    timed_pins = collections.defaultdict(set)
    driven_pins = collections.defaultdict(set)
    arcs = collections.defaultdict(set)
    checks = collections.defaultdict(set)
    instances_seen = set()
    faults = []
    interconnects = 0
    celltype = None
    instance = None
    with open(path) as handle:
        for number, raw in enumerate(handle, 1):
            line = raw.strip()
            if not line:
                continue
            for kind, pattern in SDF_LINES:
                match = pattern.match(line)
                if match:
                    break
            else:
                faults.append(f"{path}:{number}: unparsed line: {line[:120]}")
                continue

            if kind == "celltype":
                celltype = match.group(1)
            elif kind == "instance":
                name = unescape(match.group(1).strip())
                if not name:
                    instance = None
                    continue
                if name not in cells:
                    faults.append(f"{path}:{number}: instance {name} not in the netlist")
                    instance = None
                    continue
                if cells[name]["type"] != celltype:
                    faults.append(f"{path}:{number}: {name} is {cells[name]['type']} in the netlist, {celltype} in the SDF")
                instance = name
                instances_seen.add(name)
            elif kind == "iopath":
                if instance is None:
                    faults.append(f"{path}:{number}: IOPATH outside a cell instance")
                    continue
                source, sink = unescape(match.group(1)), unescape(match.group(2))
                arcs[variant_of[instance]].add((source, sink))
                timed_pins[instance].update((source, sink))
                driven_pins[instance].add(sink)
            elif kind == "setuphold":
                if instance is None:
                    faults.append(f"{path}:{number}: SETUPHOLD outside a cell instance")
                    continue
                data_edge, data, clock_edge, clock = match.group(1, 2, 3, 4)
                checks[variant_of[instance]].add((unescape(data), data_edge, unescape(clock), clock_edge))
                timed_pins[instance].update((unescape(data), unescape(clock)))
            elif kind == "interconnect":
                interconnects += 1
                for pin in (match.group(1), match.group(2)):
                    cell, port = split_pin(pin)
                    if cell not in cells or port not in cells[cell]["connections"]:
                        faults.append(f"{path}:{number}: INTERCONNECT pin {pin} not in the netlist")
    missing = set(cells) - instances_seen
    for name in sorted(missing)[:20]:
        faults.append(f"{path}: cell {name} ({cells[name]['type']}) has no CELL entry")
    return arcs, checks, interconnects, timed_pins, driven_pins, faults


# Connected inputs that end in a cell with neither an arc nor a check in the
# SDF. Each listed pin is untimed in nextpnr too and is reported by count, as
# is an input of a cell whose outputs are all unused (the top of a carry
# chain).
UNTIMED_INPUTS = {
    "EHXPLLL": {"CLKI", "CLKFB", "RST", "STDBY", "PHASESEL", "PHASEDIR", "PHASESTEP",
                "PHASELOADREG", "PLLWAKESYNC", "ENCLKOP", "ENCLKOS", "ENCLKOS2", "ENCLKOS3"},
    "CLKDIVF": {"CLKI", "RST", "ALIGNWD"},
    "ECLKSYNCB": {"ECLKI", "STOP"},
    "TRELLIS_ECLKBUF": {"ECLKI"},
    "ECLKBRIDGECS": {"CLK0", "CLK1", "SEL"},
    "DCCA": {"CE"},
    "TRELLIS_IO": {"B", "I", "T", "IOLDO", "IOLTO"},
    "IOLOGIC": {"ECLK", "PADDI"},
    "SIOLOGIC": {"PADDI"},
}


def untimed_inputs(cells, timed_pins):
    allowed = collections.Counter()
    faults = []

    # Constant drivers are LUTs with no input in use
    constant_bits = set()
    for name, cell in cells.items():
        ports = [(port, bits) for port, bits in cell["connections"].items() if bits]
        if cell["type"] == "TRELLIS_COMB" and all(cell["port_directions"][port] == "output" for port, _ in ports):
            for port, bits in ports:
                constant_bits.update(bit for bit in bits if isinstance(bit, int))

    for name, cell in cells.items():
        outputs = [port for port, bits in cell["connections"].items()
                   if bits and cell["port_directions"].get(port) != "input"]
        for port, bits in cell["connections"].items():
            if not bits or cell["port_directions"].get(port) == "output":
                continue
            if port in timed_pins.get(name, ()):
                continue
            stem = port.rstrip("0123456789")
            if port in UNTIMED_INPUTS.get(cell["type"], ()) or stem in UNTIMED_INPUTS.get(cell["type"], ()):
                allowed[(cell["type"], stem, "")] += 1
            elif outputs == [port] or not outputs:
                allowed[(cell["type"], stem, ", no output in use")] += 1
            elif all(bit in constant_bits or isinstance(bit, str) for bit in bits):
                allowed[(cell["type"], stem, ", tied to a constant")] += 1
            else:
                faults.append(f"input {name}/{port} ({cell['type']}) has no arc and no check in the SDF")
    return allowed, faults


# Connected outputs that no arc of their own instance in the SDF reaches. A
# variant takes its arcs from every instance, so an arc missing from one
# instance is reported by OpenSTA as unannotated, but an arc missing from
# every instance of a variant would leave the output untimed without a word.
# The outputs listed here are driven by the clock network, which nextpnr
# times from the clock sources, or by cells that nextpnr does not time.
UNTIMED_OUTPUTS = {
    "EHXPLLL": {"CLKOP", "CLKOS", "CLKOS2", "CLKOS3", "LOCK", "INTLOCK", "REFCLK", "CLKINTFB"},
    "OSCG": {"OSC"},
    # Output register to the pad: pad paths are outside the analysis
    "IOLOGIC": {"IOLDO", "IOLTO"},
    "SIOLOGIC": {"IOLDO", "IOLTO"},
}

# A distributed RAM write slice passes each write address and data bit from
# one input, and nextpnr writes the arc only when that input is in use; with
# the input unused the output is a constant.
RAMW_SOURCE = {"WADO0": "D0", "WADO1": "B0", "WADO2": "C0", "WADO3": "A0",
               "WDO0": "C1", "WDO1": "A1", "WDO2": "D1", "WDO3": "B1"}


def untimed_outputs(cells, driven_pins):
    allowed = collections.Counter()
    faults = []
    for name, cell in cells.items():
        kind = cell["type"]
        zero_sinks = {sink for _, sink in ZERO_ARCS.get(kind, [])}
        inputs = [port for port, bits in cell["connections"].items()
                  if bits and cell["port_directions"].get(port) == "input"]
        for port, bits in cell["connections"].items():
            if not bits or cell["port_directions"].get(port) == "input":
                continue
            if port in driven_pins.get(name, ()) or port in zero_sinks:
                continue
            stem = port.rstrip("0123456789")
            if port in UNTIMED_OUTPUTS.get(kind, ()) or stem in UNTIMED_OUTPUTS.get(kind, ()):
                allowed[(kind, stem, "")] += 1
            elif not inputs:
                allowed[(kind, stem, ", no input in use")] += 1
            elif kind == "TRELLIS_COMB" and port == "F" and not set(inputs) & {"A", "B", "C", "D"}:
                allowed[(kind, stem, ", a LUT with no input in use")] += 1
            elif kind == "TRELLIS_RAMW" and port in RAMW_SOURCE and RAMW_SOURCE[port] not in inputs:
                allowed[(kind, port, f", {RAMW_SOURCE[port]} not in use")] += 1
            else:
                faults.append(f"output {name}/{port} ({kind}) has no arc in the SDF")
    return allowed, faults


def escape(name):
    return re.sub(r"([^A-Za-z0-9_])", r"\\\1", name)


# nextpnr escapes only a few characters, and OpenSTA takes an unescaped dot
# as a divider or a number, so every name is escaped again in full.
def rewrite_sdf(source, target, variant_of, kind_of):
    celltype_line = None
    instance = None
    assumed = 0
    interconnect = SDF_LINES[[kind for kind, _ in SDF_LINES].index("interconnect")][1]
    setuphold = SDF_LINES[[kind for kind, _ in SDF_LINES].index("setuphold")][1]
    with open(source) as handle, open(target, "w") as out:
        for raw in handle:
            stripped = raw.strip()
            indent = raw[:len(raw) - len(raw.lstrip())]
            if stripped.startswith("(CELLTYPE "):
                celltype_line = raw
                continue
            if stripped.startswith("(INSTANCE"):
                name = unescape(stripped[len("(INSTANCE"):-1].strip())
                instance = name
                if name in variant_of:
                    out.write(f'{indent}(CELLTYPE "{variant_of[name]}")\n')
                    out.write(f"{indent}(INSTANCE {escape(name)})\n")
                else:
                    out.write(celltype_line)
                    out.write(raw)
                continue
            match = interconnect.match(stripped)
            if match:
                pins = []
                for pin in match.group(1, 2):
                    cell, port = split_pin(pin)
                    pins.append(f"{escape(cell)}/{escape(port)}")
                delays = stripped.split(" ", 3)[3]
                out.write(f"{indent}(INTERCONNECT {pins[0]} {pins[1]} {delays}\n")
                continue
            match = setuphold.match(stripped)
            if match and kind_of.get(instance) in ASSUMED_HOLD_PS:
                floor = ASSUMED_HOLD_PS[kind_of[instance]]
                hold = [max(float(value), floor) for value in match.group(8, 9, 10)]
                if hold != [float(value) for value in match.group(8, 9, 10)]:
                    assumed += 1
                head = stripped[:stripped.rindex(" (")]
                out.write(f"{indent}{head} ({hold[0]:g}:{hold[1]:g}:{hold[2]:g}))\n")
                continue
            out.write(raw)
    return assumed


# ----------------------------------------------------------------------------
# Liberty writing
# ----------------------------------------------------------------------------
def scalar(group, value="0"):
    return f'{group} (scalar) {{ values ("{value}"); }}'


def write_liberty(path, variants, arcs, checks):
    lines = [
        "/* cells.lib  Generated by scripts/sta_cells.py from the routed netlist and its SDF */",
        "library (nextpnr_ecp5_sdf) {",
        "  delay_model : table_lookup;",
        '  time_unit : "1ns";',
        '  voltage_unit : "1V";',
        '  current_unit : "1mA";',
        '  pulling_resistance_unit : "1kohm";',
        '  leakage_power_unit : "1nW";',
        "  capacitive_load_unit (1, pf);",
        "  nom_process : 1;",
        "  nom_voltage : 1.1;",
        "  nom_temperature : 25;",
        "  slew_lower_threshold_pct_rise : 20;",
        "  slew_upper_threshold_pct_rise : 80;",
        "  slew_lower_threshold_pct_fall : 20;",
        "  slew_upper_threshold_pct_fall : 80;",
        "  input_threshold_pct_rise : 50;",
        "  input_threshold_pct_fall : 50;",
        "  output_threshold_pct_rise : 50;",
        "  output_threshold_pct_fall : 50;",
        "  default_max_transition : 10;",
    ]
    for name in sorted(variants):
        kind, directions = variants[name]
        cell_checks = checks.get(name, set())
        cell_arcs = set(arcs.get(name, set()))
        zero = [(a, b) for a, b in ZERO_ARCS.get(kind, []) if a in directions and b in directions]

        clock_edges = collections.defaultdict(set)
        for data, data_edge, clock, clock_edge in cell_checks:
            clock_edges[clock].add(clock_edge)
        for clock, edges in clock_edges.items():
            if len(edges) != 1:
                raise ValueError(f"{name}: clock {clock} checked on both edges")

        lines.append(f"  cell ({name}) {{")
        for pin in sorted(directions):
            lines.append(f"    pin ({pin}) {{")
            lines.append(f"      direction : {directions[pin]};")
            if directions[pin] != "output":
                lines.append("      capacitance : 0;")
            if pin in clock_edges:
                lines.append("      clock : true;")

            # Setup and hold
            by_clock = collections.defaultdict(set)
            for data, data_edge, clock, clock_edge in cell_checks:
                if data == pin:
                    by_clock[(clock, clock_edge)].add(data_edge)
            for (clock, clock_edge), data_edges in sorted(by_clock.items()):
                suffix = "rising" if clock_edge == "posedge" else "falling"
                for role in ("setup", "hold"):
                    lines.append("      timing () {")
                    lines.append(f'        related_pin : "{clock}";')
                    lines.append(f"        timing_type : {role}_{suffix};")
                    if "posedge" in data_edges:
                        lines.append("        " + scalar("rise_constraint"))
                    if "negedge" in data_edges:
                        lines.append("        " + scalar("fall_constraint"))
                    lines.append("      }")

            # Delay arcs into this pin
            for source, sink in sorted(cell_arcs | set(zero)):
                if sink != pin:
                    continue
                lines.append("      timing () {")
                lines.append(f'        related_pin : "{source}";')
                if source in clock_edges:
                    edge = clock_edges[source].copy().pop()
                    lines.append(f"        timing_type : {'rising_edge' if edge == 'posedge' else 'falling_edge'};")
                else:
                    sense = "positive_unate" if kind in CLOCK_BUFFERS else "non_unate"
                    lines.append("        timing_type : combinational;")
                    lines.append(f"        timing_sense : {sense};")
                for group in ("cell_rise", "cell_fall", "rise_transition", "fall_transition"):
                    lines.append("        " + scalar(group))
                lines.append("      }")
            lines.append("    }")
        lines.append("  }")
    lines.append("}")
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")


# ----------------------------------------------------------------------------
# Verilog writing
# ----------------------------------------------------------------------------
def identifier(name):
    if re.search(r"\s", name):
        raise ValueError(f"name with white space: {name!r}")
    return "\\" + name + " "


def write_verilog(path, top_name, top):
    bit_names = {}
    port_lines = []
    port_names = []
    for name, port in top["ports"].items():
        bits = port["bits"]
        width = len(bits)
        direction = {"input": "input", "output": "output", "inout": "inout"}[port["direction"]]
        port_names.append(identifier(name))
        if width == 1:
            port_lines.append(f"  {direction} {identifier(name)};")
            bit_names[bits[0]] = identifier(name)
        else:
            port_lines.append(f"  {direction} [{width - 1}:0] {identifier(name)};")
            for index, bit in enumerate(bits):
                bit_names.setdefault(bit, f"{identifier(name)}[{index}]")

    wires = []
    used = set(bit_names.values())
    for name, net in sorted(top["netnames"].items()):
        for index, bit in enumerate(net["bits"]):
            if isinstance(bit, int) and bit not in bit_names:
                wire = identifier(name if len(net["bits"]) == 1 else f"{name}[{index}]")
                if wire in used:
                    continue
                used.add(wire)
                bit_names[bit] = wire
                wires.append(f"  wire {wire};")

    def expression(bits):
        parts = []
        for bit in bits:
            if bit in ("0", "1"):
                parts.append(f"1'b{bit}")
            elif bit in ("x", "z"):
                parts.append(f"1'b{bit}")
            else:
                if bit not in bit_names:
                    bit_names[bit] = f"n{bit}"
                    wires.append(f"  wire n{bit};")
                parts.append(bit_names[bit])
        return parts[0] if len(parts) == 1 else "{" + ", ".join(reversed(parts)) + "}"

    instances = []
    for name, cell in top["cells"].items():
        connections = []
        for port, bits in cell["connections"].items():
            if bits:
                connections.append(f"    .{port}({expression(bits)})")
        instances.append(f"  {cell['sta_type']} {identifier(name)} (\n" + ",\n".join(connections) + "\n  );")

    with open(path, "w") as out:
        out.write("// routed.v  Generated by scripts/sta_cells.py from the routed netlist\n")
        out.write(f"module {top_name} (" + ", ".join(port_names) + ");\n")
        out.write("\n".join(port_lines) + "\n")
        out.write("\n".join(wires) + "\n")
        out.write("\n".join(instances) + "\n")
        out.write("endmodule\n")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main(argv):
    if len(argv) != 3:
        sys.exit(__doc__)
    routed, sdf, out_dir = argv
    os.makedirs(out_dir, exist_ok=True)

    design = json.load(open(routed))
    tops = [name for name, module in design["modules"].items()
            if int(str(module.get("attributes", {}).get("top", "0")), 2) == 1]
    if len(tops) != 1:
        sys.exit(f"sta_cells: expected one top module, found {tops}")
    top_name = tops[0]
    top = design["modules"][top_name]
    cells = top["cells"]

    variant_of = {}
    variants = {}
    for name, cell in cells.items():
        variant = variant_name(cell)
        cell["sta_type"] = variant
        variant_of[name] = variant
        kind, directions = variants.setdefault(variant, (cell["type"], {}))
        for port, direction in cell["port_directions"].items():
            if directions.setdefault(port, direction) != direction:
                sys.exit(f"sta_cells: {variant}.{port} is both {directions[port]} and {direction}")

    arcs, checks, interconnects, timed_pins, driven_pins, faults = read_sdf(sdf, cells, variant_of)
    allowed, dead = untimed_inputs(cells, timed_pins)
    faults += dead
    allowed_out, dead = untimed_outputs(cells, driven_pins)
    faults += dead
    for fault in faults[:40]:
        print(f"sta_cells: {fault}")
    if faults:
        print(f"sta_cells: {len(faults)} faults in {sdf}")
        return 1

    write_liberty(os.path.join(out_dir, "cells.lib"), variants, arcs, checks)
    write_verilog(os.path.join(out_dir, "routed.v"), top_name, top)
    kind_of = {name: cell["type"] for name, cell in cells.items()}
    assumed = rewrite_sdf(sdf, os.path.join(out_dir, "routed.sdf"), variant_of, kind_of)

    pins = {name: [cell["type"], sorted(port for port, bits in cell["connections"].items() if bits)]
            for name, cell in cells.items()}
    with open(os.path.join(out_dir, "pins.json"), "w") as out:
        json.dump({"top": top_name, "cells": pins}, out)

    for (kind, pin, reason), count in sorted(allowed.items()):
        print(f"sta_cells: untimed input {kind}.{pin}{reason}, {count} connected")
    for (kind, pin, reason), count in sorted(allowed_out.items()):
        print(f"sta_cells: untimed output {kind}.{pin}{reason}, {count} connected")
    counts = collections.Counter(variant_of.values())
    print(f"sta_cells: design {top_name}, {len(cells)} cells, {interconnects} interconnects")
    print(f"sta_cells: {assumed} I/O logic hold checks raised to the assumed {ASSUMED_HOLD_PS['IOLOGIC']:g} ps")
    print(f"{'Cell':<36} {'Count':>7} {'Arcs':>6} {'Checks':>7}")
    for name in sorted(variants):
        print(f"{name:<36} {counts[name]:>7} {len(arcs.get(name, ())):>6} {len(checks.get(name, ())):>7}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
