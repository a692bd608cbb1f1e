.. ----------------------------------------------------------------------------
.. interface.rst  Ports, link timing and registers of the processor
.. ----------------------------------------------------------------------------

=========
Interface
=========

1 Design
========

The trigger processor meets the board at eight plane link inputs, one
candidate link output, the crossing clock with its TTC signals, a local
40 MHz oscillator and an RGMII port to the Ethernet PHY. Behind the Ethernet
port it presents the register map of the Specification (section 13). Frame
and word formats are those of the Specification, which is cited where its
tables are complete, and the reasons for the ball plan are in the Pinout
document.

Times at the pins are given from t(N), the rising edge of bc_clk at its pin
that starts crossing N (Specification, section 9.1). One bit on a link lasts
one unit interval, UI = 25 ns / 14 = 1.786 ns.

Registers and tables are read and written over UDP. The Ethernet unit
hands the register datagrams to the register protocol engine, which masters
the register bus of section 7, and the same port carries the readout events
of section 11. Section 9 lists where the RTL differs from the
Specification.

2 Ports
=======

2.1 Port Summary
----------------

The ports of ``mmtp_top`` are listed in the following table. The domain is
the clock domain of the first register behind the pin.

=============  =====  =====  ======================  ==============  ============  ==============================
Port           Width  Dir    I/O standard            Termination     Domain        Timing
=============  =====  =====  ======================  ==============  ============  ==============================
link_rx        32     in     LVDS                    100 Ω on die    rxl, rxr      560 Mb/s, section 3
link_tx        8      out    LVDS                    At receiver     txs           560 Mb/s, section 4
bc_clk         1      in     LVCMOS25                None            Clock         40.000 MHz, section 5.1
osc40_clk      1      in     LVCMOS25                None            Clock         40.000 MHz, section 5.1
ttc_bcr        1      in     LVCMOS25                None            core          Sampled at t(N) + 8.3 ns,
                                                                                   section 5.2
ttc_ecr        1      in     LVCMOS25                None            core          As ttc_bcr
ttc_l1a        1      in     LVCMOS25                None            core          As ttc_bcr
busy           1      out    LVCMOS25                None            core          Section 11.2
osc25_clk      1      in     LVCMOS25                None            Clock         25.000 MHz, Ethernet PLL
rgmii_rxc      1      in     LVCMOS25                None            Clock         125 MHz, section 6
rgmii_rx_ctl   1      in     LVCMOS25                None            rgmii_rx      Both edges, section 12.2
rgmii_rxd      4      in     LVCMOS25                None            rgmii_rx      Both edges, section 12.2
rgmii_txc      1      out    LVCMOS25, fast slew     None            eth           125 MHz, 90 degrees
rgmii_tx_ctl   1      out    LVCMOS25, fast slew     None            eth           Both edges, section 12.3
rgmii_txd      4      out    LVCMOS25, fast slew     None            eth           Both edges, section 12.3
phy_mdc        1      out    LVCMOS25                None            eth           1.95 MHz, section 12.4
phy_mdio       1      inout  LVCMOS25                Pull-up         eth           Section 12.4
phy_reset_n    1      out    LVCMOS25                None            eth           Section 12.4
phy_int_n      1      in     LVCMOS25                Pull-up         eth           PHY_STATUS bit 5
=============  =====  =====  ======================  ==============  ============  ==============================

Every bank in use runs at VCCIO 2.5 V. The LVDS ports are placed on the true
pin of each pair, and the complement ball is implied.

2.2 Plane Link Balls
--------------------

Plane p, lane l enters on ``link_rx[4(p - 1) + l]``. Planes 1 to 4 are in
bank 6 (domain rxl) and planes 5 to 8 in bank 3 (domain rxr). The balls are
given in the following table.

===========  =====  ====  ====  ===========  ====  ====
Port bit     Plane  Lane  Ball  Complement   Pair  Bank
===========  =====  ====  ====  ===========  ====  ====
link_rx[0]   1      0     L2    M1           A/B   6
link_rx[1]   1      1     K1    L1           C/D   6
link_rx[2]   1      2     N1    N2           A/B   6
link_rx[3]   1      3     N3    M3           C/D   6
link_rx[4]   2      0     P4    P5           A/B   6
link_rx[5]   2      1     P6    N4           C/D   6
link_rx[6]   2      2     R4    T5           A/B   6
link_rx[7]   2      3     R6    T4           C/D   6
link_rx[8]   3      0     V4    U5           A/B   6
link_rx[9]   3      1     U6    U4           C/D   6
link_rx[10]  3      2     W4    V6           A/B   6
link_rx[11]  3      3     W5    W6           C/D   6
link_rx[12]  4      0     T3    U3           A/B   6
link_rx[13]  4      1     R3    P3           C/D   6
link_rx[14]  4      2     P2    P1           A/B   6
link_rx[15]  4      3     T2    R1           C/D   6
link_rx[16]  5      0     L25   M26          A/B   3
link_rx[17]  5      1     K26   L26          C/D   3
link_rx[18]  5      2     N26   N25          A/B   3
link_rx[19]  5      3     N24   M24          C/D   3
link_rx[20]  6      0     P23   P22          A/B   3
link_rx[21]  6      1     P21   N23          C/D   3
link_rx[22]  6      2     R23   T22          A/B   3
link_rx[23]  6      3     R21   T23          C/D   3
link_rx[24]  7      0     V23   U22          A/B   3
link_rx[25]  7      1     U21   U23          C/D   3
link_rx[26]  7      2     W23   V21          A/B   3
link_rx[27]  7      3     W22   W21          C/D   3
link_rx[28]  8      0     T24   U24          A/B   3
link_rx[29]  8      1     R24   P24          C/D   3
link_rx[30]  8      2     P25   P26          A/B   3
link_rx[31]  8      3     T25   R26          C/D   3
===========  =====  ====  ====  ===========  ====  ====

2.3 Candidate Link Balls
------------------------

