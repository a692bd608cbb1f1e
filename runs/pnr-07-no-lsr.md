# Run Record: Image Routed Without Synchronous LSR Groups

## 1 Cause of the Unrouted Images

The images of runs/pnr-05-final.md and runs/pnr-06-image.md did not finish
routing. Their placements were compared with the last routed image
(runs/pnr-03-all-clocks.md) from the static placer's own log lines. The
placer spreads the cells until 10% of the logic sites overlap, then
legalises every cell strictly, and the simulated-annealing refinement that
follows runs at zero temperature.

| Image | Logic sites | Flip-flop sites | HPWL before legalisation | Added by legalisation | HPWL after refinement |
|---|---:|---:|---:|---:|---:|
| pnr-03, ac92faf, seed 1 | 93.7% | 55.9% | 391,662 | 134,922 | 407,504 |
| pnr-06 run B, 3ef0296, seed 1 | 83.8% | 76.1% | 581,194 | 348,467 | 812,092 |

Legalisation added 60% to the wire length of run B and 34% to that of
pnr-03, although run B uses fewer logic sites. The placement of run B
(seed 1, placed again with `--no-tmdriv`) holds flip-flops in 10,450 tiles.
No tile mixes two clock nets or two LSR nets, while 4,947 tiles mix clock
enables: nextpnr-ecp5 0.11.1 places only flip-flops of one LSR net (or of
none) in a logic tile. Synthesis had given 12,697 flip-flops an LSR input,
from 695 nets, most of them synchronous resets and clears that Yosys finds
in the data logic. With 76% of the flip-flop sites in use, the legaliser
found few tiles of the right LSR net near a cell and moved cells tens of
tiles away.

## 2 Trials

Every trial below was placed with `--placer static` on one core; wire
lengths are the placer's own figure after refinement.

| Netlist | Floorplan | Seeds | LSR flip-flops | Logic sites | Added by legalisation | HPWL after refinement |
|---|---|---|---:|---:|---:|---:|
| 3ef0296 | readout row by name | 1 | 12,697 | 70,126 | 348,467 | 812,092 |
| 3ef0296, `--no-tmdriv` | readout row by name | 1 | 12,697 | 70,126 | 351,707 | 780,427 |
| 3ef0296 | readout row by data | 1 | 12,697 | 70,126 | 481,367 | 943,223 |
| 3ef0296 | readout row by data, plane buffers at row ends | 1 | 12,697 | 70,126 | 402,661 | 865,556 |
| 3ef0296 | as above, translators and histograms at row ends | 1, 2 | 12,697 | 70,126 | 398,128, 402,861 | 875,418, 871,613 |
| 3ef0296 | every block RAM and multiplier fixed | 1, 2 | 12,697 | 70,126 | 412,681, 396,862 | 862,379, 839,864 |
| 7d16000, resets of fewer than 16 built in LUTs | every block RAM and multiplier fixed | 1 | 10,326 | 71,374 | 342,823 | 834,204 at iteration 15, stopped |
| 7d16000, resets of fewer than 64 built in LUTs | every block RAM and multiplier fixed | 1 | 6,042 | 75,136 | 221,354 | 688,042 |
| 3ef0296, every synchronous reset in LUTs | readout row by data | 1, 2 | 86 | 80,050 | 197,917, 215,236 | 626,883, 613,737 |
| 3ef0296, every synchronous reset in LUTs | every block RAM and multiplier fixed | 1 | 86 | 80,050 | 219,311 | 608,041 |

Floorplans moved the wire length by less than the seed did. Fixing every
block RAM and multiplier took the first legalisation (of the block RAMs and
multipliers) from about 150,000 to 5,000, but the logic legalisation then
added as much again. Only the LSR groups changed the logic legalisation.

Routing of the trials with router1:

