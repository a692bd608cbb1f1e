.. ----------------------------------------------------------------------------
.. pinout.rst  Pin and bank plan of the trigger processor
.. ----------------------------------------------------------------------------

Pinout
======

The trigger processor uses one LFE5U-85F, speed grade 8, in the CABGA554
package. The eight plane links enter on the left and right edges, whose I/O
cells have X2 input gearing (IDDRX2F) and dynamic input delay (DELAYF), and
the candidate link leaves from the upper right edge. The crossing clock, the
TTC signals and the Ethernet PHY use the two top banks. Every bank that
carries a signal runs at VCCIO 2.5 V. The plan is held in ``constr/mmtp.lpf``
and checked by ``scripts/check_pins.py`` against the rules of section 8.

1. Banks
--------

The banks of the package and the signals they carry are listed below.

====  ===================  =====  ==============================================
Bank  Edge                 VCCIO  Signals
====  ===================  =====  ==============================================
0     Top, left half       2.5 V  bc_clk, osc40_clk, ttc_bcr, ttc_ecr, ttc_l1a,
                                  busy
1     Top, right half      2.5 V  osc25_clk, RGMII, MDIO, phy_reset_n, phy_int_n
2     Right, upper half    2.5 V  link_tx (candidate link)
3     Right, lower half    2.5 V  link_rx[31:16] (planes 5 to 8)
6     Left, lower half     2.5 V  link_rx[15:0] (planes 1 to 4)
4     Bottom, right half   -      Not used
7     Left, upper half     -      Not used
8     Bottom, left half    -      Configuration, not used by the design
====  ===================  =====  ==============================================

True LVDS output drivers need VCCIO 2.5 V, which bank 2 meets. The supply of
the unused banks and of the configuration bank is set by the board and is not
part of this plan.

2. Plane link inputs
--------------------

Plane p, lane l is bit 4(p-1)+l of ``link_rx``. The four lanes of a plane
take the A/B and C/D pairs of two neighbouring I/O cells, so they share one
DQS group of 16 I/O. Every input is LVDS with the on-die 100 Ω differential
termination (``DIFFRESISTOR=100``), which exists only on the A and C pins of
the left and right banks. The port is placed on the true pin and the
complement pin is implied. Pairs that carry a PCLK, GR_PCLK or PLL input
function are left free, which leaves three spare pairs per side.

The receive pins are listed below.