Candidate c, lane l leaves on ``link_tx[4c + l]``. The balls are given in the
following table.

==========  =========  ====  ====  ==========  ====  ====
Port bit    Candidate  Lane  Ball  Complement  Pair  Bank
==========  =========  ====  ====  ==========  ====  ====
link_tx[0]  0          0     C25   C26         A/B   2
link_tx[1]  0          1     D23   D24         A/B   2
link_tx[2]  0          2     D25   E26         A/B   2
link_tx[3]  0          3     F25   F26         A/B   2
link_tx[4]  1          0     F22   F23         A/B   2
link_tx[5]  1          1     J21   K21         A/B   2
link_tx[6]  1          2     K22   J23         A/B   2
link_tx[7]  1          3     K23   L23         A/B   2
==========  =========  ====  ====  ==========  ====  ====

2.4 Single-Ended Balls
----------------------

The clock, TTC and Ethernet ports are single-ended. Their balls are given in
the following table.

============  ====  ====  ==============
Port          Ball  Bank  Pin function
============  ====  ====  ==============
bc_clk        A12   0     PCLKT0_0
osc40_clk     E11   0     PCLKT0_1
ttc_bcr       C10   0     General
ttc_ecr       B10   0     General
ttc_l1a       A10   0     General
busy          A11   0     General
osc25_clk     A24   1     URC_GPLL1T_IN
rgmii_rxc     D13   1     PCLKT1_0
rgmii_rx_ctl  B13   1     General
rgmii_rxd[0]  B14   1     General
rgmii_rxd[1]  A14   1     General
rgmii_rxd[2]  A15   1     General
rgmii_rxd[3]  D16   1     General
rgmii_txc     B16   1     General
rgmii_tx_ctl  C16   1     General
rgmii_txd[0]  A16   1     General
rgmii_txd[1]  A17   1     General
rgmii_txd[2]  B17   1     General
rgmii_txd[3]  C17   1     General
phy_mdc       D17   1     General
phy_mdio      E17   1     General
phy_reset_n   C18   1     General
phy_int_n     D18   1     General
============  ====  ====  ==============

3 Plane Link Inputs
===================

3.1 Lanes
---------

Each concentrator sends one 56-bit frame per crossing on its four lanes, 14
bits per lane, most significant bit first (Specification, sections 3.1 and
3.2). When a lane of frame N arrives a after the reference arrival, its bit i
(i = 0 to 13) is on the pins from t(N) + a + i UI to t(N) + a + (i + 1) UI.
The fields carried by each lane are given in the following table.

====  ==========  ========================================================
Lane  Frame bits  Fields, in order of arrival
====  ==========  ========================================================
0     55:42       Hit count, overflow, error flag, crossing number (7 bits),
                  hit 0 bits 10:9
1     41:28       Hit 0 bits 8:0, hit 1 bits 10:6
2     27:14       Hit 1 bits 5:0, hit 2 bits 10:3
3     13:0        Hit 2 bits 2:0, hit 3
====  ==========  ========================================================

The data, training and empty frames are those of the Specification
(sections 3.1 and 3.3). A training frame has one falling edge inside each
lane word, after 7, 8, 9 and 10 bits on lanes 0 to 3.

3.2 Arrival Window
------------------

The window is set by the first bit of the plane's latest lane, and the four
lanes of a plane may be skewed by up to 6 UI (10.7 ns). The outcome for each
arrival time, relative to t(N), is given in the following table.

=================================================  ============================
First bit of the latest lane                       Outcome
=================================================  ============================
From -4.0 ns to +29.0 ns                           Accepted
From -29.4 ns to -4.0 ns, or +29.0 ns to +51.2 ns  Accepted or rejected,
                                                   depending on the delay tap
                                                   and the divider phase
Before -29.4 ns or after +51.2 ns                  Rejected
=================================================  ============================

A rejected frame is counted as bad and treated as absent.

3.3 Training and Alignment
--------------------------

A receiver aligns from training frames only. These are the continuous
training that a concentrator sends after its own reset, and the training
frame that it sends in the crossing numbered 0 of every orbit. With
continuous training a receiver aligns in under 100 us. From the orbit frames
alone each delay point takes two orbit frames, so the scan takes 64 orbits,
about 5.7 ms for an orbit of 3,564 crossings and never more than 7.5 ms.
After the training frame that ends word alignment, the receiver expects
the next frame to be a training frame or the data frame of crossing 1.

An aligned plane stays masked until a training frame arrives in a crossing
numbered 0, and is unmasked after UNMASK_GOOD further good frames. A masked
or disabled plane gives no hits. The receive side of each bank has its own
reset (CONTROL bits 2 and 3), which masks and realigns only the planes of
that bank.

3.4 Frame Checks
----------------

Every received frame is classed by the link monitor of its plane as given in
the following table. A data frame is judged by the crossing number it
carries against the number of the crossing read, which comes from the
local crossing counter that BCR_OFFSET makes equal to the concentrators'.

=============================  ================================================
Frame                          Class
=============================  ================================================
Training frame in crossing 0   Good
Any other frame in crossing 0  Bad
Data frame elsewhere           Good when its hit count is 4 or less and bits
                               50:44 equal the low 7 bits of the crossing
                               number, otherwise bad
Training frame elsewhere       Absent, neither good nor bad
Absent or rejected frame       Bad
=============================  ================================================

The hits of a good data frame of an unmasked, enabled plane pass to
translation. A single bad frame is dropped, and MASK_BAD bad frames in a row
mask the plane and start its realignment (Specification, section 11.2).

4 Candidate Link Output
=======================

4.1 Lanes and Timing
--------------------

The two candidate words of each crossing leave on eight pairs at 560 Mb/s,
most significant bit first (Specification, sections 4.1 and 4.3). Bit k of
every pair (k = 0 to 13) for crossing N is on the pins from
t(N) + 500.0 ns + k UI to t(N) + 500.0 ns + (k + 1) UI. The eight pairs change
together on the bit grid of the crossing clock. The fields carried by each
lane are given in the following table.

