.. ----------------------------------------------------------------------------
.. clocks_resets.rst  Clock and reset plan of the trigger processor
.. ----------------------------------------------------------------------------

=================
Clocks and Resets
=================

1 Clocks
========

1.1 Domains
-----------

Three PLLs run from the crossing reference and a fourth from the 25 MHz
oscillator. The crossing reference is bc_clk, or osc40_clk while bc_clk is
lost (Specification, section 10.3). The clocks of the design are listed in
the following table.

==============  ==========  ==============================================  ==========================================
Clock           Frequency   Source                                          Use
==============  ==========  ==============================================  ==========================================
osc40_clk       40 MHz      Pin E11                                         Monitor, reference select, reset sequencer
bc_clk          40 MHz      Pin A12                                         Edge count of the monitor, reference
crossing_ref    40 MHz      Fabric select of bc_clk and osc40_clk, DCCA     Reference of the three crossing PLLs
core_clk        120 MHz     Core PLL CLKOP                                  Core, readout, monitor, core bus
core_strobe     40 MHz      Core PLL CLKOS                                  Clock of the tick-phase toggle only
rxl_eclk        280 MHz     Left link PLL CLKOP, bank 6 ECLK0               IDDRX2F of planes 1 to 4
rxl_sclk        140 MHz     CLKDIVF of rxl_eclk                             Left receive logic
rxr_eclk        280 MHz     Right link PLL CLKOP, bank 3 ECLK0              IDDRX2F of planes 5 to 8
rxr_sclk        140 MHz     CLKDIVF of rxr_eclk                             Right receive logic
tx_eclk         280 MHz     Left link PLL CLKOP, bridge, bank 2 ECLK1       ODDRX2F of the candidate link
tx_sclk         140 MHz     CLKDIVF of tx_eclk                              Transmit gearbox (txs)
eth_clk         125 MHz     Ethernet PLL CLKOP                              Ethernet unit, protocol, register bus
eth_clk90       125 MHz     Ethernet PLL CLKOS, 90 degrees                  RGMII transmit clock
rgmii_rxc       125 MHz     Pin D13                                         RGMII receive, frame buffer write
==============  ==========  ==============================================  ==========================================

1.2 PLL settings
----------------

Every PLL uses CLKOP as feedback and CLKI_DIV 1. An output with CPHASE equal
to its divider minus one has no phase shift, each further CPHASE step delays
it by one VCO period and each FPHASE step by an eighth of one. The settings
are given in the following table.

==========  ==================  ==========  =========  =========  ======  ===  ======  ======  =========  ================
PLL         Site                Reference   CLKFB_DIV  VCO        Output  DIV  CPHASE  FPHASE  Frequency  Phase
==========  ==================  ==========  =========  =========  ======  ===  ======  ======  =========  ================
Core        X1/Y4/EHXPLL_UL     Crossing    3          480 MHz    CLKOP   4    3       0       120 MHz    0
                                                                  CLKOS   12   13      0       40 MHz     4.17 ns late
Left link   X2/Y94/EHXPLL_LL    Crossing    7          560 MHz    CLKOP   2    1       0       280 MHz    0
Right link  X124/Y94/EHXPLL_LR  Crossing    7          560 MHz    CLKOP   2    1       0       280 MHz    0
Ethernet    X125/Y4/EHXPLL_UR   osc25_clk   5          625 MHz    CLKOP   5    4       0       125 MHz    0
                                                                  CLKOS   5    5       2       125 MHz    2.0 ns, 90 deg
==========  ==================  ==========  =========  =========  ======  ===  ======  ======  =========  ================

The core strobe rises two VCO periods after the crossing edge, half a core
period from the core edges on either side, so the edge that starts tick 1 is
the first to see it high. Its falling edge meets a core edge, which is
harmless because only the rise is used (section 4.1). The PLL resets and
standby inputs are not used.

1.3 Crossing reference select
-----------------------------

A DCSC in mux mode is the primitive made for this select, but
nextpnr-ecp5 0.11.1 cannot route a DCSC output to a PLL reference input.
router2 stops with ``Failed to route arc 0.0 of net 'xref',
from X0/Y0/G_DCSOUT_DCS0 to X1/Y4/CLKI_PLL``, and router1 stops with
``Assertion failure: it->second.pip != PipId()``. In the routing graph the
DCSC output reaches only the 64 quadrant primary clock wires, and no LUT
input, DCCA input or PLL input.

The select is therefore a LUT multiplexer of the two pins, driven by
ref_local from the monitor, followed by a DCCA that puts crossing_ref on the
primary clock network (Specification, section 10.1). A trial with the four
PLLs, the reference select, the edge clocks and the link I/O of this design
gave the results in the following table.

