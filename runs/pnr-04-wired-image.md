# Run Record: First Place and Route of the Wired Image, Stopped in Routing

## 1 Run

The first image with every unit wired (Ethernet unit, register protocol
engine, register bus, readout, monitoring, redesigned fitters, receivers
before their area work), synthesized at commit e5a8ea8, was placed and
routed by `make pnr` on seeds 1 to 4 side by side (`--placer static`,
router1, no allow-fail option) while other simulations shared the machine.
Seeds 2 and 4 were stopped after 78 minutes to free cores, seed 4 still in
legalisation. Seeds 1 and 3 were stopped after 88 minutes, 48 of them in
routing. No routed design, SDF or placement picture exists for this run.

## 2 Figures

The packed utilization is given in the following table.

| Resource     | Used   | Available | %  |
|--------------|-------:|----------:|---:|
| TRELLIS_COMB | 79,873 | 83,640    | 95 |
| TRELLIS_FF   | 65,021 | 83,640    | 77 |
| TRELLIS_RAMW | 292    | 10,455    | 2  |
| DP16KD       | 106    | 208       | 50 |
| MULT18X18D   | 32     | 156       | 20 |

Simulated-annealing refinement took 1,362 s (seed 1) and 1,646 s (seed 3).
The router's last lines, with the overused wires in the fifth column, were
as follows.

    seed 1  604000 |   192702     410116 |  478   513 |    161820|   2970.93 s
    seed 3  792000 |   261611     523493 |  366   634 |     58899|   2868.66 s

Seed 1 still had 161,820 overused wires after 50 minutes of routing, so it
would not have finished in the time of this run. The estimates printed
after placement put core_clk at 49.80 MHz and every link clock below
70 MHz on seed 1.

## 3 Cause and Fix

At 95% of the logic sites the placer packs the slices densely and the
router cannot resolve the congestion. The image had to come down in area
before a useful run (the ceiling is 85%, 71,000 TRELLIS_COMB). The receivers were
reduced next (runs/area-rx.md, 79,873 to 76,906 TRELLIS_COMB), and the
next run (runs/pnr-05-final.md) places that image. The core strobe
crossing found by the timing analysis (runs/sta-hold.md) was fixed before
that run, at commit 7ffa37d.
