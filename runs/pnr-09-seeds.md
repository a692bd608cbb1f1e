# Run Record: Image of the Mends on Seeds 1 to 4, Routed to the End

## 1 Run

`make pnr` placed and routed the image of the RTL of commit f300262
(unchanged at 32cfcd1; synthesis stage synth-c4b62b80fc167dde,
place-and-route stage pnr-9ace9cfe57ca1dab, the stages of
runs/pnr-08-mends.md) on seeds 1 to 4 side by side with `--placer static`
and router1, with no stop. The synthesis and the routes of seeds 1 and 2
gave the same figures as runs/pnr-08-mends.md. Seeds 3 and 4, stopped
there after 80 minutes, were left to finish: they routed in 19,597 s and
29,695 s, where seeds 1 and 2 took 3,929 s and 3,516 s. `flow/sta.sh` of
commit 1acb41d (block RAM data widths in the Liberty configuration,
runs/sta-ram-variants.md) was run on every seed. Placement picture of
seed 3: runs/pnr-09-seed3.png, from a placement written by the same
command line with `--no-route`.

## 2 Utilization

The same on every seed: 80,868 of 83,640 TRELLIS_COMB (96.7%), 65,443
TRELLIS_FF (78%), 156 TRELLIS_RAMW, 122 DP16KD, 32 MULT18X18D.

## 3 Fmax per Clock

The routed Fmax from nextpnr's report is given in MHz in the following
table, with the routing time.

| Seed | Routing (s) | core_clk (120) | rxl_sclk (140) | rxr_sclk (140) | tx_sclk (140) | eth_clk (125) | rgmii_rxc (125) |
|---:|---:|---:|---:|---:|---:|---:|---:|
| 1 | 3,929 | 98.85 | 125.13 | 133.00 | 181.09 | 130.19 | 160.51 |
| 2 | 3,516 | 109.51 | 128.42 | 124.84 | 161.29 | 121.42 | 157.51 |
| 3 | 19,597 | 106.27 | 124.58 | 125.94 | 174.31 | 121.76 | 135.34 |
| 4 | 29,695 | 104.24 | 120.37 | 120.90 | 180.34 | 124.53 | 161.52 |

core_clk, rxl_sclk and rxr_sclk miss on every seed, eth_clk on seeds 2, 3
and 4. tx_sclk, rgmii_rxc, bc_clk, osc40_clk and the core strobe pass.

Seed 3 had 166,417 arcs left after 3,600 s and 32,135 after 14,400 s; seed
4 had 192,617 and 86,952. Router2 with the placements of seeds 3 and 4
reached its least overuse (35,972 wires on seed 3) at iteration 7 and rose
again to 50,893 by iteration 13, as it did for seed 1 (33,499 at iteration
8, 40,594 at 12); those trials were stopped.

## 4 Setup, Hold and Crossings

OpenSTA gives the following worst slacks in ns.

| Seed | core_clk setup | rxl_sclk setup | rxr_sclk setup | eth_clk setup | tx_sclk setup | Smallest hold |
|---:|---:|---:|---:|---:|---:|---:|
| 1 | -1.783 | -0.850 | -0.377 | 0.319 | 1.620 | 0.300 |
| 2 | -0.799 | -0.645 | -0.868 | -0.236 | 0.471 | 0.300 |
| 3 | -1.077 | -0.885 | -0.798 | -0.213 | 1.405 | 0.300 |
| 4 | -1.260 | -1.166 | -1.129 | -0.030 | 1.597 | 0.300 |

Hold is met on every clock of every seed (0.300 ns are the I/O logic
holds at their assumed figure), and no arc lacks an SDF value.

Every crossing of Clocks and Resets section 3.2 is within its bound on
every seed except those in the following table (delays in ns).

| Path | Bound | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---:|---:|---:|---:|---:|
| restart register to the LSR of the output DDR cells | 2.38 | 4.241 | 4.356 | 4.536 | 3.862 |
| marker group (TX_MARKER_TICK 2 bound) | 1.19 | 1.177 (pass) | 2.476 | 1.851 | 1.738 |
| marker count group | 16.67 | 1.107 (pass) | 1.327 (pass) | 1.123 (pass) | 1.255 (pass) |

The marker meets the 2.38 ns bound of TX_MARKER_TICK 1 on every seed; with
TX_MARKER_TICK 2, seeds 2 to 4 need TX_PHASE 1 (README known issue 27).

## 5 Worst Paths

    seed 3 core_clk  fitter g_fit[2] write_hold -> shift_we
    seed 4 core_clk  fitter g_fit[3] write_hold -> shift_we
    seeds 2-4 eth_clk  Ethernet reset copy -> utx1_sent gate -> readout sender flush_reached
    seeds 1-4 rxl_sclk plane 3 lane history, 70 to 77 tiles from its input cells
    seeds 3, 4 rxr_sclk plane 7 pick_last

They are those of runs/pnr-08-mends.md section 5 on other seeds.

## 6 Cause of the Slow Seeds

`scripts/placed_congestion.py` on the placements of seeds 1 and 3 gives a
mean wire demand of 77.6 and 79.2 per occupied tile, with the worst tiles
in both at the fitters just above the multiplier row at Y = 58, where all
32 MULT18X18D sit (rows of highest demand Y59 120.0 on seed 1, 127.8 on
seed 3). The router2 congestion map at iteration 7 holds 10.9% of the
overuse of seed 1 and 14.6% of seed 3 in rows Y55 to Y61. The fitter band
around the multiplier row is the congested region of the slow seeds, at
96.7% of the logic cells in use (README known issue 1).

## 7 Not Done

No fix was applied for the slow seeds or for the timing misses; the fixes
named in runs/pnr-08-mends.md section 6 remain the next run. `flow/pnr.sh`
packed the bitstream of seed 1 with ecppack.
