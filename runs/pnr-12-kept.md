# Run Record: Image with the Kept Count Taken After a Start

## 1 Run

`make pnr` placed and routed the image of the RTL of commit 66add2c
(unchanged in rtl/ at the commit of this record; synthesis stage of that
RTL, place-and-route stage pnr-87c4cb511b389239) on seeds 1 to 4 side by
side with `--placer static` and router1. The RTL is that of
runs/pnr-11-writeside.md with the readout sender's kept count taken a
cycle after a start. `flow/sta.sh` ran on each seed as it finished.
Placement picture of seed 1: runs/pnr-12-seed1.png, drawn from its
routed design.

## 2 Utilization

The same on every seed: 81,220 of 83,640 TRELLIS_COMB (97.1%), 65,628
TRELLIS_FF (78%), 156 TRELLIS_RAMW, 122 DP16KD, 32 MULT18X18D, 32
TRELLIS_COMB and one flip-flop more than runs/pnr-11-writeside.md.

## 3 Fmax per Clock

The routed Fmax from nextpnr's report is given in MHz in the following
table, with the routing time.

| Seed | Routing (s) | core_clk (120) | rxl_sclk (140) | rxr_sclk (140) | tx_sclk (140) | eth_clk (125) | rgmii_rxc (125) |
|---:|---:|---:|---:|---:|---:|---:|---:|
| 1 | 3,928 | 118.78 | 124.91 | 140.08 | 188.54 | 124.77 | 160.85 |
| 2 | 4,210 | 109.08 | 127.34 | 131.20 | 170.42 | 125.87 | 185.60 |
| 4 | 4,010 | 110.82 | 121.14 | 144.20 | 182.52 | 123.47 | 167.50 |

Seed 3 was still routing when this record was written (18,352 overused
wires after 4,461 s) and is not reported. rxr_sclk passes on seeds 1 and
4, eth_clk on seed 2. core_clk and rxl_sclk miss on every seed reported.

## 4 Setup, Hold and Crossings

OpenSTA gives the following worst slacks in ns.

| Seed | core_clk setup | rxl_sclk setup | rxr_sclk setup | eth_clk setup | tx_sclk setup | Smallest hold |
|---:|---:|---:|---:|---:|---:|---:|
| 1 | -0.086 | -0.864 | 0.003  | -0.015 | 1.838 | 0.300 |
| 2 | -0.835 | -0.711 | -0.480 | 0.055  | 0.637 | 0.300 |
| 4 | -0.691 | -1.113 | 0.207  | -0.099 | 1.663 | 0.300 |

Hold is met on every clock of the three seeds (0.300 ns are the I/O logic
holds at their assumed figure, the smallest other hold is 0.317 ns), and
no arc lacks an SDF value.

Every crossing of Clocks and Resets section 3.2 is within its bound
except those in the following table (delays in ns).

| Path | Bound | Seed 1 | Seed 2 | Seed 4 |
|---|---:|---:|---:|---:|
| restart register to the LSR of the output DDR cells | 2.38 | 4.259 | 4.305 | 4.271 |
| marker group (TX_MARKER_TICK 2 bound) | 1.19 | 1.420 | 1.959 | 0.969 (pass) |
| marker count group | 16.67 | 1.352 (pass) | 1.331 (pass) | 1.001 (pass) |

## 5 Worst Paths

The failing setup paths of OpenSTA are the following.

    seed 1 core_clk  fitter g_fit[0] fit_out -> candidate selection entry[0]   -0.086
    seed 1 rxl_sclk  plane 3 lane_path[1] -> pos                               -0.864
    seed 1 eth_clk   protocol bus_req -> fabric port 4 send_wdata enable       -0.015
    seed 2 core_clk  plane 1 buffer status -> monitoring present               -0.835
    seed 2 rxl_sclk  plane 2 lane_path[2] -> pos                               -0.711
    seed 2 rxr_sclk  plane 6 pick_last                                         -0.480
    seed 4 core_clk  fitter g_fit[3] -> shift_we                               -0.691
    seed 4 rxl_sclk  plane 3 lane_path[1] -> pos                               -1.113
    seed 4 eth_clk   readout sender state -> start -> keeping enable           -0.099

The worst right receive path of seed 1 is the buffer's frame-tick
decision (`guess_number` into `seen_action`), which passes with 0.003 ns.

## 6 Cause and Next Fix

The kept count is no longer on seed 3's path of the image before, but
seed 4's eth_clk now misses by 0.099 ns from the sender's state through
its start decision into the enable of `keeping`, the register that a
start loads. The start decision gathers the state, the pending and
waiting flags, the link and the kept count over 5.2 ns of routing in this
placement. Registering the start decision a cycle ahead would take it
off every start-loaded register, at the cost of one eth_clk cycle per
packet, and was not done in this run. The other paths are those of the
earlier images: the left lane logic far from its input cells, the fitter
outputs and write enables, a plane's buffer status into the monitor, the
right lane logic and the fabric enables of the Ethernet area.

## 7 Not Done

Seed 3 is not reported. No fix was applied within this run. Because
flow/pnr.sh packs only after every seed, the configuration of seed 1 was
packed by hand with the same command (`ecppack --compress`, 1,810,163
bytes).