=================================  =================================================
Reference of the crossing PLLs     Result of nextpnr-ecp5 0.11.1
=================================  =================================================
DCSC, then a LUT buffer            router1 assertion, as above
DCSC, then a DCCA                  router1 assertion, as above
LUT multiplexer only               Routes, but the reference stays on general routing
LUT multiplexer, then a DCCA       Routes on global 4 to the three PLLs, ecppack passes
=================================  =================================================

The multiplexer can glitch at a switch. This is accepted because every
switch is followed by a relock and by resets of all crossing domains
(section 2.3), and no logic runs from crossing_ref directly. The reference
passes through one LUT, so it carries some fabric jitter into the PLLs.

1.4 Edge clocks and dividers
----------------------------

The transmitter has its own ECLKSYNCB, CLKDIVF and reset. Every IDDRX2F
and ODDRX2F runs on the edge clock that feeds its own divider, so the
gearing of each I/O cell and the reset alignment of its divider see one
edge clock tree.

nextpnr-ecp5 0.11.1 gives the I/O logic of each bank the first free edge
clock index, 0 unless the clock enters through an ECLKBRIDGECS, and places
each CLKDIVF on the side divider of that index. Edge-clocked I/O in banks 2
and 3 would therefore both take ECLK0, and two dividers on CLKDIV0 stop the
packer with ``failed to route bank 3 ECLK0 to X126/Y46/CLKDIV0.CLKI``. A
clock that enters through the bridge of the left side (ECLKBRIDGECS1) is
given index 1. The transmit edge clock is therefore taken from the left link
PLL, whose CLKOP reaches the left bridge on dedicated routing, through the
bridge and BRGECLKSYNC1 onto ECLK1 of bank 2. The right link PLL drives
only the right receive edge clock. Both link PLLs run at 280 MHz with the
same settings from the same reference. The assignment is given in the
following table.

=====  ====  ===========================  =======================  ==========  ================  ======================
Side   Bank  Use                          ECLKSYNCB                Edge clock  CLKDIVF           Divider reset
=====  ====  ===========================  =======================  ==========  ================  ======================
Left   6     IDDRX2F and divider          X0/Y47/ECLKSYNC0_BK6     ECLK0       X0/Y46/CLKDIV0    Left receive hold
Right  3     IDDRX2F and divider          X126/Y47/ECLKSYNC0_BK3   ECLK0       X126/Y46/CLKDIV0  Right receive hold
Right  2     ODDRX2F and divider          X0/Y46/BRGECLKSYNC1      ECLK1       X126/Y46/CLKDIV1  Transmit hold, restart
=====  ====  ===========================  =======================  ==========  ================  ======================

The transmitter depends on the left link PLL, so its hold waits for the
left lock, and a relock of the right link PLL does not touch it.
flow/pack.sh writes the packed netlist, and scripts/check_eclk.py fails
when any I/O logic cell runs on another edge clock net than the one its
SCLK divider divides.

2 Resets
========

2.1 Sources and release order
-----------------------------

The monitor and the reset sequencer run from osc40_clk on a power-on reset
made from flip-flop initial values, so no domain reset reaches them. The
sequencer holds each domain while its clock is not steady, and releases the
domains in the order transmit, core, receive sides. Every hold enters its
domain through a reset synchronizer of three common stages that asserts at
once, also with the clock stopped. Every unit of the domain takes its reset
from a release flip-flop of its own, fed by the third stage, so the copies
release on the fourth clock edge after the hold ends. They sample a stage
that has had two cycles to settle, so copies placed far apart release on
the same edge and a bridge refuses for exactly as long as the logic behind
it is held. A synchronizer with a single user has no copies and releases
on the third edge. The core likewise gives every unit its own copy of the
datapath hold and of its tick phase, and its own hold, phase and phase
delay line are kept apart from the copies. The domains are given in the
following table.

=========  ===================  ================================================  ================================================
Domain     Clock                Held while                                        Released when
=========  ===================  ================================================  ================================================
txs        tx_sclk              Power-on, switch, left PLL unlocked, command      Left PLL locked for 32 cycles
core       core_clk             Power-on, switch, core PLL unlocked, command      Core PLL locked for 32 cycles and txs released
                                                                                  for 16 cycles
rxl        rxl_sclk             Power-on, switch, left PLL unlocked, command      Left PLL locked for 32 cycles and core released
                                                                                  for 16 cycles
rxr        rxr_sclk             Power-on, switch, right PLL unlocked, command     Right PLL locked for 32 cycles and core released
                                                                                  for 16 cycles
eth        eth_clk              Power-on, Ethernet PLL unlocked                   Ethernet PLL locked for 32 cycles
osc40      osc40_clk            First 15 cycles after configuration               Never held again
=========  ===================  ================================================  ================================================

