# Run Record: Setup, Hold and Crossings of the Routed Seeds in OpenSTA

## 1 Run

The synthesized netlist of the third whole-design run (Run Record: Whole
Design Meets Every Clock on Seeds 1 and 4, commit ac92faf) was placed and
routed again by `flow/pnr.sh` with the SDF written by nextpnr-ecp5 0.11.1
and the OpenSTA 3.1.0 analysis of `flow/sta.sh` run on every seed, seed 1
alone, then seeds 2 and 3 side by side, then seed 4. Every routed netlist is
byte for byte the one of the third run, so the figures belong to its seeds.
One seed takes 40 to 45 min of place and route and 4 min of analysis on one
core. `flow/pnr.sh` exits with status 1 on every seed because of the core
strobe crossing (section 5), after writing the summaries and the bitstream
of seed 1.

Before that, the four routed netlists of the third run were analysed from an
SDF that nextpnr wrote again from each routed JSON (`--no-pack --no-place
--no-route --sdf`, 1 min per seed). Section 6 compares the two. The
planted-fault tests of `tests/sta/run_sta_tests.sh` were run on a small
two-clock design placed and routed with nextpnr.

## 2 What the SDF Holds

nextpnr writes one `INTERCONNECT` per routed connection, one `IOPATH` per
cell arc between connected pins, and a `SETUPHOLD` check with a setup and a
hold triple for every register input. It writes no `PERIOD`, `WIDTH`,
`RECOVERY` or `REMOVAL`. The content of the seed 1 file (357,216
interconnects, 125,589 cells) is given in the following table.

| Cell | Arcs in the SDF | Checks in the SDF | Source of the values |
|---|---|---|---|
| TRELLIS_COMB (LUT4, CCU2, DPRAM) | A to D to F, carry to FCO and F | WAD, WD, WRE against WCK | Timing database of the speed grade |
| TRELLIS_FF | CLK to Q | DI, M, CE, LSR against CLK | Timing database |
| TRELLIS_RAMW | A to D to WDO, WADO (zero) | none | nextpnr |
| DP16KD | CLKA, CLKB to DO | ADA, ADB against their clock | Timing database |
| MULT18X18D | A, B to P (all unregistered) | none | Timing database |
| IOLOGIC, SIOLOGIC | CLK to RXDATA, INDD, CFLAG (0.5 ns) | every fabric input against CLK, setup 0.1 ns, hold 0 | Fixed figures in nextpnr |
| DCCA | CLKI to CLKO (zero) | none | nextpnr |
| TRELLIS_IO, EHXPLLL, CLKDIVF, ECLKSYNCB, TRELLIS_ECLKBUF | none | none | Not timed |

The global clock network carries zero interconnect delay to every register.
A PLL output reaches its DCCA in 0.15 ns and a clock pin in
0.25 ns. OpenSTA takes the largest value of each hold triple, so the fabric holds lie
between 0.116 ns (CE) and 0.278 ns (WAD of the LUT RAM), and the hold of LSR
and WRE is zero. The I/O logic holds are not figures of the
timing database but zeros fixed in nextpnr, and the database has no hold
entry for most of these pins. The analysis therefore raises every I/O logic
hold to an assumed 0.30 ns, above the largest I/O logic hold in the
database (0.258 ns). This touches 510 checks on every seed.

## 3 Liberty and Netlist

`scripts/sta_cells.py` reads the routed JSON and the SDF and writes three
files. The Liberty has one cell per cell type and configuration
(`TRELLIS_COMB_CCU2`, `TRELLIS_FF_INV`, `IOLOGIC_IDDRXN` and so on), with
the pins and directions of the netlist and exactly the arcs and checks that
the SDF gives for that configuration, all with zero values. A clock pin is
a pin that a check refers to, and its clock-to-output arcs take the edge of
those checks. The clock-tree arcs that nextpnr times as zero and leaves
out of the SDF are added at zero (pad to O and I to pad, ECLKSYNCB, the
edge clock buffer, CLKDIVF CLKI to CDIVX) so that the clocks reach the
registers. The
netlist is Verilog written from the routed JSON with the cell names of the
SDF, and the SDF is written again with the configuration names and every
name escaped in full, because OpenSTA reads an unescaped dot as a divider.

The check fails on an SDF line the script does not parse, an SDF cell or
pin not in the netlist, a connected input with neither an arc nor a check,
an arc between connected pins that OpenSTA left unannotated, a register
clock pin without a clock, an OpenSTA warning or error, and a missing
report section. Pins that nextpnr does not time either are counted in the
summary and listed in section 8.

## 4 Setup and Hold per Clock

The worst slack in ns of the paths inside each clock is given in the
following table as setup / hold. The clocks are asynchronous groups for this
check. rxl_eclk, rxr_eclk, tx_eclk, core_strobe and eth_clk90 capture no
path that the SDF checks.