====  ======================  =========  =========================================
Lane  Pairs                   Word bits  Fields, in order of departure
====  ======================  =========  =========================================
0     link_tx[0], link_tx[4]  55:42      Valid, crossing number (4 bits), road
1     link_tx[1], link_tx[5]  41:28      Plane hit mask, precision slope bits 9:4
2     link_tx[2], link_tx[6]  27:14      Precision slope bits 3:0, delta-theta,
                                         region of interest bits 7:6
3     link_tx[3], link_tx[7]  13:0       Region of interest bits 5:0, check field
====  ======================  =========  =========================================

The crossing number is that of the frames the word was found in, as counted
by the local crossing counter. A receiver takes a word as a candidate only
when its valid bit is set and its check field matches.

4.2 Idle Word
-------------

A slot without a candidate carries the idle word (Specification, section
4.2). At the pins it is zero on lanes 0 to 2 and 0x00AF (binary
00000010101111) on lane 3.

4.3 Output States
-----------------

After configuration the output link passes through the states in the
following table, and it returns to an earlier state after a reset, a clock
loss or a lost transmit phase.

======================================  ===================  ================================
State                                   Pairs                Left when
======================================  ===================  ================================
Transmit domain held                    Low                  The reset sequencer releases
                                                             it (Clocks and Resets, 2.1)
Divider restart of the phase procedure  Low                  The restart ends, after 10 to
                                                             20 core ticks
Transmit phase not accepted             Idle words           The phase in TX_PHASE is
                                                             accepted (STATUS bit 6)
Trigger not running                     Idle words           A BCR with CONTROL bit 0 set and
                                                             the reference on bc_clk
Trigger running                         Candidate or idle    A state above is entered
                                        word in each slot
======================================  ===================  ================================

Whether a word is idle because the trigger was not running is decided by the
trigger state of the crossing of its frames. The last candidates therefore
leave up to 20 crossings after STATUS bit 7 clears. The transmit domain is held at
configuration, by CONTROL bit 4, at every reference switch and while the
left link PLL is unlocked.

4.4 Output Timing Budget
------------------------

The first bit of crossing N leaves the pins 500.0 ns after t(N) in the
simulation, where every primitive and route takes no time. On the board
the reference reaches the crossing PLLs through the bc_clk input buffer,
the reference multiplexer and its DCCA, which the PLLs do not compensate,
and each PLL places its CLKOP so that its feedback pin sees the reference
edge, which moves every output earlier by its feedback route. The budget
of the first bit is given in the following table, with the routed figures
taken by scripts/ref_path.py from the SDF of seed 1 of the third whole-design run, routed again with its SDF (commit ac92faf,
Run Record: Setup, Hold and Crossings of the Routed Seeds in OpenSTA). Figures marked
assumed are not in that SDF and are not taken from a data sheet.

==============================================  ===========  ==================
Term                                            Value (ns)   Source
==============================================  ===========  ==================
Schedule of the design                          500.000      Simulation
bc_clk input buffer, LVCMOS25                   +1.0         Assumed
bc_clk input cell to the reference multiplexer  +0.929       Routed
Reference multiplexer (LUT)                     +0.180       Routed
Multiplexer to the reference DCCA               +1.051       Routed
DCCA to the PLL reference input                 +0.000       Routed
Feedback route of the left link PLL             -0.699       Routed
Left link PLL to the ODDRX2F through the        +2.0         Assumed
edge clock bridge and its synchronizer
ODDRX2F and LVDS output buffer to the pin       +1.5         Assumed
First bit of crossing N after t(N)              505.961      Sum
==============================================  ===========  ==================

The sum is fixed for a given routed image, so it does not change the
latency from one reset to the next. The cable and trace delays of the
board are not included. nextpnr-ecp5 times no edge clock path, so the
assumed edge clock figure cannot be checked against the routed design.

5 Clock and TTC Inputs
======================

5.1 Crossing Clock and Local Oscillator
---------------------------------------

bc_clk is the 40.000 MHz crossing clock and defines t(N). osc40_clk is a
free-running 40.000 MHz oscillator. It runs the clock monitor, the reference
select and the reset sequencer, and it replaces bc_clk as the reference of
the crossing PLLs while bc_clk is lost. Loss and return are detected as given
in the Specification (section 10.3). While the reference is on osc40_clk,
the candidate link sends idle words at 14 times the oscillator frequency and
all planes are masked.

5.2 TTC Inputs
--------------

ttc_bcr passes two flip-flops of the core clock. Its level for crossing N is
the one taken by the core clock edge that starts tick 1 of the crossing,
nominally t(N) + 8.3 ns, and the crossing counter is loaded with BCR_OFFSET
in a crossing whose level is high (Specification, section 9.4).

The board must hold the level of crossing N steady at the pin from
t(N) + 4.3 ns to t(N) + 12.3 ns. This is the nominal sampling instant with
4.0 ns on either side for the pad and routing delay of ttc_bcr and for the
delay of the crossing reference through its pad, multiplexer and DCCA, which
the core PLL does not compensate. Neither delay has been timed. A TTC
receiver whose outputs change within 4.0 ns of the rising edge of bc_clk
meets the window. The top-level testbench changes the TTC inputs 12.5 ns
before t(N).

ttc_l1a and ttc_ecr must meet the same window. Each passes two flip-flops
of the core clock as ttc_bcr does, and the readout takes the level of
crossing N at the same instant (Specification, section 12.2). An ECR acts
before an accept of the same crossing.

5.3 BUSY
--------

busy is driven by the readout as given in section 11.2.

6 Ethernet PHY Port
===================

The RGMII and management pins are driven by the Ethernet unit at
1000 Mb/s, with the cells and timing of section 12. The behaviour of each
pin is given in the following table.