Cycles are osc40_clk cycles of 25 ns. A register command (CONTROL bits 1 to
4) holds its domain for 16 cycles. A transmit command and a loss of the
left link PLL's lock while the transmitter runs first stop the transmitter
at a word boundary, and the monitor does the same before a reference
switch. The hold or the switch follows once the transmitter reports
stopped, or after 16 cycles (STOP_WAIT) without the report. The
hold of a receive side also resets its
CLKDIVF, and the transmit hold resets the transmit CLKDIVF and the ODDRX2F,
which drive the pairs low. The core datapath stays in reset after the core
hold until the tick phase has been found (section 4.1) and a crossing edge
has passed. The sequencer parameters are LOCK_SETTLE, STAGGER and PULSE of
mmtp_reset_seq, brought out at the top.

2.2 Reset of one domain
-----------------------

The effect of a reset of one domain (Specification, section 10.2) follows
from the holds. A receive hold restarts that side's divider and receive
logic only, so its planes lose alignment, are masked by their link monitors
and realign, while the core side of the receivers, the core and the
transmitter keep running. A core hold resets the datapath and the crossing
counter, clears the trigger until the next BCR, and resets the transmit phase
procedure, which measures the phase again (section 5). The tick phase and the
marker count keep running through a core hold, so the marker stays in
crossings of the same parity and the phase accepted before the hold is found
again without a divider restart. Idle words are sent throughout. A transmit
hold restarts the divider and the phase procedure. The pairs are held low
until the measurement shows the wanted phase, and idle words are sent from
then until the phase is accepted. The Ethernet hold resets the Ethernet
unit, the register protocol engine, the bus fabric and the Ethernet side
of the bridges and of the readout, and it holds phy_reset_n low. The
configuration values in mmtp_regs have no reset, so an Ethernet reset
leaves the trigger settings as they were.

2.3 Crossing clock loss
-----------------------

The monitor counts bc_clk edges in windows of osc40_clk cycles through an
8-bit Gray counter. A window with fewer than LOSS_EDGES edges is a loss. On
loss it selects osc40_clk, sets clock_lost, which masks all planes and stops
the trigger at once, and raises switching. After RETURN_WINDOWS good windows
in a row it selects bc_clk again, clears clock_lost and raises switching.
Every loss also advances a 4-bit count, which the monitoring unit takes in
Gray code for CLOCK_LOSSES, because the core reset after a loss would hide
the loss from the core. The monitor parameters are given in the following table.

================  ========================  =======  ==========================================
Parameter         Top parameter             Default  Meaning
================  ========================  =======  ==========================================
WINDOW_CYCLES     MONITOR_WINDOW            64       Window length, 1.6 us
LOSS_EDGES        MONITOR_LOSS_EDGES        60       Fewest edges of a good window
RETURN_WINDOWS    MONITOR_RETURN_WINDOWS    1024     Good windows before the return, 1.64 ms
SWITCH_HOLD       MONITOR_SWITCH_HOLD       256      Hold of all crossing domains at a switch
================  ========================  =======  ==========================================

While switching is raised
every crossing domain is held, for 6.4 us with the defaults, so that the
PLLs have left the old reference before a lock is trusted again. The domains
are then released in order as their PLLs lock, which gives idle words on
the local oscillator after a loss, and the reset of transmit, core and
receive sides in turn after the return. The trigger runs again at the first
BCR after the core is released. The PLLs are not reset at a switch, and the
design relies on their LOCK output.

2.4 Start after configuration
-----------------------------

Configuration loads every flip-flop with its initial value, given on its
declaration or for an array in an initial block, through the REGSET of its
TRELLIS_FF before any clock runs. Every flip-flop of the RTL has such a
value, so the design starts as if every domain had just been reset. A flip-flop with a reset starts at its reset value, and
one without a reset, such as a write strobe, a table write enable, a
pipeline stage, a pointer synchronizer or the gearbox, starts at zero. The
exceptions are the configuration registers, which start at their reset
values (Interface, section 7.3), the words on their way to the pins, which
start as idle words, and the state machines, which start in their reset
states. The stages of every reset synchronizer start asserted, so every
domain is held from its first clock edge. Synthesis fails when a flip-flop
has neither an initial value nor a reset, and names it (section 8).

The block and distributed RAMs without an image start with zeros on the
device, and with arbitrary words in a simulation from a random start. No
such word reaches a register, a table, a pointer or an output, because each
memory is read only where it has been written since its unit left reset.
The table memories start from their images (Interface, section 7.4), and
the readout buffers and the protocol engine's counter memory from zeros.
The memories without an image are given in the following table.

==========================  ==================  ==================================================
Memory                      Unit                Use of its words
==========================  ==================  ==================================================
Deskew FIFO of each lane    mmtp_plane_rx       A word is taken only while the write pointer of
                                                every lane is ahead of its read pointer, and the
                                                receive reset sets both to zero
