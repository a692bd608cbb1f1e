# Run Record: Image with the New Buffer Write Side and the Readout Mends

## 1 Run

`make pnr` placed and routed the image of the RTL of commit 56512ac
(unchanged in rtl/ through 82c821c, and equal in logic to ab5c6df by a
Yosys equivalence check of the buffer; synthesis stage
synth-ccba2f95516d5cda, place-and-route stage pnr-415070a2f4621318) on
seeds 1 to 4 side by side with `--placer static` and router1. The RTL
holds the receive buffer's new write side, whose compares are taken a
tick ahead from the receiver's lane 0 head, the readout sender's kept
count through an Ethernet reset and its registered discard pulse.
`flow/sta.sh` ran on every seed. Placement picture of seed 1:
runs/pnr-11-seed1.png, drawn from its routed design.

## 2 Utilization

The same on every seed: 81,188 of 83,640 TRELLIS_COMB (97.1%), 65,627
TRELLIS_FF (78%), 156 TRELLIS_RAMW, 122 DP16KD, 32 MULT18X18D. That is
363 TRELLIS_COMB and 189 TRELLIS_FF fewer than the image of b8a26c0
(runs/pnr-10-mends.md), the receivers no longer counting the orbit.

## 3 Fmax per Clock

The routed Fmax from nextpnr's report is given in MHz in the following
table, with the routing time.

| Seed | Routing (s) | core_clk (120) | rxl_sclk (140) | rxr_sclk (140) | tx_sclk (140) | eth_clk (125) | rgmii_rxc (125) |
|---:|---:|---:|---:|---:|---:|---:|---:|
| 1 | 2,956 | 112.25 | 127.70 | 144.55 | 180.77 | 124.61 | 152.14 |
| 2 | 4,013 | 115.71 | 126.50 | 130.06 | 163.53 | 120.92 | 137.55 |
| 3 | 4,799 | 111.48 | 127.73 | 143.80 | 166.83 | 117.87 | 162.42 |
| 4 | 4,839 | 96.88  | 121.04 | 140.69 | 179.66 | 124.58 | 144.32 |

rxr_sclk passes on seeds 1, 3 and 4, where the image of b8a26c0 passed
on seed 4 only, and its worst path on seeds 1 and 3 is now the buffer's
registered decision (`seen_clear`) with 0.224 and 0.188 ns to spare.
core_clk, rxl_sclk and eth_clk miss on every seed. tx_sclk, rgmii_rxc,
bc_clk, osc40_clk and the core strobe pass.

## 4 Setup, Hold and Crossings

OpenSTA gives the following worst slacks in ns.

| Seed | core_clk setup | rxl_sclk setup | rxr_sclk setup | eth_clk setup | tx_sclk setup | Smallest hold |
|---:|---:|---:|---:|---:|---:|---:|
| 1 | -0.576 | -0.689 | 0.224  | -0.025 | 1.610 | 0.300 |
| 2 | -0.309 | -0.763 | -0.547 | -0.270 | 1.027 | 0.300 |
| 3 | -0.637 | -0.687 | 0.188  | -0.484 | 1.148 | 0.300 |
| 4 | -1.989 | -1.120 | 0.034  | -0.027 | 1.576 | 0.300 |

Hold is met on every clock of every seed (0.300 ns are the I/O logic
holds at their assumed figure, the smallest other hold is 0.317 ns), and
no arc lacks an SDF value.

Every crossing of Clocks and Resets section 3.2 is within its bound on
every seed except those in the following table (delays in ns).

| Path | Bound | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---:|---:|---:|---:|---:|
| restart register to the LSR of the output DDR cells | 2.38 | 3.823 | 4.562 | 3.323 | 4.377 |
| marker group (TX_MARKER_TICK 2 bound) | 1.19 | 1.713 | 2.974 | 1.187 (pass) | 1.384 |
| marker count group | 16.67 | 1.228 (pass) | 1.325 (pass) | 1.252 (pass) | 1.505 (pass) |

## 5 Worst Paths

The failing setup paths of OpenSTA are the following.

    seed 1 core_clk  fitter g_fit[0] select reset -> shift_we                  -0.576
    seed 1 rxl_sclk  plane 1 lane_path[2] -> pos                               -0.689
    seed 1 eth_clk   parser taken -> queue[3] enable                           -0.025
    seed 2 core_clk  fitter g_fit[3] -> shift_we                               -0.309
    seed 2 eth_clk   protocol bus_req -> fabric port 4 send_wdata enable       -0.270
    seed 2 rxl_sclk  plane 1 lane_path[1] -> pos                               -0.763
    seed 2 rxr_sclk  right receive reset copy -> plane 8 pick_last             -0.547
    seed 3 core_clk  fitter g_fit[2] -> shift_we                               -0.637
    seed 3 eth_clk   readout sender state -> start -> kept                     -0.484
    seed 3 rxl_sclk  plane 3 lane_path[2] -> pos                               -0.687
    seed 4 core_clk  plane 6 buffer same -> translator -> monitoring present   -1.989
    seed 4 eth_clk   fabric port 4 send_wdata enable                           -0.027
    seed 4 rxl_sclk  plane 3 lane_path[2] -> pos                               -1.120

## 6 Cause and Next Fix

The receive buffer's BCR decision no longer limits rxr_sclk: its
compares come a tick ahead from the lane 0 head and only the registered
second store depends on them. The Ethernet unit's discard pulse no longer
reaches the sender's state. Seed 3's eth_clk path, however, runs from the
sender's state through its start decision into the kept count, whose
update the Ethernet reset mend had widened with the pending and presented
terms. The kept decrement of a start is therefore taken a cycle later
from a register (commit 66add2c), and the image is routed again in
runs/pnr-12-kept.md. The other paths are those of the earlier images:
the fitter write enables, the left lane logic far from its input cells,
a plane's buffer status through the translator into the monitor (seed
4, 10.5 ns against 8.33), the right receive reset copies and the parser
and fabric enables of the Ethernet area.

## 7 Not Done

No fix was applied within this run. The bitstream of seed 1 was packed by
`flow/pnr.sh` with ecppack (1,802,806 bytes).