| Trial | Routing time (s) | Arcs left |
|---|---:|---:|
| every reset in LUTs, readout row by data, seed 1 | 3,353 | 0, routed |
| every reset in LUTs, readout row by data, seed 2 | 3,335 | 0, routed |
| every reset in LUTs, every block RAM fixed, seed 1 | 4,391 | 0, routed |
| resets of fewer than 64 in LUTs, every block RAM fixed, seed 1 | 3,471 | 45,637, stopped |

router2 (four threads) on the image with every reset in LUTs and every
block RAM fixed stopped improving at 29,000 to 31,000 overused wires in
iterations 8 to 10, as on runs/pnr-06-image.md.

The routed figures of the three routed trials, from nextpnr's report, are
given in MHz in the following table.

| Trial | core_clk (120) | rxl_sclk (140) | rxr_sclk (140) | tx_sclk (140) | eth_clk (125) | rgmii_rxc (125) |
|---|---:|---:|---:|---:|---:|---:|
| readout row by data, seed 1 | 97.21 | 104.93 | 127.70 | 179.34 | 130.38 | 134.10 |
| readout row by data, seed 2 | 106.61 | 107.81 | 155.33 | 181.00 | 137.65 | 141.02 |
| every block RAM fixed, seed 1 | 99.19 | 140.90 | 138.45 | 181.00 | 114.63 | 165.07 |

On seed 2 of the readout row the worst receive path runs from the input
cell of plane 1 at (0, 53) to its lane logic at (82, 52), 3.73 ns of
routing; with the plane's block RAMs fixed at the row ends the receive
clocks come to 138 and 141 MHz. The worst core paths are a fitter's table
write enable, which reaches shift-memory flip-flops placed at (3, 91), and
a plane's buffer status through its translator to the parity counter,
about 7 ns of routing each.

## 3 Fix

`flow/synth.sh` now runs `dfflegalize` before the flip-flop mapping of
`synth_ecp5` without the synchronous-reset cell types, so every
synchronous set and reset is built in the LUTs and only the 86 flip-flops
with an asynchronous reset use LSR. This costs about 9,900 LUT4, and the
image then takes 95.8% of the logic sites, above the plan's ceiling of
71,000 (85%). The image with resets of fewer than 64 flip-flops in LUTs
(89.8%) legalised almost as well but routed more slowly; the one with
resets of fewer than 16 (85.3%) legalised as badly as before. The floorplan
keeps the readout row, ordered by data (commit 2125a4c); the floorplan with
every block RAM and multiplier fixed (commit cc5a58d) was withdrawn in
fdcbb09 because its seed 1 routed in 73 minutes against 56, which the
session could not afford for four seeds. It gave the better receive
timing and is the floorplan to take up again.

## 4 Run

`make pnr` placed and routed the image of commit fdcbb09 (synthesis stage
synth-7c97539b83247f95, place-and-route stage pnr-f0da124fa3d52cba) on
seeds 1 to 4 side by side with `--placer static` and router1, while CI
runs and simulations shared the machine. Simulated-annealing refinement
took 976 to 1,083 s a seed. `flow/sta.sh` was run by hand on each seed as
it finished, because `flow/pnr.sh` analyses the seeds only after the last
one; seed 2 finished last, 104 minutes into routing.

## 5 Utilization

The packed utilization, the same on every seed, is given in the following
table.

| Resource     | Used   | Available | %  |
|--------------|-------:|----------:|---:|
| TRELLIS_COMB | 80,152 | 83,640    | 95 |
| TRELLIS_FF   | 64,021 | 83,640    | 76 |
| TRELLIS_RAMW | 156    | 10,455    | 1  |
| DP16KD       | 122    | 208       | 58 |
| MULT18X18D   | 32     | 156       | 20 |

## 6 Fmax per Clock

The routed Fmax from nextpnr's report is given in MHz in the following
table, with the routing time.

