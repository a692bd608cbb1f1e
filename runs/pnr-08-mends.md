# Run Record: Image with the Receive Buffer, Counter, Readout, Marker and Start-State Mends

## 1 Run

`make pnr` placed and routed the image of commit f300262 (synthesis stage
synth-c4b62b80fc167dde, place-and-route stage pnr-9ace9cfe57ca1dab) on
seeds 1 to 4 side by side with `--placer static` and router1, while CI
runs, the readout rate run and simulations shared the machine. The image
holds every change since runs/pnr-07-no-lsr.md (commit fdcbb09): the
monitoring groups, the loss count crossing, the registered fitter write
enables, translator status and Ethernet compares, and the mends of the
receive buffer (eight entries), the crossing counter (wrap after the
measured orbit), the Ethernet receive counts (7 bits), the readout (packets
wait for the link, slot freed once sent, pointer through a core hold, exact
drop restart), the marker count register and the initial value of every
flip-flop.

Seeds 1 and 2 routed. Seeds 3 and 4 placed as well as 1 and 2 (wire
length 637,000 to 640,000 after refinement) but routed slowly from the
first minutes: after 4,800 s they still had 156,942 and 187,223 arcs to
route, where seeds 1 and 2 had finished in 4,578 and 4,023 s, and they
were stopped unrouted.
Seeds 5 and 6 were started by hand 60 minutes into the run with the same
command line, to have four seeds reported; section 3 gives where they
stood when the run record was written. `flow/sta.sh` and
`scripts/ref_path.py` were run by hand on each routed seed, because
`flow/pnr.sh` analyses the seeds only after the last one.

## 2 Utilization

The packed utilization, the same on every seed, is given in the following
table against the image of fdcbb09.

| Resource     | fdcbb09 | f300262 | Available | %  |
|--------------|--------:|--------:|----------:|---:|
| TRELLIS_COMB | 80,152  | 80,868  | 83,640    | 97 |
| TRELLIS_FF   | 64,021  | 65,443  | 83,640    | 78 |
| TRELLIS_RAMW | 156     | 156     | 10,455    | 1  |
| DP16KD       | 122     | 122     | 208       | 58 |
| MULT18X18D   | 32      | 32      | 156       | 20 |

Synthesis gave 65,083 LUT4 and 6,587 CCU2C. The eight-entry receive
buffers add about 1,200 LUT4 and 700 flip-flops (runs/ooc-rx.md section
7), and the initial values cost 2 TRELLIS_COMB (runs/start-state.md).

## 3 Fmax per Clock

The routed Fmax from nextpnr's report is given in MHz in the following
table, with the routing time.

| Seed | Routing (s) | core_clk (120) | rxl_sclk (140) | rxr_sclk (140) | tx_sclk (140) | eth_clk (125) | rgmii_rxc (125) |
|---:|---:|---:|---:|---:|---:|---:|---:|
| 1 | 4,578 | 98.85 | 125.13 | 133.00 | 181.09 | 130.19 | 160.51 |
| 2 | 4,023 | 109.51 | 128.42 | 124.84 | 161.29 | 121.42 | 157.51 |
| 3 | stopped at 4,793 | 156,942 arcs left | | | | | |
| 4 | stopped at 4,838 | 187,223 arcs left | | | | | |
| 5 | still routing, 29,975 arcs left at 4,022 s | | | | | | |
| 6 | still routing, 54,025 arcs left at 3,929 s | | | | | | |

core_clk, rxl_sclk and rxr_sclk miss on both routed seeds, and eth_clk on
seed 2. tx_sclk, rgmii_rxc, bc_clk, osc40_clk and the core strobe pass.
The bitstream of seed 1 packs with ecppack (1,802,725 bytes).

## 4 Setup, Hold and Crossings

OpenSTA (`flow/sta.sh`) gives the following worst slacks in ns.

| Seed | core_clk setup | core_clk hold | rxl_sclk setup | rxr_sclk setup | eth_clk setup | eth_clk hold | tx_sclk setup | Smallest other hold |
|---:|---:|---:|---:|---:|---:|---:|---:|---:|
| 1 | -1.783 | 0.046 | -0.850 | -0.377 | 0.319 | -0.036 | 1.620 | 0.300 |
| 2 | -0.799 | -0.038 | -0.645 | -0.868 | -0.236 | -0.036 | 0.471 | 0.300 |