Frame entries               mmtp_rx_buffer      An entry is read only while its filled flag is
                                                set. The receive reset clears the flags, and a
                                                write sets one
Output crossing buffer      mmtp_link_tx        The core writes every entry within eight
                                                crossings after the datapath runs, and idle words
                                                are sent until the phase is accepted, at the
                                                earliest 417 ns later (section 8)
Counter words               mmtp_monitor_count  The first pass after the core reset writes every
                                                count, taken value and copy
Histogram bins              mmtp_monitor_hist   The core reset starts a clear of every bin
Counter words               mmtp_eth            The Ethernet reset starts a clear of every counter
Frame buffers               mmtp_eth_rx,        Bytes are read only from frames stored since the
                            mmtp_eth_tx         Ethernet reset, and a datagram only after it has
                                                been written
Request and reply memories  mmtp_regproto       A word is read only from a request or reply
                                                stored since the Ethernet reset
==========================  ==================  ==================================================

3 Clock-domain crossings
========================

3.1 Signals
-----------

Every signal that crosses between clock domains is listed in the following
table. Two-stage synchronizers carry single bits or quasi-static values
only.

=============  =============  ==================================  ================================  ===============================================
From           To             Signal                              Method                            Bound
=============  =============  ==================================  ================================  ===============================================
bc_clk         osc40          Edge count                          8-bit Gray code, two stages       Read once per window
PLLs           osc40          LOCK of the four PLLs               Two stages                        Steady for 32 cycles before use
eth            osc40          Reset commands                      Toggle, two stages                One command per three osc40 cycles
osc40          every domain   Domain holds                        Three stages, a copy per unit     Asserts without a clock
osc40          core           clock_lost, ref_local               Two stages                        Quasi-static
osc40          core           Clock loss count                    4-bit Gray code, two stages       One step per loss, no reset
osc40          PLL reference  ref_local                           Select of the LUT multiplexer     Followed by a hold of all crossing domains
pin            core           ttc_bcr                             Two stages, taken at tick 1       Steady around t(N) + 8.3 ns
eth            core           Configuration values                Toggle, capture of all values     One write per three core ticks
eth            far domain     Bus request level                   Two stages, no reset              One request open per bridge
eth            far domain     Bus request write, addr, wdata      Held while the request is open    Taken two far cycles after the level changes
far domain     eth            Bus answer level                    Two stages, no reset              One per request
far domain     eth            Bus answer err, rdata               Held until the next request       Taken two eth cycles after the level changes
far domain     eth            Far logic out of reset (ready)      Two stages                        Quasi-static
osc40, PLLs    eth            Hold or unlock of the far domain    Two stages, reset value down      Quasi-static
several        eth            STATUS bits                         Two stages                        Quasi-static
rxl, rxr       core           Frames                              Crossing-addressed buffer         Four entries, age at most 10 ticks
core           rxl, rxr       Tick count, realign request         Gray code, toggle                 In mmtp_plane_rx and mmtp_rx_buffer
rxl, rxr       core           Aligned, taps, word offsets         Two stages, shadow capture        Committed if the flag holds 4 core cycles
core           txs            Output words                        Crossing-addressed buffer         Eight entries, loaded 22.6 ns or more after
                                                                                                    the write, not rewritten for eight crossings
core           txs            Marker and its count                Timed on both edges               Same reference, phase fixed after lock
osc40          txs            Stop request                        Two stages                        Held until the hold is released
txs            osc40          Transmitter stopped                 Two stages, in the sequencer      Waited for at most 16 cycles
                              and in the monitor
core_strobe    core           Tick-phase toggle                   Sampled, compared with the last   Changes 4.17 ns before the sampling edge
core           txs            Phase accepted, TX_MARKER_TICK,     Two stages                        Quasi-static
                              TX_PHASE
txs            core           Measurement locked, phase           Two stages                        Quasi-static, judged after 48 ticks
core           txs            Divider restart                     Reset of CLKDIVF, ODDRX2F and     Released at the marker
                                                                  gearbox register
core           eth            Readout derandomizer rows           Dual-clock block RAM              Read after the slot's pointer has passed
                                                                                                    two stages
core           eth            Derandomizer write pointer          8-bit Gray code, two stages       One step per crossing at most
core           eth            Dropped-event running total         24-bit Gray code, two stages      One step per crossing at most
                              (drop_gray into drop_sync)
eth            core           Derandomizer read pointer           8-bit Gray code, two stages       One step per Ethernet cycle at most
eth            core           L1A_LATENCY, BUSY_HIGH, BUSY_LOW    Two stages, taken when two        Quasi-static
                                                                  samples agree
