# ----------------------------------------------------------------------------
# floorplan.py  Block RAM sites of the readout buffers
# ----------------------------------------------------------------------------
# Run by nextpnr-ecp5 with --pre-place. The readout keeps 34 block RAMs: the
# frame and word rows of the latency buffer and the derandomizer queue, each
# row split by bits over several blocks. Left to the placer they spread over
# all four block RAM rows, and every address and data net of the buffers
# then crosses the die. They are given consecutive sites of the row at
# Y = 70 from X = 30, between the planes below and the fitters above.
#
# The order along the row follows the data: every latency buffer block sits
# beside the queue block that takes most of its read bits, found by tracing
# its data outputs through up to three cells to the data inputs of the queue
# blocks. Ordered by name alone, a bit slice of the 612-bit queue row would
# cross the whole row.

ROW = 70
FIRST_X = 30
UNIT = "u_readout."
DEPTH = 3


# The port and user maps of the Python API can be walked only by a for
# statement, not by a comprehension
def data_nets(cell, prefix):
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


def block_ram_affinity(names):
    """Count, for each block RAM, the data bits that reach each other block
    RAM of the list through at most DEPTH cells."""
    targets = {}
    for name in names:
        cell = ctx.cells[name]
        for net in data_nets(cell, "DI"):
            targets.setdefault(net.name, set()).add(name)
    affinity = {name: {} for name in names}
    for name in names:
        cell = ctx.cells[name]
        frontier = data_nets(cell, "DO")
        seen = set()
        for _ in range(DEPTH + 1):
            following = []
            for net in frontier:
                if net.name in seen:
                    continue
                seen.add(net.name)
                for other in targets.get(net.name, ()):
                    if other != name:
                        affinity[name][other] = affinity[name].get(other, 0) + 1
                for user in net.users:
                    if user.cell.type == "DP16KD":
                        continue
                    following += output_nets(user.cell)
            frontier = following
    return affinity


sites = []
for bel in ctx.getBels():
    if ctx.getBelType(bel) == "DP16KD":
        loc = ctx.getBelLocation(bel)
        if loc.y == ROW and loc.x >= FIRST_X:
            sites.append((loc.x, loc.z, bel))
sites.sort()

names = []
for name, cell in ctx.cells:
    if cell.type == "DP16KD" and name.startswith(UNIT):
        names.append(name)
names.sort()

if len(names) > len(sites):
    raise SystemExit("floorplan: %d readout block RAMs for %d sites" % (len(names), len(sites)))

# Queue blocks are the ones whose data inputs are fed from other readout
# blocks; each other block joins the queue block it feeds most.
affinity = block_ram_affinity(names)
fed = {}
for name in names:
    for other, bits in affinity[name].items():
        fed[other] = fed.get(other, 0) + bits
queue = sorted((n for n in names if fed.get(n, 0) > 0),
               key=lambda n: int(n.rsplit(".", 1)[1]) if n.rsplit(".", 1)[1].isdigit() else 0)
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
for index, q in enumerate(queue):
    members = sorted(groups[q])
    half = len(members) // 2
    order += members[:half] + [q] + members[half:]
order += loose

for name, site in zip(order, sites):
    ctx.cells[name].setAttr("BEL", site[2])
print("floorplan: %d readout block RAMs from %s to %s, %d queue blocks, %d unconnected"
      % (len(order), sites[0][2], sites[len(order) - 1][2], len(queue), len(loose)))
for name, site in zip(order, sites):
    print("floorplan:   %-40s %s" % (name, site[2]))
