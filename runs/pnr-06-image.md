# Run Record: Place and Route of the Image at 86% and 84%, Routing Not Converged

## 1 Runs

Two images were placed and routed by `make pnr` on seeds 1 to 4 side by
side (`--placer static`, router1, the readout block RAMs on fixed sites of
the row at Y = 70 by `flow/floorplan.py`, SDF written for the timing
analysis).

| Run | Commit  | Synthesis stage             | Packed COMB     | Changes against runs/pnr-05-final.md                                      |
|-----|---------|-----------------------------|-----------------|---------------------------------------------------------------------------|
| A   | 225798b | synth-e2604a13644e2920      | 71,862 (85.9%)  | carry chains rebuilt, short adders in LUT4s, bus pipeline, readout sites  |
| B   | 3ef0296 | synth-2db3f7d27661d32a      | 70,126 (83.8%)  | as A, one vote per finder road, control and reset copies per unit         |

Run A was stopped after 28 to 34 minutes of routing, when run B was
started, and run B after about an hour (section 4), so neither run wrote a routed design, an SDF, a
timing report or a bitstream, and the OpenSTA analysis of `flow/sta.sh`
did not run. Seed 1 of run B was placed once more alone with the same
options and `--no-route --write`; its placement estimates equal those of
seed 1 in the run, and sections 5 and 6 are taken from it.

## 2 Utilization

The packed utilization of run B is given in the following table.

| Resource     | Used   | Available | %  |
|--------------|-------:|----------:|---:|
| TRELLIS_COMB | 70,126 | 83,640    | 84 |
| TRELLIS_FF   | 63,673 | 83,640    | 76 |
| TRELLIS_RAMW | 156    | 10,455    | 1  |
| DP16KD       | 122    | 208       | 59 |
| MULT18X18D   | 32     | 156       | 21 |

Synthesis gave 54,475 LUT4, 6,524 CCU2C and 63,673 flip-flops, and the
packer added no feed-in or feed-out cell (runs/area-carry.md).

## 3 Placement Estimates

The estimates that nextpnr prints after placement are given in MHz in the
following table. They come before routing; on runs/pnr-03-all-clocks.md
the core estimate of seed 1 was 90.07 MHz and the routed figure 127.26 MHz.

| Run, seed | core_clk (120) | rxl_sclk (140) | rxr_sclk (140) | tx_sclk (140) | eth_clk (125) | rgmii_rxc (125) |
|----------:|---------------:|---------------:|---------------:|--------------:|--------------:|----------------:|
| A, 1      | 70.27          | 53.22          | 65.38          | 94.46         | 61.68         | 168.01          |
| A, 2      | 69.63          | 55.67          | 73.75          | 101.45        | 69.58         | 189.79          |
| A, 3      | 65.93          | 51.19          | 84.13          | 109.73        | 66.70         | 171.61          |
| A, 4      | 66.05          | 49.31          | 72.10          | 100.19        | 77.35         | 166.31          |
| B, 1      | 65.38          | 53.82          | 74.77          | 109.66        | 74.30         | 140.15          |
| B, 2      | 67.86          | 50.87          | 65.33          | 100.76        | 77.89         | 150.76          |
| B, 3      | 68.40          | 58.21          | 78.72          | 123.14        | 68.11         | 185.01          |
| B, 4      | 59.36          | 56.58          | 62.34          | 151.10        | 77.99         | 111.17          |

## 4 Routing

Every seed of both runs started from about 320,000 overused wires. The
last figures of run A, when it was stopped, are given in the following
table.

| Seed | Routing time (s) | Overused wires |
|-----:|-----------------:|---------------:|
| 1    | 1,873            | 119,722        |
| 2    | 1,658            | 141,088        |
| 3    | 1,808            | 104,172        |
| 4    | 2,055            | 121,093        |

The figures of run B when this record was written, after about an hour of
routing, are given in the following table. The count falls by about a
fifth every ten minutes and more slowly each time, as in run A and in
runs/pnr-05-final.md, so no seed would have routed within the session, and
the run was stopped.

