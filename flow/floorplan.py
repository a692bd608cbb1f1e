# ----------------------------------------------------------------------------
# floorplan.py  Block RAM and multiplier sites of the units
# ----------------------------------------------------------------------------
# Run by nextpnr-ecp5 with --pre-place. Every block RAM and multiplier of the
# planes, translators, plane histograms, readout and fitters is given a
# site, so that the placer's first legalisation moves none of them and each
# unit is anchored beside its pins or its neighbours:
#
#   planes 1 and 2, 3 and 4   left end of the rows at Y = 70 and Y = 82
#   planes 5 and 6, 7 and 8   right end of the same rows
#   readout                   row at Y = 46 from X = 21
#   fitters                   row at Y = 22 from X = 56, towards the output
#                             pins on the right edge, with their multipliers
#                             in the rows at Y = 10 and Y = 34 above and
#                             below their block RAMs
#
# Each plane's buffer, translator table and strip histogram blocks share
# the plane's group of sites. The readout blocks are ordered by data: every
# latency buffer block sits beside the queue block that takes most of its
# read bits, found by tracing its data outputs through up to three cells.

READOUT_ROW = 46
READOUT_FIRST_X = 21
PLANE_ROWS = (70, 82)
PLANE_SITES = 12
FIT_RAM_ROW = 22
FIT_MULT_ROWS = (10, 34)
FIT_FIRST_X = 56
TRACE_DEPTH = 3


def row_sites(row, bel_type):
    sites = []
    for bel in ctx.getBels():
        if ctx.getBelType(bel) == bel_type:
            loc = ctx.getBelLocation(bel)
            if loc.y == row:
                sites.append((loc.x, loc.z, bel))
    sites.sort()
    return sites


def cells_of(prefix, cell_type):
    names = []
    for name, cell in ctx.cells:
        if cell.type == cell_type and name.startswith(prefix):
            names.append(name)
    names.sort()
    return names


def place(names, sites, what):
    if not names:
        raise SystemExit("floorplan: no %s found" % what)
    if len(names) > len(sites):
        raise SystemExit("floorplan: %d %s for %d sites" % (len(names), what, len(sites)))
    for name, site in zip(names, sites):
        ctx.cells[name].setAttr("BEL", site[2])
    print("floorplan: %-28s %3d cells from %s to %s" % (what, len(names), sites[0][2], sites[len(names) - 1][2]))


# The port and user maps of the Python API can be walked only by a for
# statement, not by a comprehension
def port_nets(cell, prefix):
    nets = []
    for port in cell.ports:
        if port.first.startswith(prefix) and port.second.net is not None:
            nets.append(port.second.net)
    return nets


def output_nets(cell):
    nets = []
    for port in cell.ports:
        if port.second.type == PortType.PORT_OUT and port.second.net is not None:
            nets.append(port.second.net)
    return nets


def data_affinity(names):
    """Data bits of each block RAM that reach the data inputs of each other
    block RAM of the list through at most TRACE_DEPTH cells."""
    targets = {}
    for name in names:
        for net in port_nets(ctx.cells[name], "DI"):
            targets.setdefault(net.name, set()).add(name)
    affinity = {name: {} for name in names}
    for name in names:
        frontier = port_nets(ctx.cells[name], "DO")
        seen = set()
        for _ in range(TRACE_DEPTH + 1):
            following = []
            for net in frontier:
                if net.name in seen:
                    continue
                seen.add(net.name)
                for other in targets.get(net.name, ()):
                    if other != name:
                        affinity[name][other] = affinity[name].get(other, 0) + 1
                for user in net.users:
                    if user.cell.type != "DP16KD":
                        following += output_nets(user.cell)
            frontier = following
    return affinity


def slice_index(name):
    last = name.rsplit(".", 1)[1]
    return int(last) if last.isdigit() else 0


# ----------------------------------------------------------------------------
# Planes
# ----------------------------------------------------------------------------
for side in (0, 1):
    for index, row in enumerate(PLANE_ROWS):
        sites = row_sites(row, "DP16KD")
        sites = sites[:PLANE_SITES] if side == 0 else sites[-PLANE_SITES:]
        names = []
        for plane in (4 * side + 2 * index, 4 * side + 2 * index + 1):
            names += cells_of("u_core.g_plane[%d]." % plane, "DP16KD")
            names += cells_of("u_core.g_translate[%d]." % plane, "DP16KD")
            names += cells_of("u_monitoring.g_plane[%d]." % plane, "DP16KD")
        if len(names) != PLANE_SITES:
            raise SystemExit("floorplan: %d block RAMs for planes in row %d, expected %d" % (len(names), row, PLANE_SITES))
        place(names, sites, "planes %d, %d" % (4 * side + 2 * index + 1, 4 * side + 2 * index + 2))

# ----------------------------------------------------------------------------
# Readout
# ----------------------------------------------------------------------------
# Queue blocks are the ones fed from other readout blocks; each other block
# joins the queue block it feeds most.
names = cells_of("u_readout.", "DP16KD")
affinity = data_affinity(names)
fed = {}
for name in names:
    for other, bits in affinity[name].items():
        fed[other] = fed.get(other, 0) + bits
queue = sorted((n for n in names if fed.get(n, 0) > 0), key=slice_index)
if not queue:
    raise SystemExit("floorplan: no readout block RAM is fed by another")
groups = {q: [] for q in queue}
loose = []
for name in names:
    if name in groups:
        continue
    best = max(((bits, q) for q, bits in affinity[name].items() if q in groups), default=None)
    if best is None:
        loose.append(name)
    else:
        groups[best[1]].append(name)
order = []
for q in queue:
    members = sorted(groups[q])
    half = len(members) // 2
    order += members[:half] + [q] + members[half:]
order += loose
sites = [s for s in row_sites(READOUT_ROW, "DP16KD") if s[0] >= READOUT_FIRST_X]
place(order, sites, "readout")

# ----------------------------------------------------------------------------
# Fitters
# ----------------------------------------------------------------------------
ram_sites = [s for s in row_sites(FIT_RAM_ROW, "DP16KD") if s[0] >= FIT_FIRST_X]
mult_sites = [[s for s in row_sites(row, "MULT18X18D") if s[0] >= FIT_FIRST_X] for row in FIT_MULT_ROWS]
fitters = 0
while cells_of("u_core.g_fit[%d]." % fitters, "DP16KD"):
    fitters += 1
taken = set()
for fitter in range(fitters):
    rams = cells_of("u_core.g_fit[%d]." % fitter, "DP16KD")
    mults = cells_of("u_core.g_fit[%d]." % fitter, "MULT18X18D")
    fitter_rams = ram_sites[len(rams) * fitter:len(rams) * (fitter + 1)]
    place(rams, fitter_rams, "fitter %d block RAMs" % (fitter + 1))
    centre = sum(s[0] for s in fitter_rams) / max(len(fitter_rams), 1)
    per_row = (len(mults) + 1) // 2
    for row, chunk in zip(mult_sites, (mults[:per_row], mults[per_row:])):
        free = sorted((s for s in row if s[2] not in taken), key=lambda s: abs(s[0] - centre))
        chosen = sorted(free[:len(chunk)])
        taken.update(s[2] for s in chosen)
        place(chunk, chosen, "fitter %d multipliers" % (fitter + 1))