=======================  ======================================================
Port                     Behaviour
=======================  ======================================================
rgmii_rxc                Clock of the receive IDDRX1F cells, on PCLKT1_0
rgmii_rx_ctl, rgmii_rxd  Taken on both edges of rgmii_rxc with no input delay
rgmii_txc                125 MHz from the 90-degree output of the Ethernet
                         PLL, also during an Ethernet reset
rgmii_tx_ctl, rgmii_txd  ODDRX1F cells on the 125 MHz Ethernet clock.
                         rgmii_tx_ctl is low between frames, while the link
                         is not up and during an Ethernet reset.
phy_mdc                  Low outside management frames, 1.95 MHz during them
phy_mdio                 Driven during a management frame up to the
                         turnaround of a read, otherwise left to its pull-up
phy_reset_n              Low during an Ethernet reset and for 10 ms after it,
                         and again when MDIO_CONFIG bit 8 is written as 1
phy_int_n                Passes two flip-flops of eth_clk to PHY_STATUS bit 5
=======================  ======================================================

7 Registers
===========

7.1 Register Bus
----------------

The register map is served by a bus in the Ethernet domain (eth_clk,
125 MHz). Its master is the register protocol engine, which keeps one
request outstanding. The fabric (``mmtp_bus_fabric``) decodes each request
to one target, and each target answers with exactly one done strobe that
carries err and rdata. The targets in other clock domains are reached
through bridges (``mmtp_bus_bridge``), each of which passes one request and
its answer by a toggle handshake. In the core domain ``mmtp_core_bus``
hands table ranges to the tables, the monitor ranges to the monitor and
the alignment range to ``mmtp_bus_align``. The targets are given in the
following table.

=================  ======  ==============================================================
Target             Domain  Ranges
=================  ======  ==============================================================
``mmtp_regs``      eth     0x000000 to 0x0000FF
Monitor            core    0x000100 to 0x00017F, 0x000200 to 0x00025F, 0x030000 to
                           0x0320FF, through the core bridge
Tables             core    0x010000 to 0x011FFF (translators), 0x020000 to 0x02007F,
                           0x020100 to 0x02013F and 0x021000 to 0x021FFF (fitter 0),
                           through the core bridge
Alignment status   core    0x000180 to 0x0001FF, planes 1 to 8, through the core bridge
Readout            eth     0x000300 to 0x00031F
Ethernet unit      eth     0x000320 to 0x00033F
Protocol engine    eth     0x000340 to 0x00035F
Transmit status    txs     0x000360 to 0x00036F
=================  ======  ==============================================================

The fabric registers each request twice on its way to a target, once in a
register of that target beside the decoder and once at the target port,
and each answer once at the port before the answers are combined and once
in its own answer register. An access therefore takes the answer time of
its target and four eth_clk cycles more, and an access that the fabric
ends itself (codes 1 and 3 below) is answered two cycles after the
request. A read of the configuration block is answered two cycles after
the target takes it. A write to the configuration block is answered 12
cycles (96 ns) after the target takes it, so that configuration values and
reset commands, which reach their domains through toggles, are never
closer than three cycles of the slowest receiving clock (osc40_clk,
75 ns). A table write is answered only after it has been performed.
Through a bridge an access takes about four cycles of each domain more.

An error answer of the fabric, a bridge, ``mmtp_regs``, ``mmtp_core_bus``
and the alignment and transmit status targets carries a code in rdata. The
readout, Ethernet, protocol counter and monitor targets answer an unmapped
word with err and no code, and the protocol engine reports every err as
BUS_ERROR whatever rdata holds. The cases are given in the following table,
with the state of the addressed word after a write.

====  ==================================================  ============  ===============
Code  Cause                                               Answered by   Write performed
====  ==================================================  ============  ===============
1     No target at the address                            Fabric        No
2     No done within 1,024 eth_clk cycles (8.19 us)       Fabric        Unknown
3     Target still owes the answer to an earlier request  Fabric,       No
                                                          bridge
4     Domain of the target held or its PLL unlocked       Bridge        No
5     A reset of the target's domain met the request      Bridge, core  Unknown
                                                          bus
6     Address inside the target's range not mapped, or a  Target        No
      write to a read-only status word
7     Core datapath not running (table or alignment       Core bus      No
      access)
8     Table read not answered within 16 core cycles       Core bus      n/a
====  ==================================================  ============  ===============

A target that misses the time-out is marked stale, and every request to it
is answered with code 3 until its late done has arrived and been dropped,
so a late done never answers a later request. A stale mark is also dropped
after 16,384 cycles (131 us) without a new time-out, because a target that
was reset on its own may never answer. A bridge that has answered code 5
while its far side still held the request refuses new requests with
code 3 until the far side has returned its level, which the far side does
at the latest while its reset is asserted. A target that never answers and
is never reset therefore blocks its bridge.

The writes to ID, VERSION and STATUS are acknowledged and have no effect.
During an Ethernet reset the bus gives no answer. Its master and the
fabric are reset with it, and a bridge that still waits for its far side
then answers code 3 until the far side has returned its level.

7.2 Register Blocks
-------------------

The blocks of the register map are those of the Specification (section
13). Their access types and the sections that define their words are given
in the following table, where R is read only and RW read and write.

=====================  ===============================  ============  ==============================
Word address           Block                            Access        Words
=====================  ===============================  ============  ==============================
0x000000 to 0x0000FF   Identification, control and      RW            Section 7.3
                       configuration
0x000100 to 0x00017F   Plane link counters              R             Specification, section 15.2
0x000180 to 0x0001FF   Receiver alignment               R             Specification, section 13
0x000200 to 0x00025F   Quarter and link counters,       R, and RW     Specification, section 15.3
                       histogram control                at 0x000243
0x000300 to 0x00031F   Readout counters and status      R             Specification, section 12.9
0x000320 to 0x00033F   Ethernet counters, PHY status    R, and RW     Specification, section 14.8
                       and MDIO access                  at 0x000331
                                                        and 0x000332