===========  =====  ====  ====  =====  ====  =============  ====  =========  ========  ============
Port bit     Plane  Lane  True  Comp.  Bank  Site           Pair  DQS group  Standard  Termination
===========  =====  ====  ====  =====  ====  =============  ====  =========  ========  ============
link_rx[0]   1      0     L2    M1     6     X0/Y53/PIOA    A/B   LDQ53      LVDS      100 Ω on die
link_rx[1]   1      1     K1    L1     6     X0/Y53/PIOC    C/D   LDQ53      LVDS      100 Ω on die
link_rx[2]   1      2     N1    N2     6     X0/Y56/PIOA    A/B   LDQ53      LVDS      100 Ω on die
link_rx[3]   1      3     N3    M3     6     X0/Y56/PIOC    C/D   LDQ53      LVDS      100 Ω on die
link_rx[4]   2      0     P4    P5     6     X0/Y71/PIOA    A/B   LDQ77      LVDS      100 Ω on die
link_rx[5]   2      1     P6    N4     6     X0/Y71/PIOC    C/D   LDQ77      LVDS      100 Ω on die
link_rx[6]   2      2     R4    T5     6     X0/Y74/PIOA    A/B   LDQ77      LVDS      100 Ω on die
link_rx[7]   2      3     R6    T4     6     X0/Y74/PIOC    C/D   LDQ77      LVDS      100 Ω on die
link_rx[8]   3      0     V4    U5     6     X0/Y77/PIOA    A/B   LDQ77      LVDS      100 Ω on die
link_rx[9]   3      1     U6    U4     6     X0/Y77/PIOC    C/D   LDQ77      LVDS      100 Ω on die
link_rx[10]  3      2     W4    V6     6     X0/Y80/PIOA    A/B   LDQ77      LVDS      100 Ω on die
link_rx[11]  3      3     W5    W6     6     X0/Y80/PIOC    C/D   LDQ77      LVDS      100 Ω on die
link_rx[12]  4      0     T3    U3     6     X0/Y83/PIOA    A/B   LDQ89      LVDS      100 Ω on die
link_rx[13]  4      1     R3    P3     6     X0/Y83/PIOC    C/D   LDQ89      LVDS      100 Ω on die
link_rx[14]  4      2     P2    P1     6     X0/Y86/PIOA    A/B   LDQ89      LVDS      100 Ω on die
link_rx[15]  4      3     T2    R1     6     X0/Y86/PIOC    C/D   LDQ89      LVDS      100 Ω on die
link_rx[16]  5      0     L25   M26    3     X126/Y53/PIOA  A/B   RDQ53      LVDS      100 Ω on die
link_rx[17]  5      1     K26   L26    3     X126/Y53/PIOC  C/D   RDQ53      LVDS      100 Ω on die
link_rx[18]  5      2     N26   N25    3     X126/Y56/PIOA  A/B   RDQ53      LVDS      100 Ω on die
link_rx[19]  5      3     N24   M24    3     X126/Y56/PIOC  C/D   RDQ53      LVDS      100 Ω on die
link_rx[20]  6      0     P23   P22    3     X126/Y71/PIOA  A/B   RDQ77      LVDS      100 Ω on die
link_rx[21]  6      1     P21   N23    3     X126/Y71/PIOC  C/D   RDQ77      LVDS      100 Ω on die
link_rx[22]  6      2     R23   T22    3     X126/Y74/PIOA  A/B   RDQ77      LVDS      100 Ω on die
link_rx[23]  6      3     R21   T23    3     X126/Y74/PIOC  C/D   RDQ77      LVDS      100 Ω on die
link_rx[24]  7      0     V23   U22    3     X126/Y77/PIOA  A/B   RDQ77      LVDS      100 Ω on die
link_rx[25]  7      1     U21   U23    3     X126/Y77/PIOC  C/D   RDQ77      LVDS      100 Ω on die
link_rx[26]  7      2     W23   V21    3     X126/Y80/PIOA  A/B   RDQ77      LVDS      100 Ω on die
link_rx[27]  7      3     W22   W21    3     X126/Y80/PIOC  C/D   RDQ77      LVDS      100 Ω on die
link_rx[28]  8      0     T24   U24    3     X126/Y83/PIOA  A/B   RDQ89      LVDS      100 Ω on die
link_rx[29]  8      1     R24   P24    3     X126/Y83/PIOC  C/D   RDQ89      LVDS      100 Ω on die
link_rx[30]  8      2     P25   P26    3     X126/Y86/PIOA  A/B   RDQ89      LVDS      100 Ω on die
link_rx[31]  8      3     T25   R26    3     X126/Y86/PIOC  C/D   RDQ89      LVDS      100 Ω on die
===========  =====  ====  ====  =====  ====  =============  ====  =========  ========  ============

3. Candidate link outputs
-------------------------

Candidate c, lane l is bit 4c+l of ``link_tx``. True LVDS drivers exist only
on the A/B pairs of banks 2, 3, 6 and 7, and bank 2 has exactly eight A/B
pairs bonded in CABGA554. All eight are used, and the two candidates each take
one DQS group. Three of these pairs carry clock input functions that are
given up, because no clock enters in bank 2 and the Ethernet PLL takes its
reference from bank 1. PCLKT2_0 (N21) stays free.

The transmit pins are listed below. Termination is at the receiver.