eth            core           Readout reset, snapshot, clear      Toggle, two stages, compared      One change per three core ticks
                                                                  by level
eth            core           Monitor snapshot, clear             Toggle, two stages                One change per three core ticks
core           eth            Readout reset answer, first slot    Level, two stages, slot           Slot steady before the answer changes
                                                                  quasi-static
core           eth            Snapshot answer, counter copies     Level, two stages, copies         Read only while the answer matches
                                                                  quasi-static                      the request
core           eth            BUSY                                Two stages                        Status only
rgmii_rx       eth            Received frames                     Dual-clock block RAM              Read after the stored frame count has
                                                                                                    passed two stages
rgmii_rx       eth            Stored frame count, FCS, length     Gray counts, two stages           One step per rgmii_rxc cycle at most
                              and overflow events
eth            rgmii_rx       Release pointer                     12-bit Gray code, two stages      One step per eth cycle at most
eth            rgmii_rx       Ethernet reset                      Register, reset synchronizer      Asserts without a clock
eth            rgmii_rx       Link up at 1000 Mb/s                Two stages                        Quasi-static
pin            eth            phy_mdio, phy_int_n                 Two stages                        MDIO taken in the last cycle before
                                                                                                    MDC rises
=============  =============  ==================================  ================================  ===============================================

The marker crossing is timed rather than synchronized: the core and
transmit clocks come from PLLs locked to the same reference, so the sample
points are fixed once both are locked, and the procedure of section 5 makes
the sampled phase the specified one.

The bus rows hold for each of the two bridges of ``mmtp_bus_bridge``, whose
far domains are core and txs. The receiver alignment words are read in the
core domain, where the link monitors keep them, so no bus request enters a
receive domain. The synchronizers of one bridge are given in the following
table.

================  ==========  ==========  =======================================================
Instance          Clock       Reset       Carries
================  ==========  ==========  =======================================================
down_sync         eth_clk     eth         far_down (hold of the far domain or its PLL unlocked)
ready_sync        eth_clk     eth         far_ready, set one far cycle after the far reset ends
answer_sync       eth_clk     None        answer_level, flipped once per answer
request_sync      far clock   None        request_level, flipped once per request
================  ==========  ==========  =======================================================

Neither level has a reset, so no reset of either side makes or loses a
change. The far side returns the level of any request it sees while its
reset is asserted, with an error, instead of forwarding it, and the
Ethernet side drops an answer that nothing waits for. The held fields
(write, addr and wdata one way, err and rdata the other) change only while
no request is open, and are taken at least one full destination period
after the level that announces them. Their routed delay must stay below
one period of the destination clock, which the bounds of section 3.2
check. The transmit divider stops tx_sclk during a restart, and a request
that reaches the transmit status then waits for it, well inside the
time-out. The transmit status target and the far side of its bridge are
reset by every restart, so a request near a restart can also end with
code 4 or 5 (Interface, section 7.1).

3.2 Routed delay bounds
-----------------------

The routed delay of a crossing is taken from the clock pin of the launching
register to the data pin of the first register of the receiving clock, and
it includes the setup time of that register but no clock insertion delay.
flow/sta.sh measures it with OpenSTA on every routed seed, for every ordered
pair of clocks, and fails the seed when a pair has a path but no bound here,
or when its delay exceeds its bound.

A synchronizer, a Gray count or a crossing-addressed buffer is bounded by the
shorter period of its two clocks. A Gray count then has at most one bit in
flight, and the first synchronizer stage keeps nearly a whole period to
settle. The core strobe and the transmit marker are tighter. The core strobe
rises half a core period before the core edge that must see it first
(section 4.1), so its delay is bounded by 4.17 ns.

The marker leaves at the core edge that starts tick TX_MARKER_TICK and is
sampled on both edges of tx_sclk (section 5). In either divider phase these
edges fall every 3.57 ns on a grid through the crossing edges, so the first
of them falls 2.38 ns after the launch for TX_MARKER_TICK 1 and 1.19 ns
after it for TX_MARKER_TICK 2. A marker that arrived later would be taken by
the next edge, of the other polarity, in both divider phases, and TX_PHASE 0
would then accept the divider phase that is off the bit grid. The marker is
therefore bounded by 1.19 ns, which holds for both legal ticks.

The count that goes with the marker changes at the core edge that starts
tick 2 of every odd crossing (section 4.3). It is steady from 16.67 ns before
the launch of a TX_MARKER_TICK 1 marker to 33.33 ns after it, and from
25.00 ns before to 25.00 ns after a TX_MARKER_TICK 2 marker. The transmitter
takes it at the rising edge of tx_sclk that follows the first sight of the
marker, which is no earlier than the marker's arrival and at most 7.14 ns
after it. The count is therefore bounded by 16.67 ns, and with the marker
within its bound the sample falls at least 25.00 - 1.19 - 7.14 = 16.67 ns
before the next change, whatever the difference of the two routes.