0x000340 to 0x00035F   Register protocol counters       R             Register Protocol, section 4.5
0x000360 to 0x00036F   Transmit link status             R             Specification, section 13
0x010000 to 0x011FFF   Translation tables               RW            Section 7.4
0x020000 to 0x02007F   Fit coefficient table            RW            Section 7.4
0x020100 to 0x02013F   Delta-theta correction table KT  RW            Section 7.4
0x021000 to 0x021FFF   Region-of-interest table         RW            Section 7.4
0x030000 to 0x0320FF   Histograms                       R             Specification, sections 15.5
                                                                      and 15.6
=====================  ===============================  ============  ==============================

A write to the fit, KT or region table goes to all four fitters, and a read
is answered by fitter 0. The monitor acknowledges a write to any of its
mapped words other than HIST_CONTROL and ignores it. The alignment, readout,
Ethernet, protocol and transmit status targets end a write to a read-only
word with an error.

The receiver alignment words are served in the core domain by
``mmtp_bus_align`` from the delay taps, word offsets and aligned flags
that ``mmtp_core`` exports (rx_delay_tap, rx_word_offset, mon_aligned).
The link monitors take the aligned flag through two core_clk flip-flops.
After each alignment they capture the taps and offsets of a plane in the
first core cycle with the flag set, and the words take the capture four
core cycles later, only if the flag has stayed set. A capture made as a
receive reset starts is therefore dropped, because that reset clears the
flag at once. The datapath reset clears the words. A read takes
the word of every plane into a register of its own, then combines the
four planes of each side, then the two sides, so no path of the read
crosses the die in one cycle. It is answered three core cycles after the
target takes it.

The range is refused while the logic behind it is in reset. During a core
hold, and until the core bridge has seen the core out of reset, an access
ends with code 4, and a core reset that meets an access in flight ends it
with code 5. After the core reset, and until the datapath runs, an access
ends with code 7, because the link monitors are still held. A receive
reset does not refuse the range. The aligned flag of that side's planes
reads 0 two core cycles after the receiver drops it, and the taps
and offsets keep the values of the last alignment until the link monitor
commits the next one. The flag can therefore read 1 for five core cycles
before the words of a new alignment appear.

7.3 Configuration Registers
---------------------------

The fields and reset values of the configuration registers are those of the
Specification (section 13). Their access types and the details of the RTL
are given in the following table, where W1 marks a bit that starts an action
when written as 1 and reads as 0.

==========  ==============  ===========  ===========================================
Address     Name            Access       RTL
==========  ==============  ===========  ===========================================
0x000000    ID              R            Reads 0x4D4D5450
0x000001    VERSION         R            Reads the VERSION parameter of mmtp_top,
                                         0x00010000 by default
0x000002    CONTROL         RW (bit 0),  As specified. Bits 8 and 9 reach the
                            W1 (others)  readout, the monitor, the Ethernet unit
                                         and the protocol engine. Every write
                                         also writes bit 0, so a reset command
                                         must carry the trigger enable.
0x000003    STATUS          R            As specified. Bits 3:0 are the LOCK
                                         outputs of the PLLs, and all bits pass
                                         two flip-flops of eth_clk
0x000010    COINC_MODE      RW           As specified, with THR_X clamped to 2 to 4
                                         and THR_UV to 1 to 4
0x000011    ROAD_WINDOW     RW           As specified, all values legal
0x000012    DT_LIMIT        RW           As specified, above 3,932 written as 3,932
0x000013    PLANE_ENABLE    RW           As specified
0x000014    BCR_OFFSET      RW           As specified, loaded at the next BCR. It must
                                         hold the number of crossings by which the
                                         sampled ttc_bcr follows the concentrators'
                                         BCR crossing (Specification, section 9.4)
0x000015    L1A_LATENCY     RW           As specified. A value below 17 is stored
                                         and read back as written, and the
                                         readout uses 17
0x000016    TX_TIMING       RW           As specified. TX_MARKER_TICK 3 is written
                                         as 2, and 0 is stored although it must not
                                         be used (Clocks and Resets, section 5).
                                         Ticks 1 and 2 give the same output timing
                                         with TX_PHASE 0 while the marker meets its
                                         routed bound (Clocks and Resets, section
                                         3.2)
0x000017    BUSY_MARKS      RW           As specified
0x000018    LINK_LIMITS     RW           As specified, 0 in either field written as 1
0x000020    MAC_ADDR_HI     RW           As specified, output board_mac
0x000021    MAC_ADDR_LO     RW           As specified, output board_mac
0x000022    IP_ADDR         RW           As specified, output board_ip
0x000028    READOUT_MAC_HI  RW           As specified, output readout_mac
0x000029    READOUT_MAC_LO  RW           As specified, output readout_mac
0x00002A    READOUT_IP      RW           As specified, output readout_ip
0x00002B    READOUT_PORTS   RW           As specified, outputs readout_dst_port
                                         and readout_src_port
==========  ==============  ===========  ===========================================

The other addresses of the block are not mapped and end with code 6. The
reset values hold after configuration. Every register, the write strobes
and the held write word start from initial values that configuration
loads, and nothing is written before the first request. No domain reset
returns a register to them, so an Ethernet reset leaves the trigger
settings as they were. The core takes all configuration values while it is
in reset and again after each write.

7.4 Tables
----------

The tables are written and read one word per request. A write uses only
the low bits of the word, and a read returns them with zero above, except
for a coefficient K(m, i), which is read sign-extended. Words 8 m + 5 to
8 m + 7 of the coefficient table read as zero. The word addresses and the
bits taken are given in the following table.

=================  ===============================  ===========  ===========================
Table              Word address                     Bits taken   Content
=================  ===============================  ===========  ===========================
Translation        0x010000 + 0x400 (p - 1)         28:0         Entry of strip 64 chip +
                   + 64 chip + address                           address of plane p