==========  =====  ====  ====  =====  ====  =============  =========  ========  ===========================
Port bit    Cand.  Lane  True  Comp.  Bank  Site           DQS group  Standard  Function given up
==========  =====  ====  ====  =====  ====  =============  =========  ========  ===========================
link_tx[0]  0      0     C25   C26    2     X126/Y11/PIOA  RDQ17      LVDS      URC_GPLL0T_IN URC_GPLL0C_IN
link_tx[1]  0      1     D23   D24    2     X126/Y14/PIOA  RDQ17      LVDS      -
link_tx[2]  0      2     D25   E26    2     X126/Y17/PIOA  RDQ17      LVDS      -
link_tx[3]  0      3     F25   F26    2     X126/Y20/PIOA  RDQ17      LVDS      -
link_tx[4]  1      0     F22   F23    2     X126/Y35/PIOA  RDQ41      LVDS      -
link_tx[5]  1      1     J21   K21    2     X126/Y38/PIOA  RDQ41      LVDS      -
link_tx[6]  1      2     K22   J23    2     X126/Y41/PIOA  RDQ41      LVDS      GR_PCLK2_1
link_tx[7]  1      3     K23   L23    2     X126/Y44/PIOA  RDQ41      LVDS      PCLKT2_1 PCLKC2_1
==========  =====  ====  ====  =====  ====  =============  =========  ========  ===========================

4. Timing and control
---------------------

The crossing clock from the timing receiver and the local 40.000 MHz
oscillator take the two true PCLK inputs of bank 0. Both pins also reach the
reference input of EHXPLL_UL directly. The TTC inputs and ``busy`` sit in the
neighbouring I/O cells.

The bank 0 pins are listed below.

=========  ===  ====  ====  ===========  ============  ============  ========
Port       Dir  Ball  Bank  Site         Pin function  I/O standard  Settings
=========  ===  ====  ====  ===========  ============  ============  ========
bc_clk     in   A12   0     X65/Y0/PIOA  PCLKT0_0      LVCMOS25      -
osc40_clk  in   E11   0     X63/Y0/PIOA  PCLKT0_1      LVCMOS25      -
ttc_bcr    in   C10   0     X56/Y0/PIOA  -             LVCMOS25      -
ttc_ecr    in   B10   0     X56/Y0/PIOB  -             LVCMOS25      -
ttc_l1a    in   A10   0     X58/Y0/PIOA  -             LVCMOS25      -
busy       out  A11   0     X58/Y0/PIOB  -             LVCMOS25      -
=========  ===  ====  ====  ===========  ============  ============  ========

5. Ethernet PHY
---------------

Bank 1 has a dedicated PLL input pair (URC_GPLL1, A24 and A25) feeding
EHXPLL_UR, so the 25 MHz oscillator enters on its true pin A24 rather than on
a PCLK pin. The RGMII receive clock takes the true PCLK input PCLKT1_0. The
receive group, the transmit group and the management signals follow in
adjacent I/O cells from left to right.

The bank 1 pins are listed below.

============  =====  ====  ====  ============  =============  ============  =============
Port          Dir    Ball  Bank  Site          Pin function   I/O standard  Settings
============  =====  ====  ====  ============  =============  ============  =============
osc25_clk     in     A24   1     X121/Y0/PIOA  URC_GPLL1T_IN  LVCMOS25      -
rgmii_rxc     in     D13   1     X71/Y0/PIOA   PCLKT1_0       LVCMOS25      -
rgmii_rx_ctl  in     B13   1     X76/Y0/PIOA   -              LVCMOS25      -
rgmii_rxd[0]  in     B14   1     X76/Y0/PIOB   -              LVCMOS25      -
rgmii_rxd[1]  in     A14   1     X78/Y0/PIOA   -              LVCMOS25      -
rgmii_rxd[2]  in     A15   1     X78/Y0/PIOB   -              LVCMOS25      -
rgmii_rxd[3]  in     D16   1     X80/Y0/PIOA   -              LVCMOS25      -
rgmii_txc     out    B16   1     X83/Y0/PIOA   -              LVCMOS25      SLEWRATE=FAST
rgmii_tx_ctl  out    C16   1     X83/Y0/PIOB   -              LVCMOS25      SLEWRATE=FAST
rgmii_txd[0]  out    A16   1     X85/Y0/PIOA   -              LVCMOS25      SLEWRATE=FAST
rgmii_txd[1]  out    A17   1     X85/Y0/PIOB   -              LVCMOS25      SLEWRATE=FAST
rgmii_txd[2]  out    B17   1     X96/Y0/PIOA   -              LVCMOS25      SLEWRATE=FAST
rgmii_txd[3]  out    C17   1     X96/Y0/PIOB   -              LVCMOS25      SLEWRATE=FAST
phy_mdc       out    D17   1     X98/Y0/PIOA   -              LVCMOS25      -
phy_mdio      inout  E17   1     X98/Y0/PIOB   -              LVCMOS25      PULLMODE=UP
phy_reset_n   out    C18   1     X101/Y0/PIOA  -              LVCMOS25      -
phy_int_n     in     D18   1     X101/Y0/PIOB  -              LVCMOS25      PULLMODE=UP
============  =====  ====  ====  ============  =============  ============  =============

