# Run Record: Image with the Receive Buffer, Counter and Readout Mends

## 1 Run

`make pnr` placed and routed the image of the RTL of commit b8a26c0
(unchanged in rtl/ at the commit of this record; synthesis stage
synth-b4c40215ca516c3b, place-and-route stage pnr-7cec16bbf6eba7a3) on
seeds 1 to 4 side by side with `--placer static` and router1. The RTL
holds the receive buffer's orbit count, the counter that wraps only at
4,096 with BCR_OFFSET 0, the readout that presents the next event while a
frame is pending and the Ethernet unit that takes a waiting client as its
frame ends. `flow/sta.sh` ran on every seed. Placement picture of seed 2:
runs/pnr-10-seed2.png, drawn from its routed design.

## 2 Utilization

The same on every seed: 81,551 of 83,640 TRELLIS_COMB (97.5%), 65,816
TRELLIS_FF (78%), 156 TRELLIS_RAMW, 122 DP16KD, 32 MULT18X18D. That is
683 TRELLIS_COMB and 373 TRELLIS_FF more than the image of f300262
(runs/pnr-09-seeds.md), most of them the eight receivers' orbit counts.

## 3 Fmax per Clock

The routed Fmax from nextpnr's report is given in MHz in the following
table, with the routing time.

| Seed | Routing (s) | core_clk (120) | rxl_sclk (140) | rxr_sclk (140) | tx_sclk (140) | eth_clk (125) | rgmii_rxc (125) |
|---:|---:|---:|---:|---:|---:|---:|---:|
| 1 | 4,393 | 111.59 | 121.97 | 115.26 | 172.12 | 125.55 | 147.34 |
| 2 | 3,672 | 113.51 | 126.23 | 129.55 | 193.42 | 118.99 | 153.05 |
| 3 | 3,624 | 114.19 | 128.92 | 134.32 | 184.43 | 121.09 | 143.95 |
| 4 | 3,726 | 115.09 | 124.78 | 140.69 | 178.06 | 114.22 | 139.39 |

core_clk and rxl_sclk miss on every seed, rxr_sclk on seeds 1 to 3 and
eth_clk on seeds 2 to 4. tx_sclk, rgmii_rxc, bc_clk, osc40_clk and the
core strobe pass. Every seed routed in 61 to 73 minutes, where seeds 3 and
4 of runs/pnr-09-seeds.md took 5.4 and 8.2 hours.

## 4 Setup, Hold and Crossings

OpenSTA gives the following worst slacks in ns.

| Seed | core_clk setup | rxl_sclk setup | rxr_sclk setup | eth_clk setup | tx_sclk setup | Smallest hold |
|---:|---:|---:|---:|---:|---:|---:|
| 1 | -0.628 | -1.057 | -1.534 | 0.035 | 1.256 | 0.300 |
| 2 | -0.477 | -0.780 | -0.577 | -0.404 | 1.972 | 0.300 |
| 3 | -0.424 | -0.615 | -0.303 | -0.258 | 0.860 | 0.300 |
| 4 | -0.356 | -0.872 | 0.034 | -0.755 | 1.526 | 0.300 |

Hold is met on every clock of every seed (0.300 ns are the I/O logic
holds at their assumed figure, the smallest other hold is 0.317 ns), and
no arc lacks an SDF value.

Every crossing of Clocks and Resets section 3.2 is within its bound on
every seed except those in the following table (delays in ns).

| Path | Bound | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---:|---:|---:|---:|---:|
| restart register to the LSR of the output DDR cells | 2.38 | 3.561 | 4.415 | 4.049 | 3.771 |
| marker group (TX_MARKER_TICK 2 bound) | 1.19 | 2.075 | 1.637 | 2.148 | 1.530 |
| marker count group | 16.67 | 1.359 (pass) | 1.150 (pass) | 1.418 (pass) | 1.124 (pass) |

## 5 Worst Paths

The failing setup paths of OpenSTA are the following.

    seed 1 core_clk  fitter g_fit[0] select reset -> shift_we             -0.628
    seed 1 rxl_sclk  plane 1 step -> lane_path[2].pos                     -1.057
    seed 1 rxr_sclk  plane 6 buffer position -> written[1] enable         -1.534
    seed 2 core_clk  core bus table_wr -> fitter g_fit[3] shift_we        -0.477
    seed 2 eth_clk   protocol bus_req -> fabric port 4 send_wdata enable  -0.404
    seed 2 rxl_sclk  link_rx[9] input cell -> plane 3 lane_path[1].pos    -0.780
    seed 2 rxr_sclk  right receive reset copy -> plane 7 pick_last        -0.577
    seed 3 core_clk  core bus table_rd -> fitter g_fit[0] read_hold       -0.424
    seed 3 eth_clk   Ethernet utx1_discarded -> readout sender keeping    -0.258
    seed 3 rxl_sclk  link_rx[9] input cell -> plane 3 lane_path[1].pos    -0.615
    seed 3 rxr_sclk  plane 6 frame_rx -> buffer written[0] enable         -0.303
    seed 4 core_clk  plane 1 buffer same -> monitoring plane error_flag   -0.356
    seed 4 eth_clk   protocol counters pending -> counter RAM address     -0.755
    seed 4 rxl_sclk  plane 1 frame_rx -> buffer entry write address       -0.872

## 6 Cause and Next Fix

The buffer's new write-side logic is the worst receive path on seeds 1, 3
and 4: the frame number read from frame_rx, or the position, is compared
in the write tick to decide whether the frame is the BCR frame, and that
decision selects the entry address and the filled-flag enables. The
compare can be made a tick earlier from the lane heads in the receiver,
which would leave the address to registers. The discarded pulse of the
Ethernet unit reaches the readout sender's state in the same cycle, which
is the eth_clk path of seed 3; a registered pulse needs the unit to hold
off the withdrawn byte for a cycle. The other paths are those of the
earlier images: the fitter write enables and table reads across the core
bus, the left lane logic 70 tiles from its input cells and the protocol
and fabric paths of the Ethernet area.

The routing time fell from up to 8.2 hours to at most 73 minutes with 683
cells more. `scripts/placed_congestion.py` was not run on this placement,
so the cause of that difference was not measured.

## 7 Not Done

No fix was applied for the timing misses within this run. The bitstream
of seed 1 was packed by `flow/pnr.sh` with ecppack (1,814,254 bytes).