Fit coefficients   0x020000 + 8 m + i, i = 0 to 3   17:0         K(m, i)
Fit shift          0x020000 + 8 m + 4               4:0          F(m)
KT                 0x020100 + IDX                   16:0         KT(IDX)
Region             0x021000 + 64 YI + XI            7:0          Region of interest
=================  ===============================  ===========  ===========================

The image of each table at configuration is the generated one for zero
alignment constants, read from the table files at synthesis. No reset
restores it.

8 Concurrent Requests
=====================

8.1 Table Write and Lookup
--------------------------

A table word is written in tick 2 of a crossing. A lookup in the crossing of
the write returns the old or the new word, and the order is free. Every
lookup in a later crossing returns the new word. In the RTL the translators
look up in ticks 0 and 1 and so return the old entry, while the fitters may
return either. The write is acknowledged only after it has been performed,
four core ticks after ``mmtp_core_bus`` hands it to the tables, so a read
or lookup that starts after the acknowledge returns the new word. The bus
has one request outstanding, so a table read never meets a table write.

A table load of many words takes many crossings, and lookups made during it
see old and new words side by side. A load that must take effect at once is
made with the trigger disabled.

8.2 Configuration Write and Crossings in Flight
-----------------------------------------------

A configuration value reaches the core three to four core ticks after its
write is acknowledged, at no particular tick or crossing. The crossings in
the pipeline at that moment may be processed partly with the old and partly
with the new value, and the order is free. Trigger enable and BCR_OFFSET are
the exceptions and act at the next BCR. A write to TX_TIMING while the phase
is accepted and changes its value makes the transmitter measure again, so
idle words are sent and the divider may restart before the phase is accepted
again. A change of TX_PHASE ends the output as a stop request does, with two
idle words and at a cycle boundary.

8.3 Counter Snapshot and Counting
---------------------------------

A snapshot (CONTROL bit 8) copies the counters while they run on. A count
made in the tick of the snapshot appears in this snapshot or only in the
next, and the order is free. No count is lost or counted twice, because a
snapshot does not clear the counters.

The command reaches the monitor, the readout, the Ethernet unit and the
protocol engine through toggle synchronizers of their own domains, so each
unit makes its copy at its own instant. The monitor copies all its counts
in one core cycle (section 8.10). The Ethernet unit and the protocol engine
copy their counters one after another, within 32 and 50 eth_clk cycles
(Specification, section 14.9, and Register Protocol, section 4.5).

8.4 Overlapping Level-1 Accepts
-------------------------------

An accept reads crossings N - 1, N and N + 1 (Specification, section 12).
Accepts less than three crossings apart have overlapping windows. Each
accept still makes an event of its own with its three crossings, and a
crossing shared by two windows is copied into both events (section 11.4).

8.5 Two Register Clients
------------------------

The register engine of the Register Protocol chapter runs one request at a
time. When two clients write the same register, both writes complete and the
one executed later wins. The order between requests of different clients is
free, while the requests of one client keep their order.

The bus keeps that order on every address. A request starts only after the
one before it has been answered, and a target that was answered for by a
time-out is refused (code 3) until its late done has come, so a write that
is performed late can never be overtaken by a later request to the same
target. A write answered with code 2 or 5 may or may not have been
performed, and a read of the word settles it.

8.6 Reset and Register Access
-----------------------------

An access to a domain in reset completes with an error response and never
reaches the logic in reset. The configuration registers and CONTROL belong
to the Ethernet domain, so their accesses complete normally whatever the
state of the other domains. During an Ethernet reset the bus gives no
response, and its master is reset with it.

A bridge takes its far domain as down while the hold of that domain or the
loss of lock of its PLL is seen through two eth_clk flip-flops, and until a
ready flag set by the far logic one cycle after its reset ends has passed
two more. A request in the first cycles after a hold ends is therefore
refused with code 4. The outcome of a table write, by the state of the core
when the write arrives, is given in the following table.

==================================================  ======================  ====================
Core state                                          Response                Table
==================================================  ======================  ====================
Held, PLL unlocked, or its reset not yet ended as   err code 4 at once      Unchanged
seen from the Ethernet domain
Out of reset, datapath not yet running              err code 7              Unchanged
Running                                             ack after the write is  Written in the next
                                                    performed               tick 2
A core reset starts while the write is in flight    err code 5              Written or unchanged
==================================================  ======================  ====================

The datapath starts running at the first or second crossing edge after the
core reset ends, once the tick phase has been found. A table read and an
access to the receiver alignment words in the same states end with code 4,
code 7, the answer, or code 5.

A core reset also resets the link monitors, and all planes are masked until
a training frame in a crossing numbered 0 and UNMASK_GOOD good frames have
passed. Each monitor asks its receiver to realign by changing a toggle that
has no reset, so a core reset makes no plane realign.

8.7 BCR and Receive Realignment
-------------------------------

A BCR during a realignment loads the crossing counter and applies trigger
enable as in any other crossing, and the planes that are not realigning are
not disturbed. The realigning plane is masked and gives no hits. Whether its
receiver uses the training frame of that BCR crossing depends on how far the
alignment has gone, and the order is free. The plane is unmasked only after
a training frame in a crossing numbered 0 that arrives once its receiver
reports aligned, and UNMASK_GOOD good frames after it.

8.8 Transmit Restart and Words in Flight
----------------------------------------

The phase procedure restarts the transmit divider only after it has
withdrawn the phase acceptance and waited 48 core ticks (400 ns). The last
candidate has left the pins within 100 ns of the withdrawal. A restart
therefore cuts only idle words, whose valid bit is clear, and no receiver
can take a cut word for a candidate.

A transmit reset (CONTROL bit 4) and a reference switch first stop the
transmitter. The transmitter loads idle words from the next crossing that
has not started, ends the output at the next two-crossing boundary after
two idle words, holds the pairs low and reports stopped. Only then is the
divider held or the reference moved, so neither cuts a word. The reset
sequencer and the monitor wait at most 16 osc40_clk cycles (400 ns) for the
report, which a transmitter whose clock has stopped cannot give.