The other core_clk to tx_sclk paths carry the output words, the phase
acceptance and settings, and the divider restart, and they keep 2.38 ns.
This is tighter than the shorter-period rule needs for the output buffer
and the synchronizers, and no bound of its own has been derived for the
divider restart, which releases the resets of the output cells while
tx_sclk is stopped.

The bounds leave out the insertion delays of the two clocks, and the edge
clock path of tx_sclk through the bridge is not in the SDF of nextpnr, so
the phase margin at the marker flip-flops is not known from the routed
design. The margin of the count does not depend on them, because the count
is taken relative to the sight of the marker, which crosses between the
same two clock trees. The bounds of the clock pairs are given in the
following table.

===========  ===========  ==========  ==========================================================
From clock   To clock     Bound (ns)  Crossings
===========  ===========  ==========  ==========================================================
bc_clk       osc40_clk    25.00       Edge count
osc40_clk    core_clk     8.33        Core hold, clock_lost, ref_local, clock loss count
osc40_clk    rxl_sclk     7.14        Left receive hold
osc40_clk    rxr_sclk     7.14        Right receive hold
osc40_clk    tx_sclk      7.14        Transmit hold
osc40_clk    eth_clk      8.00        Ethernet hold
core_strobe  core_clk     4.17        Tick phase
core_clk     rxl_sclk     7.14        Tick count, realign request
core_clk     rxr_sclk     7.14        Tick count, realign request
core_clk     tx_sclk      2.38        Output words, phase accepted, settings, divider restart
rxl_sclk     core_clk     7.14        Frames, aligned, taps, word offsets
rxr_sclk     core_clk     7.14        Frames, aligned, taps, word offsets
tx_sclk      core_clk     7.14        Measurement locked, phase
eth_clk      osc40_clk    8.00        Reset commands
eth_clk      core_clk     8.00        Configuration values, table write
core_clk     eth_clk      8.00        Bus answers, status, readout derandomizer, dropped-event total, counter snapshots
eth_clk      tx_sclk      7.14        Bus requests of the transmit status
tx_sclk      eth_clk      7.14        Bus answers of the transmit status
rgmii_rxc    eth_clk      8.00        Receive frame buffer, Gray counts
eth_clk      rgmii_rxc    8.00        Receive frame buffer, Gray counts, reset
tx_sclk      osc40_clk    7.14        Transmitter stopped
===========  ===========  ==========  ==========================================================

The paths from the pins (ttc_bcr, the PLL LOCK outputs) and the
divider restart into the RST pin of a CLKDIVF have no timing check in the
routed delays and are not bounded by this table.

A path group is named by its capture registers and takes its own bound in
place of that of its clock pair. flow/sta.sh reports each group by its worst
path, and each pair by its worst path outside its groups. A seed fails when
a group exceeds its bound, has no path or names a register that the routed
netlist does not contain. The path groups are given in the following table.

===========  ===========  ============  =========================================  ==========
From clock   To clock     Group         Capture registers                          Bound (ns)
===========  ===========  ============  =========================================  ==========
core_clk     tx_sclk      marker        u_link_tx.marker_fall,u_link_tx.seen_rise  1.19
core_clk     tx_sclk      marker_count  u_link_tx.count_seen                       16.67
===========  ===========  ============  =========================================  ==========

4 Core timing
=============

4.1 Tick phase
--------------

core_strobe clocks a toggle flip-flop on the primary clock network, and
the core samples the toggle in one flip-flop and compares it with the
sample before. The toggle changes 4.17 ns after the crossing edge with the
insertion delay of the core clock, so a change is seen during tick 1 and
the next tick is tick 2. The strobe itself is never sampled as data,
because its route from the PLL to a fabric data input is not controlled
and took 4.8 to 6.2 ns on the routed seeds of the third whole-design run,
which moved the first sight of the rise one tick later. The
phase counter is set again on every rise and has no reset, so it stays
correct through a core hold. Until the first rise after the core hold the
datapath stays in reset, and it leaves reset at the next crossing edge.

4.2 Crossing counter
--------------------

ttc_bcr passes two flip-flops, so the value held during tick 2 is the pin
level at the edge that starts tick 1, 8.3 ns after the crossing edge. The
Specification does not name this instant, and the level of crossing N must
be steady around it. At the
end of tick 2 the counter number of the crossing becomes BCR_OFFSET if that
value is high, 0 if the previous number has reached the orbit length less
one, and the previous number plus one otherwise, together with the trigger
state. The orbit length is the count of crossings from the previous BCR,
taken at each BCR, and 4,096 from a core reset until the second BCR. The
number is compared with it in the tick after each step, so that tick 2
finds the comparison in a register. The trigger state takes CONTROL bit 0
at a BCR and is cleared at once while clock_lost or ref_local is set.