6. Clocking resources
---------------------

6.1 PLLs
^^^^^^^^

The LFE5U-85F has one PLL in each corner. Each PLL has a few pins with a
direct path to its reference input, and each PLL can drive the edge clock
synchronizers (ECLKSYNCB) on its own side only. These paths, read from the
routing graph of nextpnr-ecp5, decide the sites.

The pins with a direct path to each reference input are listed below.

==========  ===============================================================
PLL site    Direct reference pins
==========  ===============================================================
EHXPLL_UL   A12 (PCLKT0_0), E11 (PCLKT0_1), A2 (ULC_GPLL1T), C2 (ULC_GPLL0T),
            K4 (PCLKT7_1), N6 (PCLKT7_0)
EHXPLL_UR   A24 (URC_GPLL1T), C25 (URC_GPLL0T), D13 (PCLKT1_0),
            E13 (PCLKT1_1), K23 (PCLKT2_1), N21 (PCLKT2_0)
EHXPLL_LL   W2 (LLC_GPLL0T), H3 (PCLKT6_1), H2 (PCLKT6_0)
EHXPLL_LR   W25 (LRC_GPLL0T), H24 (PCLKT3_1), H25 (PCLKT3_0)
==========  ===============================================================

The edge clock synchronizers of banks 6 and 7 accept CLKOP and CLKOS of the
LLC and ULC PLLs only, and those of banks 2 and 3 accept CLKOP and CLKOS of
the LRC and URC PLLs only, except through an edge clock bridge, which the
transmitter uses. Every PLL can also take its reference from the
primary clock network.

The crossing reference is bc_clk or, while it is lost, osc40_clk
(Specification, section 10.1). A LUT multiplexer driven by the clock monitor
selects one of the two pins, and a DCCA puts its output on the primary clock
network, which reaches every PLL. The four PLLs of the design are placed as
follows.

==========  ===================  ==========================  ==========================  ==================================
PLL         Site                 Reference                   Reference path              Outputs
==========  ===================  ==========================  ==========================  ==================================
Core        X1/Y4/EHXPLL_UL      Crossing reference (DCCA)   Primary clock network       120 MHz core clock
Left link   X2/Y94/EHXPLL_LL     Crossing reference (DCCA)   Primary clock network       CLKOP to bank 6 edge clock and,
                                                                                         through the left bridge, to bank 2
                                                                                         edge clock 1
Right link  X124/Y94/EHXPLL_LR   Crossing reference (DCCA)   Primary clock network       CLKOP to bank 3 edge clock 0
Ethernet    X125/Y4/EHXPLL_UR    osc25_clk                   Direct from A24             125 MHz
==========  ===================  ==========================  ==========================  ==================================

The link PLLs must sit in the lower corners, because only LLC and ULC reach
bank 6 and only LRC and URC reach banks 2 and 3, and EHXPLL_UR is taken by
the Ethernet PLL because the 25 MHz oscillator enters there. That leaves
EHXPLL_UL for the core, which is also the one PLL with a direct path from
both bank 0 clock pins. The left link PLL reaches bank 2 only through the
edge clock bridge, which the transmitter uses (section 6.2). Both DCSC
sites (X66/Y22/DCS0 and X66/Y70/DCS1) stay free.