| Clock | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|
| core_clk | 0.475 / 0.359 | -0.283 / 0.359 | -0.239 / 0.359 | 0.147 / 0.359 |
| rxl_sclk | 1.418 / 0.153 | 1.027 / 0.153 | 0.356 / 0.300 | 0.261 / 0.153 |
| rxr_sclk | 0.423 / 0.300 | 0.371 / 0.300 | 0.925 / 0.300 | 0.331 / 0.300 |
| tx_sclk | 2.572 / 0.361 | 2.671 / 0.359 | 2.573 / 0.361 | 2.591 / 0.361 |
| eth_clk | 6.922 / 0.539 | 6.519 / 0.402 | 6.551 / 0.363 | 6.932 / 0.409 |
| rgmii_rxc | 6.632 / 0.841 | 6.630 / 0.841 | 6.659 / 0.846 | 6.544 / 0.889 |
| osc40_clk | 17.580 / 0.361 | 17.932 / 0.359 | 17.696 / 0.359 | 14.931 / 0.359 |
| bc_clk | 22.184 / 0.501 | 22.329 / 0.501 | 22.181 / 0.603 | 22.190 / 0.603 |

Hold is met on every clock of every seed. The smallest hold slack, 0.153 ns
on rxl_sclk, is a register driving the MOVE input of a receive IOLOGIC
through 0.124 ns of routing, and rests on the assumed 0.30 ns hold. With
the zero of nextpnr it would be 0.453 ns. The smallest fabric hold slack is
0.359 ns, a register feeding the M input of another through 0.261 ns of
routing. The 0.300 ns of rxr_sclk is the IOLOGIC INDD to DI loop that
nextpnr models inside the receive I/O logic, not a fabric path.

    Startpoint: u_core.g_plane[0].u_plane.delay_move_TRELLIS_FF_Q
       0.329    0.729 ^ u_core.g_plane[0].u_plane.delay_move_TRELLIS_FF_Q/Q (TRELLIS_FF_CLK)
       0.124    0.853 ^ link_rx[1]$tr_io$IOL/MOVE (IOLOGIC_IDDRXN)
       0.300    0.700   library hold time
                0.153   slack (MET)

Setup fails on core_clk on seeds 2 and 3, as nextpnr reported.

## 5 Crossings

The routed delay in ns of each pair of clocks, from the launching register
to the first register of the receiving clock with its setup time, is given
in the following table against the bound of the clock plan (Clocks and
Resets, section 3.2).

| From | To | Bound | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|---|
| bc_clk | osc40_clk | 25.00 | 1.124 | 0.943 | 1.149 | 1.108 |
| osc40_clk | core_clk | 8.33 | 2.042 | 2.545 | 2.290 | 1.668 |
| osc40_clk | rxl_sclk | 7.14 | 4.838 | 5.041 | 4.252 | 1.915 |
| osc40_clk | rxr_sclk | 7.14 | 2.386 | 1.657 | 1.841 | 1.430 |
| osc40_clk | tx_sclk | 7.14 | 3.471 | 2.638 | 3.339 | 3.092 |
| osc40_clk | eth_clk | 8.00 | 3.139 | 2.359 | 2.355 | 1.919 |
| osc40_clk | eth_clk90 | 8.00 | 3.139 | 2.355 | 2.473 | 1.815 |
| core_strobe | core_clk | 4.17 | 6.098 FAIL | 5.336 FAIL | 5.492 FAIL | 6.160 FAIL |
| core_clk | rxl_sclk | 7.14 | 1.193 | 1.123 | 1.182 | 1.153 |
| core_clk | rxr_sclk | 7.14 | 1.140 | 1.189 | 1.183 | 1.121 |
| core_clk | tx_sclk | 3.57 | 2.861 | 2.961 | 3.236 | 2.869 |
| rxl_sclk | core_clk | 7.14 | 2.477 | 2.475 | 2.367 | 2.373 |
| rxr_sclk | core_clk | 7.14 | 2.587 | 2.455 | 2.403 | 2.449 |
| tx_sclk | core_clk | 7.14 | 1.124 | 1.131 | 1.377 | 0.914 |

The seed 1 figures equal those taken by hand from the nextpnr log in the
third whole-design run, for every pair that log lists. The three Ethernet
pairs of the plan have no path. No pair without a bound has a path.

The core strobe is a finding of this analysis. nextpnr routes CLKOS of the
core PLL to the M input of `u_core.strobe_q` on general routing, 4.79 to
6.16 ns over the four seeds, and does not list the path because the strobe
drives no clock pin. The strobe rises 4.17 ns before the core edge that
should see it first (Clocks and Resets, section 4.1). On these seeds it
reaches the flip-flop 0.48 to 1.84 ns after that edge, so the edge one tick
later sees it first and the core numbers its ticks one tick late. The
capture is not metastable on these seeds, but the smallest margin to the
hold window is 0.25 ns (seed 2). A tick numbering one tick late moves every
tick-based event by 8.33 ns against the crossing edges. Its effect on the
pin-to-pin latency was not simulated, and the RTL and the LPF were not
changed here.

    Startpoint: u_clocking.core_pll/CLKOS (clock source 'core_strobe')
    Endpoint: u_core.strobe_q_TRELLIS_FF_Q
       6.098    6.098   clock network delay
       4.170    4.170   max_delay
               -1.928   slack (VIOLATED)