The number and trigger state of each crossing move down a delay line of 17
crossings, whose entry i holds crossing c - 1 - i during crossing c. The
receive buffers are read at entry 3 in crossing N + 4, candidate selection
takes the number at entry 14 in crossing N + 15, and the output buffer write
takes the trigger state at entry 16 in crossing N + 17. No number is formed
by subtracting an offset from the counter.

4.3 Free-running crossing count and marker
------------------------------------------

A 3-bit crossing count starts from its configuration value and no reset
touches it. It advances at the end of every tick 2, also while the core is
held. Its bit 0 is the two-crossing toggle of the Specification (section
10.4). The marker is high during tick TX_MARKER_TICK of every crossing with
an even count. The count of the marker crossing reaches the transmitter
from a register of its own, loaded at the start of tick 2 of the crossing
before, so it is steady around a marker of either legal tick (section 3.2).
The output buffer is addressed by the count of the crossing in which the
words must leave the pins.

The parity of the toggle therefore never changes while the core clock runs.
A core hold releases the datapath at an arbitrary crossing, and a count
restarted there would move the marker by one crossing in half of all core
resets. The transmitter would then measure the other phase and restart its
divider, with the pairs static or sent half a tick off the bit grid until a
start of the wanted phase came up. The parity can move only when the core
PLL relocks, which holds the core as well, and the phase is then measured
again.

5 Transmit phase procedure
==========================

The transmit domain samples the marker on the falling and on the rising
edge of tx_sclk. A marker first seen on a falling edge measures phase 0, and
first seen on a rising edge phase 1. The detection also sets the gearbox
position and the count of the current cycle. Two detections in a row that
agree with the running cycle and with each other lock the measurement, and
nine ticks without a marker drop it.

The procedure runs in the core domain. After the core datapath leaves reset,
after the transmit hold and after each restart it waits 48 ticks and then
reads the synchronized measurement. A locked measurement equal to TX_PHASE
is accepted, and idle words are sent until then. After a core hold alone the
marker has kept its parity, so the phase is accepted 48 ticks and the
synchronizer delay after the datapath leaves reset, 17 crossings, without a
divider restart. A locked measurement of the
other phase, or none within 192 ticks, restarts the divider for at least
8 ticks. The restart ends three ticks after the marker tick starts, and on
every second try six ticks after it. A crossing is seven edge clock periods, an odd number,
so a divider whose start phase follows the release time still alternates.
A receive hold never reaches the transmit divider.

The transmit domain sends words only while its own measurement is locked on
TX_PHASE. Otherwise the gearbox is loaded with zeros and the pairs stay low,
because any word would be shifted by half a tick (two bits) against the bit
grid. The output starts at the first crossing of a gearbox cycle and stops on
the tick after a detection that moves the cycle, so no torn word leaves. A
change of TX_PHASE ends the output after two idle words at a cycle boundary,
because the words in flight are on the grid of the old phase. The
divider restart also clears the gearbox register at once, because the
ODDRX2F takes its inputs at the first tx_sclk edge after the restart.

With zero marker delay, as in simulation, TX_MARKER_TICK 1 and TX_PHASE 0
accept the divider phase whose rising edges fall on the crossing edges of
the marker crossings. TX_PHASE 1 accepts the same phase when the marker path
delay moves the first sample from the falling to the following rising edge.
TX_MARKER_TICK 0 puts the marker edge on a crossing edge and must not be
used, and a write of 3 is clamped to 2.

6 Latency
=========

6.1 Core schedule
-----------------

Ticks count from the reference arrival of frame N, tick 0 being the tick
that starts at t(N). The schedule repeats the LATENCY localparams of the
units in mmtp_core, and a simulation stops at time zero if a unit differs.
The schedule is given in the following table.

=========================================================  ======  =======
Stage                                                      Ticks   Ends at
=========================================================  ======  =======
Frame on the wire, receive side, acceptance window          12      12
Crossing-addressed buffer read (mmtp_rx_buffer)             3       15
Translation (mmtp_hit_translator)                           3       18
Road finder (mmtp_road_finder)                              12      30
Track fitter (mmtp_track_fitter)                            15      45
Candidate selection (mmtp_cand_select)                      6       51
Write register and output buffer write                      2       53
Wait in the output buffer                                   3.14    56.14
Hold register to gearbox register                           0.86    57
Gearbox register to the ODDRX2F sampling edge               0.86    57.86
ODDRX2F to the pins, five edge clock periods                2.14    60
=========================================================  ======  =======