A loss of lock of the left link PLL, which clocks the transmitter, stops the
transmitter in the same way before its hold, so words keep leaving for up
to 400 ns on the unlocked PLL and the output ends after two idle words. If
the PLL output stops within that time, the pairs go low in the middle of
the word that is leaving. A candidate cut after its first bit keeps its
valid bit. For random word contents, the bits left match the check field
in about one cut in 256 (one in 128 when two bits per lane have left, none
when twelve or more have). A PLL that loses lock by itself with its
reference present, and stops, is the only source of such a cut, and its
rate is not known.

When the crossing clock stops, the PLLs keep their frequency with LOCK low
until the monitor has switched the reference (Specification, section 10.3),
so the words in flight are sent whole. The behavioural PLL model holds its
frequency for 200 reference periods (5 us), which covers the monitor's two
windows (3.2 us) and the stop. The free-running time of the device PLL is
not given in the documents this design was built from.

8.9 Repeated Reset Commands
---------------------------

A CONTROL write always completes normally, also while the domain named by a
reset bit is already in reset. Each command holds its domain for 16
osc40_clk cycles from its arrival, so a command during a reset extends the
hold to 16 cycles after the later command, and the two give one reset. The
domain is then released as after any reset, once its PLL has been locked
for 32 cycles and the domain before it in the release order has been out of
reset for 16 cycles (Clocks and Resets, section 2.1). Commands to one domain
less than three osc40_clk cycles apart may cancel each other (section 7.1).
The 16 cycles of a transmit reset command start only once the transmitter
has stopped (section 8.8).

8.10 Monitoring Reads, Snapshot and Clear
-----------------------------------------

The monitor of the Specification (section 15) serves its counter and
histogram words from the core domain. The outcome where a read or a command
meets counting is given in the following table.

=====================================  ========================================
Case                                   Outcome
=====================================  ========================================
Counter read while events are counted  The read returns the last completed
                                       snapshot copy, which does not change
                                       with counting
Counter read during a snapshot pass    The previous copy. MON_STATUS bits 15:8
                                       change when the new copy is shown, and
                                       every read after that returns it
Counter read during a clear pass       Zero, and the cleared copy after it
Snapshot while events are counted      All counts are taken in one core cycle,
                                       4.3 us before the copy is shown.
                                       Counting continues, and no event is lost
                                       or counted twice.
Clear while events are counted         Every count restarts from zero in one
                                       core cycle, and an event after that
                                       cycle counts after the clear
Snapshot or clear during a pass        Waits for the end of the pass, at most
                                       4.34 us. A waiting clear goes before a
                                       waiting snapshot, and a second command
                                       of one kind merges with the waiting one
Bin read while hits arrive             The bin with the hits of every crossing
                                       written before the read, the two halves
                                       of a strip bin at one crossing boundary
Hits during a histogram clear          Not counted. The clear takes 25.7 us,
                                       and a bin read during it returns zero
ENABLE cleared while hits arrive       Hits that reach the histograms after
                                       the write are not counted
Core reset                             Counters, histograms and flags restart
                                       from zero and ENABLE is set, except
                                       CLOCK_LOSSES, which only a clear resets
=====================================  ========================================

A crossing whose hits are in the histogram pipeline when a clear starts is
counted and then cleared, and its overflow flags are dropped. HITS and the
sum of a plane's bins agree only while no frames of the plane are accepted
(for example with the plane disabled), because the copy and the bins are
read at different times.

9 Deviations
============

The RTL follows the Specification in every register and frame field that
the testbenches and the reading of the RTL compared.

10 Limits
=========

The times at the pins are the nominal figures of the design, as reached in
simulation with zero-delay models of the ECP5 primitives. The delays of the
input and output pads, of the crossing reference path into the PLLs and of
the edge clock trees have not been timed. The timing analysis of the routed
whole design covers no pad, input or output path, and it was run before the
Ethernet unit, the register bus, the readout and the monitoring were wired
into the top level (Run Record: Setup, Hold and Crossings of the Routed
Seeds in OpenSTA). These delays are fixed, so they do not change the
latency from one reset to the next, but they offset the 500.0 ns figure, the
arrival window and the TTC sampling instant by up to a few nanoseconds. No
figure in this document has been measured on hardware.

The ball tables were compared with the LPF and with the Pinout document by
script. The register, frame and timing statements were taken from the RTL
by reading it, and the check-field figures for cut words come from a count
over random words. The register bus, the Ethernet unit, the protocol
engine, the readout and the monitor are each tested by their own unit
testbench. The top-level testbench sends no Ethernet traffic and checks
neither register accesses, readout packets nor BUSY (Top-Level Testbench,
section 8).

11 Readout
==========

11.1 Event Stream
-----------------

Each level-1 accept leaves the board as one UDP datagram of 230 bytes, in
the format of the Specification (section 12.6), sent to READOUT_MAC,
READOUT_IP and the destination port of READOUT_PORTS from its source port.
Events leave in the order of their accepts, at most one every 2.37 us, and
register replies are sent first between frames. The destination registers
are read when a packet starts, so a change applies from the next packet.
Events accepted while the PHY link is not up, after configuration or after
an Ethernet reset, wait in the derandomizer with BUSY and the dropped count
as for any other event, and leave once the link is up.

11.2 BUSY
---------

busy follows the level of the derandomizer as given in the Specification
(section 12.5), from a flip-flop of the core clock with no combinational
path to the pin. The trigger system should stop sending accepts while it
is high. BUSY holds its value while the core clock is stopped during a
relock of the core PLL.

11.3 Registers
--------------

The readout registers at 0x000300 to 0x000309 belong to the Ethernet
domain and answer during a core reset. Their fields are those of the
Specification (section 12.9). A counter snapshot (CONTROL bit 8) must be
written before the counters are read.