## 6 Agreement with nextpnr

The setup Fmax that follows from the OpenSTA slack, against the Fmax of the
nextpnr log of the same run, is given in MHz in the following table.

| Clock | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|
| core_clk | 127.26 / 127.26 | 116.06 / 116.06 | 116.66 / 116.66 | 122.16 / 122.16 |
| rxl_sclk | 174.70 / 174.70 | 163.53 / 163.53 | 147.36 / 147.36 | 145.33 / 145.33 |
| rxr_sclk | 148.83 / 148.83 | 147.69 / 147.69 | 160.85 / 160.85 | 146.82 / 146.82 |
| tx_sclk | 218.82 / 218.82 | 223.66 / 223.66 | 218.87 / 220.80 | 219.73 / 219.73 |
| eth_clk | 927.64 / 927.64 | 675.22 / 675.22 | 690.13 / 690.13 | 936.33 / 936.33 |
| rgmii_rxc | 730.99 / 730.99 | 729.93 / 729.93 | 745.71 / 745.71 | 686.81 / 686.81 |
| osc40_clk | 134.77 / 134.77 | 141.48 / 141.48 | 136.91 / 136.91 | 99.31 / 99.31 |
| bc_clk | 355.11 / 355.11 | 374.39 / 374.39 | 354.74 / 354.74 | 355.87 / 355.87 |

OpenSTA and nextpnr agree to 0.01 MHz on every clock but tx_sclk of seed
3. There the worst OpenSTA path runs from the falling-edge marker register
`u_link_tx.marker_fall` to `u_link_tx.seen_fall` in half a period (0.998 ns
against 3.571 ns), and the Fmax line of nextpnr covers rising-edge paths
only. The worst rising-edge path of that seed gives 220.80 MHz in both.

The SDF that nextpnr writes again from a routed netlist keeps every one of
the 357,216 interconnect delays, but nextpnr, loading a routed netlist
without packing it, times the upper half of every CCU2C like the lower one.
The upper half then has FCI to FCO of 0.050 to 0.056 ns and FCI to F of
0.179 to 0.328 ns, where the SDF of the run has zero and 0.207 to
0.293 ns. On carry-chain paths that SDF is slower by up to 0.15 ns (bc_clk
341.53 against 355.11 MHz, osc40_clk 132.15 against 134.77 MHz on seed 1),
and every other figure, hold and crossings included, is the same.
`flow/sta.sh` falls back on it only for a seed routed without an SDF, and
names the source in its summary.

## 7 Planted Faults

`tests/sta/run_sta_tests.sh` places and routes the test design and runs
`flow/sta.sh` on it and on copies with one fault each. The results are given
in the following table, and the run ends with `10 passed, 0 failed`.

| Case | Fault | Result |
|---|---|---|
| base | none | passes, clk_a setup 8.685 ns, hold 0.361 ns, crossing 1.008 ns |
| hold | clock of the second shift stage 2 ns late | fails, clk_a hold slack -1.639 ns |
| setup | 12 ns on one data connection | fails, clk_a setup slack -2.693 ns |
| crossing | 6 ns into the synchronizer | fails, crossing 6.395 ns against 5.00 ns |
| unbounded | crossing missing from the bound table | fails, no bound |
| no_arc | LUT arc A to F removed | fails, input with no arc and no check |
| no_clock_to_q | CLK to Q removed from one register | fails, arc without SDF value |
| unparsed | a COND line in the SDF | fails, unparsed line |
| bad_pin | clock on a missing port | fails, register clock pins without clock |
| broken | constraint file OpenSTA rejects | fails, report sections missing |

## 8 Not Checked

- The crossing of the core strobe fails on all four seeds (section 5), so
  `flow/sta.sh` and with it `make pnr` exit non-zero until it is fixed.
- The I/O logic holds rest on the assumed 0.30 ns.
- Nothing clocked by an edge clock is timed. The IDDRX2F and ODDRX2F
  capture on ECLK has no check in the SDF, and the skew between the two
  edge-clock trees of bank 3 (Clocks and Resets, section 1.4) is not timed.
- Pad, input and output timing is not analysed. TRELLIS_IO has no arcs, and
  the pins, ttc_bcr among them, carry no input or output delay.
- Inputs without an arc or check in the SDF are untimed as in nextpnr: the
  PLL inputs (RST, STDBY, phase and enable pins), the CLKDIVF RST and
  ALIGNWD (the transmit divider restart), ECLKSYNCB STOP, DCCA CE, and the
  constant SIGNED and SOURCE inputs of the multipliers.
- The LUT RAM write to read path (WCK to F) is not timed, as in nextpnr.
- The LSR checks are setup and hold checks with the figures of the timing
  database, not recovery and removal.
- Pulse width and period checks are absent from the SDF and not run.
- The planted-fault tests run under `make sta`, not in the CI test set.