The last four rows are those of a crossing whose first bit is D0. A crossing
whose first bit is D2 is read 3.57 ns earlier and leaves the ODDRX2F after
six edge clock periods, so it also ends at tick 60. The hit store delay is
the road finder latency plus the HIT_LAG of the fitter, 13 ticks.

6.2 Padding
-----------

The candidate words of crossing N are complete at tick 51, in crossing
N + 17. The write stores them at the count of crossing N + 20, so the
padding is 20 - 17 = 3 crossings and is formed by the buffer address, not by
a register chain. The transmitter loads an entry at least 32.1 ns before it
is due, which needs a padding of at least 3 crossings, and the eight entries
allow at most 7. mmtp_core refuses to elaborate outside these bounds.

6.3 Transmitter
---------------

Seven ticks of tx_sclk carry two crossings. Position 0 is loaded at the
crossing edge of a marker crossing K and starts the crossing due at K + 1 at
D0, and position 3 starts the crossing due at K + 2 at D2. The ODDRX2F
samples its inputs one tx_sclk tick after the gearbox register is loaded,
and D0 leaves five edge clock periods after that sample. The first bit of
the crossing due at K + 1 therefore leaves at t(K) + 7.14 ns + 17.86 ns
= t(K + 1), and the first bit of crossing N leaves at t(N) + 500.0 ns.

The entries are loaded with one read port, the first crossing of a cycle at
position 6 of the cycle before and the second at position 2. The words of
the D2 crossing are written 22.6 ns before they are loaded and those of the
D0 crossing 26.2 ns before.

7 Top Level
===========

The units of ``mmtp_top`` with their clocks and resets are given in the
following table.

=======================  ========================  ==================================================
Unit                     Clocks                    Reset
=======================  ========================  ==================================================
mmtp_clock_monitor       osc40_clk, bc_clk         Power-on
mmtp_reset_seq           osc40_clk                 Power-on
mmtp_clocking            PLLs and edge clocks      Dividers by the receive holds and the transmit
                                                   hold and restart
mmtp_core                core_clk, rxl_sclk,       Core, left and right receive
                         rxr_sclk
mmtp_link_tx             core_clk, tx_sclk         Datapath not running, transmit hold and restart
mmtp_regs                eth_clk, core_clk         Ethernet and core for the bus and the transfer,
                                                   none for the stored values
mmtp_bus_fabric          eth_clk                   Ethernet
mmtp_bus_bridge (2)      eth_clk and far clock     Ethernet and the far domain
mmtp_core_bus            core_clk                  Core
mmtp_bus_align           core_clk                  Core
mmtp_bus_tx_status       tx_sclk                   Transmit hold and restart
mmtp_readout             core_clk, eth_clk         Core and Ethernet, none for the pointers, the
                                                   numbering and the counters
mmtp_monitor             core_clk                  Core
mmtp_eth                 eth_clk, eth_clk90,       Ethernet, taken into the rgmii_rxc domain by its
                         rgmii_rxc                 own synchronizer
mmtp_regproto            eth_clk                   Ethernet
=======================  ========================  ==================================================

8 Checks
========

The whole top is linted with Verilator 5 against the behavioural models of
the ECP5 primitives. Synthesis lists the flip-flops without a set or reset
after gate mapping and fails on any of them without an initial value. The top-level testbench runs the resets and the clock
loss of this plan with frames on every plane (Top-Level Testbench, section
5), and its whole CI set passes with the marker count kept through the core
hold. In the cases core_reset and odd_orbit the phase is accepted again
417 ns after the datapath leaves reset, without a divider restart, and the
output timing before and after the reset agrees within 0.1 ps. With the
count restarted by the core reset, odd_orbit, whose reset ends in a crossing
of the other parity, restarted the divider four times over 2.55 us and sent
18 crossings of static or shifted words before its BCR.

An earlier scratch testbench, kept outside the repository, replaced the
candidate words by words carrying the number of their frames' crossing and
decoded the pairs from every crossing edge through power-up, a core reset,
a transmit reset and a clock loss of 10 us, with random and with both fixed
divider start phases. A receive reset of both sides restarted no divider
and lost no word. A second scratch testbench wrote and read the
configuration registers of mmtp_regs, with their clamps, a table write into
the core and the error responses.

The whole design was placed and routed before the Ethernet unit, the
register bus, the readout and the monitoring were wired into the top
level, and met every clock on two of four seeds (Run Record: Whole Design
Meets Every Clock on Seeds 1 and 4). On those seeds every crossing of
section 3.2 that had a path met its bound except the core strobe, at 5.34
to 6.16 ns against 4.17 ns (Run Record: Setup, Hold and Crossings of the
Routed Seeds in OpenSTA). The top level as now wired has not been placed
and routed, so the bus, readout and Ethernet crossings have no routed
figure. The edge clock pairing of section 1.4 is not timed, because the
routed delays have no check on an edge clock.