The hold misses start at block RAM outputs (the protocol engine's request
buffer and the Ethernet counter RAM on eth_clk, a translator table on
core_clk), whose clock-to-output arcs nextpnr leaves out of the SDF; the
810 arcs without an SDF value fail each seed as faults of their own, as
on runs/pnr-07-no-lsr.md.

Every crossing of Clocks and Resets section 3.2 is within its bound on
both seeds except those in the following table (delays in ns).

| From | To | Path | Bound | Seed 1 | Seed 2 |
|---|---|---|---:|---:|---:|
| core_clk | tx_sclk | restart register to the LSR of the output DDR cells | 2.38 | 4.241 | 4.356 |
| core_clk | tx_sclk | marker group | 1.19 | 1.177 (pass) | 2.476 |
| core_clk | tx_sclk | marker count group | 16.67 | 1.107 (pass) | 1.327 (pass) |

The count register holds its margin on both seeds. The marker itself meets
the TX_MARKER_TICK 2 bound on seed 1 by 13 ps and misses it on seed 2, so
on that image TX_MARKER_TICK 2 needs TX_PHASE 1 (README known issue 27);
TX_MARKER_TICK 1 has the bound of 2.38 ns, which both seeds meet. The
reference path from the bc_clk input to the PLLs is 2.097 ns on both
seeds.

## 5 Worst Paths

    seed 1 core_clk  fitter g_fit[2] write_hold (78,50) -> kt_we, 3.40 ns of routing -> shift_we at (35,78); 1.44 ns logic, 8.27 ns routing
    seed 2 core_clk  plane 1 buffer same (43,45) -> age_ok -> monitor training, 2.62 ns to (93,61) -> translator 1 frame_ok -> monitoring present; 1.44 ns logic, 7.30 ns routing
    seed 1 rxl_sclk  link_rx[10] input cell (0,80) -> plane 3 lane history (70,81), 3.12 ns; 1.26 ns logic, 6.22 ns routing
    seed 2 rxl_sclk  link_rx[9] input cell (0,77) -> plane 3 lane history (77,77), 3.80 ns; 1.26 ns logic, 6.02 ns routing
    seed 1 rxr_sclk  right receive reset copy 3 (109,33) -> plane 8 pick_last (120,85), 3.30 ns; 0.90 ns logic, 6.22 ns routing
    seed 2 rxr_sclk  plane 5 step -> lane_good logic spread over (122,43) to (122,72) -> lane_off; 1.26 ns logic, 6.36 ns routing
    seed 2 eth_clk   Ethernet reset copy 4 (98,40) -> utx1_sent gate (87,63) -> readout sender flush_reached (82,40); 1.44 ns logic, 6.40 ns routing
    seed 1 eth_clk   protocol engine bus_req (117,28) -> fabric port 4 send_addr clock enable; 1.26 ns logic, 6.02 ns routing

Every worst path is routing over 30 to 80 tiles. The placement picture
(runs/pnr-08-seed1.png) shows why: the static placer put the fitters in
the left half and the planes of both sides in the lower half right of
the centre, so
the lane logic of planes 1 to 4 lies 70 to 77 tiles from its input cells
and a fitter's write enables cross half the die to its shift memories.
The registered translator status of commit 5705ded did not remove the
core path of seed 2, which runs from a plane's buffer through its link
monitor and translator into the monitoring unit's plane counter in one
cycle, with the translator placed 50 tiles from its plane. The new eth_clk path is the readout
sender's pointer step, which now follows the transmitter's sent pulse
through one gate.

## 6 Fixes for the Next Run

The causes above are placement, not logic depth. The floorplan with every
block RAM and multiplier fixed at the side of its unit (commit cc5a58d),
which met rxl_sclk in its trial, keeps the plane logic beside its pins
and the fitter tables beside the fitters. The readout sender should
register the sent pulse before its pointer compare, the monitoring plane
counters should take the translator status from a register of their own,
and the right receive reset copies need one copy per plane. The restart
path to the output DDR cells has no derived bound of its own (Clocks and
Resets, section 3.2) and misses 2.38 ns on every seed since the first
routed image.

## 7 Not Done

The figures of seeds 3 and 4 do not exist, and seeds 5 and 6 had not
finished routing when this record was written, so only two seeds are
reported with routed figures and the requirement of four reported seeds
is not met by this run. Router2 was not tried on the stalled seeds,
because it plateaued at about 30,000 overused wires on the earlier images.
The transmit phase margin at the marker flip-flops cannot be taken from
the SDF, which holds no edge clock delays (review finding F13).