11.4 Concurrent Requests
------------------------

The outcome where requests meet on the readout is given in the following
table.

======================================  ==================================================
Requests                                Outcome
======================================  ==================================================
An accept while BUSY is asserted        Taken as any other accept, with flag bit 3 set.
                                        It is dropped only when all 128 slots are taken.
Accepts in consecutive crossings        Each makes its own event and none waits. A
                                        crossing in the windows of several accepts is
                                        copied into each event.
An accept within three crossings of a   Taken as in any other crossing. The records carry
BCR                                     the counter's numbers, so a window that holds the
                                        concentrators' BCR crossing shows the wrap to 0
                                        (for example 3563, 0, 1).
An accept in the crossing of an ECR     The ECR acts first, and the accept is event 0
                                        with the new ECR count.
L1A_LATENCY written while running       The new value is used from six core ticks after
                                        the write. An accept in the crossing of the write
                                        or the next one uses the old or the new value,
                                        and the order is free. Every event uses one value
                                        for its three crossings.
BUSY_HIGH or BUSY_LOW written           Used from six core ticks after the write.
Readout reset while a packet is sent    The packet is completed. Every other queued event
                                        is discarded and counted in EVENTS_FLUSHED.
Readout reset and an accept within one  The accept is discarded with the old numbering or
crossing of it                          kept as event 0 of the new one, and the order is
                                        free.
Snapshot and clear in one write         The snapshot holds the counts from before or after
                                        the clear, and the order is free.
Register read during a snapshot         Answered once the core domain has made its copies,
                                        or with an error after 48 Ethernet cycles.
Loss of the crossing clock              Queued events are still sent. Flag bit 1 is set in
                                        the event of every accept taken during the loss
                                        and of the next accept taken after it, so an event
                                        accepted before the loss and sent during it
                                        carries 0.
Core reset                              Queued events are sent and the numbering goes on.
                                        A window that lies before the reset holds the
                                        crossings it selects. Crossings during and after
                                        the reset are marked as not running until the
                                        trigger runs.
Ethernet reset during a packet          The packet is cut and sent again in full after the
                                        reset, once the link is up. EVENTS_SENT counts it
                                        once.
Link down while a packet is taken       The Ethernet unit discards the datagram, and the
                                        packet is sent again in full once the link is up.
                                        EVENTS_SENT counts it once.
======================================  ==================================================

12 Ethernet
===========

12.1 Design
-----------

The Ethernet unit ``mmtp_eth`` drives the RGMII and management pins at
1000 Mb/s (Specification, section 14). The receive pins are taken by
IDDRX1F cells clocked directly by rgmii_rxc on the PCLKT1_0 input, with no
delay in the FPGA. The transmit pins come from ODDRX1F cells on eth_clk and
rgmii_txc from an ODDRX1F on eth_clk90, so every TXC edge lies 2.0 ns after
the data edges. The PHY must therefore be strapped to delay its own receive
clock (RGMII internal delay on RXC) and to add no delay on the transmit
clock. The output cells take no reset, so rgmii_txc runs whenever eth_clk90
runs, and rgmii_tx_ctl is low within two cycles of an Ethernet reset. The
management address of the PHY is expected at 1, which MDIO_CONFIG can
change.

12.2 Receive Timing
-------------------

At 125 MHz with data on both edges each bit lasts 4.0 ns. The receive
budget is given in the following table. The PHY, board and FPGA figures
are assumed and must be checked against the chosen PHY, the board layout
and the device data sheet.

=========================================================  ========  ========
Item                                                       Setup     Hold
=========================================================  ========  ========
PHY data valid before and after its delayed RXC (assumed)  1.2 ns    1.2 ns
Board skew between rgmii_rxc and data (assumed)            -0.1 ns   -0.1 ns
IDDRX1F window at the pins, clock on PCLKT1_0 (assumed)    -0.6 ns   -0.6 ns
Margin                                                     0.5 ns    0.5 ns
=========================================================  ========  ========

12.3 Transmit Timing
--------------------

The transmit budget is given in the following table. The data edges leave
with eth_clk and the TXC edges with eth_clk90, 2.0 ns later, so the setup
window is 2.0 ns and the hold window the remaining 2.0 ns of the bit.

=========================================================  ========  ========
Item                                                       Setup     Hold
=========================================================  ========  ========
TXC edge after data edge, and data edge after TXC edge     2.0 ns    2.0 ns
Skew of the two ODDRX1F clocks and output pads (assumed)   -0.3 ns   -0.3 ns
PLL phase error of eth_clk90 (assumed)                     -0.1 ns   -0.1 ns
Board skew between rgmii_txc and data (assumed)            -0.1 ns   -0.1 ns
PHY setup and hold with no internal delay (assumed)        -1.0 ns   -1.0 ns
Margin                                                     0.5 ns    0.5 ns
=========================================================  ========  ========

12.4 Management Timing
----------------------

MDC runs at 1.95 MHz (512 ns period) from eth_clk. The management timing
is given in the following table, against the limits of IEEE 802.3
clause 22.

====================================================  ===========  ===========
Item                                                  Unit         Limit
====================================================  ===========  ===========
MDC period                                            512 ns       400 ns min
MDC high and low time                                 256 ns       160 ns min
MDIO setup to MDC rising, written bits                248 ns       10 ns min
MDIO hold after MDC rising, written bits              264 ns       10 ns min
Read data taken after the MDC rising edge before it   480 ns       300 ns max
                                                                   PHY delay
====================================================  ===========  ===========

phy_reset_n is held low for 10 ms after the Ethernet domain leaves reset,
and the first management frame follows 50 ms after its release. phy_int_n
is only reported, in PHY_STATUS bit 5.

12.5 Limits
-----------

The budgets above were not checked by a timing tool, because the
out-of-context runs of the unit replace the DDR cells with fabric
registers and no constraint file covers the RGMII pins yet. No figure in
this section has been measured on hardware.
