# ----------------------------------------------------------------------------
# probe_clock_sites.py  List clock-select sites and their wires in nextpnr
# ----------------------------------------------------------------------------
# Run inside nextpnr-ecp5 as a pre-pack script on any small design, e.g.
#   nextpnr-ecp5 --85k --package CABGA554 --speed 8 --json t.json \
#       --pre-pack scripts/probe_clock_sites.py --pack-only

KINDS = ("ECLKBRIDGECS", "CLKDIVF", "ECLKSYNCB", "DCSC", "TRELLIS_ECLKBUF")

counts = {}
for bel in ctx.getBels():
    kind = str(ctx.getBelType(bel))
    counts[kind] = counts.get(kind, 0) + 1
    if kind in KINDS:
        print("SITE", kind, str(bel))
print("BEL TYPES", " ".join("%s:%d" % item for item in sorted(counts.items())))

for wire in ctx.getWires():
    name = str(wire)
    if "PLLREFCS" not in name:
        continue
    print("WIRE", name)
    for pip in ctx.getPipsDownhill(wire):
        print("    to  ", str(ctx.getPipDstWire(pip)))
    for pip in ctx.getPipsUphill(wire):
        print("    from", str(ctx.getPipSrcWire(pip)))
