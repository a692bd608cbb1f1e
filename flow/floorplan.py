# ----------------------------------------------------------------------------
# floorplan.py  Block RAM sites of the readout buffers
# ----------------------------------------------------------------------------
# Run by nextpnr-ecp5 with --pre-place. The readout keeps 34 block RAMs of
# 113 to 612 bits width side by side. Left to the placer they spread over
# all four block RAM rows, and every address and data net of the buffers
# then crosses the die. They are given consecutive sites of the row at
# Y = 70 from X = 30, between the planes below and the fitters above.

ROW = 70
FIRST_X = 30

sites = []
for bel in ctx.getBels():
    if ctx.getBelType(bel) == "DP16KD":
        loc = ctx.getBelLocation(bel)
        if loc.y == ROW and loc.x >= FIRST_X:
            sites.append((loc.x, loc.z, bel))
sites.sort()

names = []
for name, cell in ctx.cells:
    if cell.type == "DP16KD" and name.startswith("u_readout."):
        names.append(name)
names.sort()

if len(names) > len(sites):
    raise SystemExit("floorplan: %d readout block RAMs for %d sites" % (len(names), len(sites)))
for name, site in zip(names, sites):
    ctx.cells[name].setAttr("BEL", site[2])
print("floorplan: %d readout block RAMs from %s to %s" % (len(names), sites[0][2], sites[len(names) - 1][2]))