| Seed | Routing time (s) | Overused wires |
|-----:|-----------------:|---------------:|
| 1    | 3,587            | 101,339        |
| 2    | 3,790            | 109,999        |
| 3    | 3,655            | 163,319        |
| 4    | 3,843            | 132,134        |

The second router of nextpnr was tried once, on seed 1 of the image of
cfc02dd with rebuilt carry chains. Its overused wires fell from 126,003 in
the first iteration to 48,528 in the sixth and rose to 58,291 by the
tenth, so router1 was kept.

## 5 Cause

`scripts/placed_paths.py` estimates the worst register paths of a clock
from the placed cells with a distance-based delay model (0.35 ns plus
0.045 ns per tile for a net, 0.40 ns for a logic cell), which is no
timing sign-off but names the paths that routing would make long. On seed
1 of run B it gives the following worst paths.

    core_clk  u_regs.plane_enable (103,13) -> plane 8 buffer -> translator 8 parity count (28,76)   12.8 ns
    eth_clk   u_regs.snapshot_toggle_q -> u_regproto.u_counters.snapshot_wanted                    10.8 ns
    rxl_sclk  plane 3 pick_on (61,18) -> its enable logic at (7,87) -> pick_on                    14.2 ns
    rxl_sclk  rxl_reset_sync copy 2 (92,50) -> plane 3 logic (9,83) -> plane 3 target (66,19)      13.8 ns
    rxr_sclk  rxr_reset_sync copy 3 -> plane 8 target                                             10.1 ns
    tx_sclk   transmit reset copy 3 -> u_link_tx.gear                                              7.6 ns

The receive clocks fail because the placer sets receiver flip-flops and
reset copies up to 120 tiles away from the logic that feeds them, and
because planes 5 to 8 sit in the lower middle of the die, about 60 tiles
from their pins on the right edge, where the fitters, the readout and the
candidate selection lie (placement picture, section 6). The core path
starts at a configuration register that the placer left in the Ethernet
corner. The fitters' shared table write enable and the merged control
LUTs of the earlier placements are gone with the per-unit copies of run B.

`scripts/placed_congestion.py` gives a mean wire demand of 92 per occupied
tile and a worst of 375 at X64/Y70, where the readout's fixed block RAMs
take 612-, 468- and 113-bit buses. The worst rows are Y70 (mean 184), Y71
and Y69. Before the readout sites were fixed (seed 2 of bc05ef3) the worst
tile was 312 at X26/Y82, where the readout, the monitoring and the planes
shared the bottom block RAM row, with a higher mean of 89 on a larger
image.

Two further placements, each on seed 2 or 1 with `--no-route`, tried to
keep each plane next to its pins. One put every receive-clock cell in a
region beside its side's pins (`constrainCellToRegion`, netlist of
bc05ef3), the other fixed each plane's two block RAMs at the end of the
row at Y = 82 on its own side (netlist of run B). In both the static
placer's strict legalisation had not finished after 55 and 75 minutes, and
the runs were stopped, so neither was taken.

## 6 Placement

The placement of seed 1 of run B is shown in runs/pnr-06-seed1.png
(`scripts/placement_png.py`), one square per logic tile coloured by the
unit with most cells in it: road finder red, fitters blue, road hit store
orange, candidate selection purple, planes 1 to 4 light green, planes 5 to
8 dark green, translators cyan, transmit link pink, readout yellow,
monitoring brown, Ethernet, protocol and bus black, and grey for the rest.

## 7 Next Fixes

The receivers of each side need to stay beside their pins, which the
static placer did not allow with regions or fixed block RAM sites in the
time of these runs; the heap placer, which honours regions in its own
spreading, or an explicit per-side placement of the receive-clock
registers are the next trials. The configuration registers that the core
uses need a core-domain copy at their consumers. The readout buses of 612
and 468 bits into one block RAM row should be narrowed, for example by
writing the frame buffer over the three ticks of a crossing.