Note that the select is not a DCSC because nextpnr-ecp5 0.11.1 routes a DCSC
output to fabric clock inputs but not to a PLL reference input. It stops with
``Failed to route arc 0.0 of net 'xref', from X0/Y0/G_DCSOUT_DCS0 to
X1/Y4/CLKI_PLL`` (router2) or with an assertion in router1. The net driven by
the DCCA reaches the same PLL inputs over the primary clock network without
trouble. The multiplexer can glitch at a switch, which the Clocks and Resets
document (section 1.3) accepts because every switch is followed by a relock
and by resets of all crossing domains.

6.2 Edge clocks and dividers
^^^^^^^^^^^^^^^^^^^^^^^^^^^^

At 560 Mb/s per pair with X2 gearing, the edge clock runs at 280 MHz and the
divided clock at 140 MHz, with four bits per lane in each divided cycle. Each
of banks 2, 3, 6 and 7 has two edge clocks (ECLK0 and ECLK1) with their own
ECLKSYNCB, and each side has two CLKDIVF. CLKDIV0 of a side divides ECLK0 of
either bank on that side and CLKDIV1 divides ECLK1.

Every IDDRX2F and ODDRX2F runs on the edge clock of its own divider. The
transmit edge clock enters bank 2 as ECLK1 through the left edge clock
bridge from the left link PLL, so that the transmitter can take CLKDIV1 and
the right receive side CLKDIV0 (Clocks and Resets, section 1.4).

The edge clock resources are assigned as follows.

=====  ====  ==================================  ========================  ==========  ===================
Side   Bank  Use                                 ECLKSYNCB                 Edge clock  CLKDIVF
=====  ====  ==================================  ========================  ==========  ===================
Left   6     Planes 1 to 4, IDDRX2F and divider  X0/Y47/ECLKSYNC0_BK6      ECLK0       X0/Y46/CLKDIV0
Right  3     Planes 5 to 8, IDDRX2F and divider  X126/Y47/ECLKSYNC0_BK3    ECLK0       X126/Y46/CLKDIV0
Right  2     Candidate transmit                  X0/Y46/BRGECLKSYNC1       ECLK1       X126/Y46/CLKDIV1
=====  ====  ==================================  ========================  ==========  ===================

Bank 7 and its edge clocks, ECLK1 of banks 3 and 6, the second CLKDIVF of the
left side and the right ECLKBRIDGECS are not used.

7. Free clock and PLL inputs
----------------------------

The clock and PLL input pins that the design does not use are left free, and
the checker keeps every link pair off them. They are listed below.

====  ======================  ==============================================
Bank  Balls                   Function
====  ======================  ==============================================
0     A2, A3                  ULC_GPLL1 input pair of EHXPLL_UL
0     A13, D11                Complements of the bank 0 PCLK inputs
0     C11, B11                GR_PCLK0_1, GR_PCLK0_0
1     E13, E14, D14           PCLK1_1 pair, complement of PCLKT1_0
1     C13, C14                GR_PCLK1_0, GR_PCLK1_1
1     A25                     Complement of the URC_GPLL1 input
2     N21, N22, M21           PCLK2_0 pair, GR_PCLK2_0
3     H24, J24, H25, H26      PCLK3_1 and PCLK3_0 pairs
3     K25, K24                GR_PCLK3_0, GR_PCLK3_1
3     W25, W24                LRC_GPLL0 input pair of EHXPLL_LR
6     H3, J3, H2, H1          PCLK6_1 and PCLK6_0 pairs
6     K2, K3                  GR_PCLK6_0, GR_PCLK6_1
6     W2, W3                  LLC_GPLL0 input pair of EHXPLL_LL
====  ======================  ==============================================

The spare LVDS pairs are V1/U2, U1/T1 and V3/W1 in bank 6 and V26/U25,
U26/T26 and V24/W26 in bank 3, all in DQS group 89 of their side. Banks 4
and 7 are unused, and the configuration pins of bank 8 carry no design
signal.