| Seed | Routing (s) | core_clk (120) | rxl_sclk (140) | rxr_sclk (140) | tx_sclk (140) | eth_clk (125) | rgmii_rxc (125) |
|---:|---:|---:|---:|---:|---:|---:|---:|
| 1 | 4,191 | 110.02 | 121.42 | 143.29 | 173.22 | 126.71 | 164.99 |
| 2 | 6,231 | 98.77 | 125.60 | 140.53 | 166.28 | 132.61 | 170.97 |
| 3 | 3,695 | 105.50 | 116.06 | 159.92 | 183.59 | 135.48 | 154.51 |
| 4 | 4,792 | 106.70 | 122.40 | 146.91 | 170.56 | 131.49 | 157.73 |

Every clock but core_clk and rxl_sclk passes on every routed seed. The bitstream
of seed 1 packs with ecppack (1,791,106 bytes).

## 7 Setup, Hold and Crossings

OpenSTA (`flow/sta.sh`) gives the following worst slacks in ns.

| Seed | core_clk setup | core_clk hold | rxl_sclk setup | rxr_sclk setup | eth_clk setup | eth_clk hold | Smallest other hold |
|---:|---:|---:|---:|---:|---:|---:|---:|
| 1 | -0.756 | -0.035 | -1.094 | 0.163 | 0.108 | -0.040 | 0.300 |
| 2 | -1.792 | -0.038 | -0.820 | 0.026 | 0.459 | 0.141 | 0.300 |
| 3 | -1.146 | 0.059 | -1.474 | 0.889 | 0.619 | 0.180 | 0.300 |
| 4 | -1.039 | 0.059 | -1.028 | 0.335 | 0.395 | 0.195 | 0.300 |

The hold misses of seeds 1 and 2 start at a block RAM output (the tables
of translators 2 and 6, the protocol engine's request buffer). nextpnr writes no
clock-to-output arc for some block RAM output ports, and OpenSTA takes the
missing arc as zero, so the analysis reports the 810 arcs without an SDF
value as faults of their own and the two hold figures as unproven rather
than met. Seeds 3 and 4 meet hold on every clock with the same gaps.

Every crossing meets its bound of doc/clocks_resets.rst except core_clk to
tx_sclk: the transmitter's restart register reaches the LSR input of the
output DDR cells in 3.78 ns (seed 1), 4.05 ns (seed 3) and 3.94 ns (seed
4) and 4.37 ns (seed 2) against a bound of 2.38 ns.

## 8 Worst Paths

    seed 1 core_clk  u_regs.plane_enable (99,33) -> plane 2 buffer count_ok (89,73) -> translator 2 parity counter, 2.29 ns logic, 6.80 ns routing
    seed 3 core_clk  plane 4 buffer same (104,80) -> age_ok -> translator 4 frame_ok (90,71) -> parity counter (92,65), 2.41 ns logic, 7.06 ns routing
    seed 1 rxl_sclk  link_rx[10] input cell (0,80) -> plane 3 lane history (74,84), 3.27 ns, then match and pos, 1.76 ns logic, 6.48 ns routing
    seed 3 rxl_sclk  plane 1 step (7,88) -> found_best (25,72) -> hunt_next (83,57), 1.48 ns logic, 7.14 ns routing
    seed 1 eth_clk   u_regproto.header1 (116,23) -> pending_hit (118,25) -> header1 clock enable

The core paths are the plane-to-translator frame status of the trials,
registered since in commit 5705ded. The receive paths come from left
planes whose lane logic the placer put 60 to 80 tiles from their pins;
the trial with every block RAM and multiplier fixed kept them beside their
pins and met rxl_sclk. The protocol engine's header comparison is
registered since in commit eca4279.

## 9 Not Done

The changes after fdcbb09 (known issue 25 of README.md)
were not routed. The anchored floorplan, which met the receive clocks in
its trial, was not run on four seeds because it routed 17 minutes slower.
The transmit phase margin at the marker flip-flops still cannot be taken
from the SDF, which holds no edge clock delays (review finding F13).