8. Checks
---------

The pin checker reads the LPF, the ports of ``mmtp_top`` from a Yosys JSON
netlist and the CABGA554 package data of Project Trellis
(``iodb.json`` of the LFE5U-85F). It prints every violation and one summary
line, and exits non-zero if it finds any violation or cannot read one of its
inputs. It runs as follows.

.. code-block:: sh

   yosys -p "read_slang rtl/mmtp_top.sv; hierarchy -top mmtp_top; write_json build/pins/ports.json"
   python3 scripts/check_pins.py --lpf constr/mmtp.lpf --netlist build/pins/ports.json

The netlist written by ``synth_ecp5`` can be given instead. The package data
is read from the Trellis install, and ``--iodb`` or ``TRELLIS_IODB`` selects
another copy.

The checker enforces the rules below.

=========================================================================  =================================
Rule                                                                       Example message
=========================================================================  =================================
Every port bit has one LOCATE and an IO_TYPE                               ``phy_int_n: no LOCATE``
Every LOCATE, IOBUF and FREQUENCY names a port bit                         ``constrained in the LPF but ...``
The ball is a user I/O ball of CABGA554                                    ``L27 is not a user I/O ball ...``
No ball is used twice, complements of differential pairs included          ``ball C10 used twice``
Every port bit is in the bank of this plan, per plane for the links        ``plane 2 is on V26 in bank 3``
I/O standard and settings match the tables of sections 2 to 5              ``plan needs DIFFRESISTOR=100``
Differential ports sit on a true pin (A or C) with a bonded complement     ``complement (B) pin``
LVDS outputs sit on an A pin of banks 2, 3, 6 or 7                         ``LVDS output on B26 ...``
DIFFRESISTOR only on A or C pins of banks 2, 3, 6 or 7                     ``DIFFRESISTOR on M26 ...``
Link pairs avoid PCLK, GR_PCLK and PLL input pins (see section 3)          ``whose PCLKT6_1 function ...``
The four lanes of a plane or candidate share one DQS group                 ``lanes spread over DQS groups``
Clocks sit on their PCLK or PLL input pin as in sections 4 and 5           ``bc_clk: clock on A11``
One VCCIO per bank, equal to any BANK statement and to 2.5 V               ``bank 0: mixed VCCIO``
The four clocks carry their FREQUENCY                                      ``rgmii_rxc: no FREQUENCY``
Every statement is LOCATE, IOBUF, FREQUENCY or BANK and ends with ``;``    ``unsupported statement``
=========================================================================  =================================

``tests/pins/run_pin_tests.sh`` runs the checker on the plan, which must pass,
and on the LPF copies in ``tests/pins/cases``, each of which must fail with
its own message. It also runs the checker without its package data and
without its netlist, which must fail. ``tests/pins/run_lpf_trial.sh``
synthesizes ``mmtp_top`` with ``synth_ecp5``, places and routes it with
nextpnr-ecp5 against the LPF, packs the result with ecppack and runs the
checker on the synthesized netlist. Its outputs go to ``build/pins/trial``.

The toolchain accepts the plan but checks only part of it, which is why the
checker exists. The behaviour of nextpnr-ecp5 0.11.1 and ecppack is
summarized below.

==========================================================  ==================================================
Input                                                       Result
==========================================================  ==================================================
DIFFRESISTOR=100 on the 32 link inputs                      Accepted, written for every A and C pin
LVDS outputs on the bank 2 A pins                           Accepted
LVDS output on a C pin                                      Passes nextpnr-ecp5, refused by ecppack
                                                            (``cannot set OUTPUT_LVDS``)
LVDS input on a top bank pin                                Refused (``Pseudo-differential IO ... must be
                                                            output``)
Differential port on a B pin                                Refused (``cannot place differential IO at
                                                            location PIOB``)
LOCATE for a name that is not a port                        Ignored without a message
BANK ... VCCIO statements                                   Ignored without a message
Bank supply in the bitstream                                Set only for banks with outputs (0, 1 and 2)
==========================================================  ==================================================
