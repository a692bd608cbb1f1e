================================================================
Micromegas Segment-Finding Trigger Processor: Specification
================================================================

1 Design
========

The trigger processor is one LFE5U-85F-8BG554 image. It receives one
56-bit frame per plane per 40 MHz crossing from the eight plane
concentrators of a Micromegas chamber, translates every hit to a slope
road and a corrected slope, votes a two-crossing hit map of 512 roads by
8 planes against a coincidence mode, fits the firing roads, and sends the
best two candidates of each crossing on an eight-pair output link exactly
20 crossings after the frame entered. A gigabit Ethernet port carries
registers, table loads, monitoring and the readout of level-1-accepted
crossings.

The core runs at 120 MHz, three ticks per crossing. Every stream inside
the core carries its tick phase (0, 1 or 2) and its crossing number with
the data, and no unit re-derives the crossing boundary.

This document is normative for the RTL and for the bit-exact model. The
pin and bank plan is in the Pinout document, the register protocol in the
Register Protocol chapter, and the port-level view in the Interface
document.

2 Chamber Geometry and Roads
============================

2.1 Planes
----------

The chamber has eight planes in two multiplets. The target is at the
origin, z runs along the beam, y is the precision coordinate and x runs
along the precision strips. The plane parameters are given in the
following table.

======  =============  ==========  ==========  ==============
Plane   Kind           Code        z (mm)      Stereo angle
======  =============  ==========  ==========  ==============
1       Precision      X           2000.0      0
2       Precision      X           2011.0      0
3       Stereo plus    U           2022.0      +1.5 degrees
4       Stereo minus   V           2033.0      -1.5 degrees
5       Stereo plus    U           2135.0      +1.5 degrees
6       Stereo minus   V           2146.0      -1.5 degrees
7       Precision      X           2157.0      0
8       Precision      X           2168.0      0
======  =============  ==========  ==========  ==============

Every plane has 1,024 strips of 0.4 mm pitch, read by 16 front-end chips
of 64 strips. Strip k = 64 * chip + address. The centre of strip k is at
measured coordinate c(k) = 150.0 + 0.4 * (k + 0.5) mm. A precision plane
measures y. A stereo plane with angle a measures u = y cos a + x sin a.
The active area is 150.0 mm <= y < 559.6 mm and -150.0 mm <= x <= 150.0 mm.

Each plane has an alignment constant d(p) in mm, added to the measured
coordinate of every strip of the plane. The constants are applied when
the translation tables are computed.

2.2 Slope Code and Roads
------------------------

The global slope of a hit is s = (c(k) + d(p)) / z(p). It is carried as
the slope code S = round(s * 2^20), unsigned, 19 bits (LSB 0.954 urad).
Rounding takes halves up here and in every fixed-point step below. The
resolution is set by the local fit of a precision doublet (section 7.3),
whose coefficients reach 197 and would turn a coarser code into more
than 0.5 mrad of delta-theta error.

The 512 roads divide slope codes 65,536 to 327,679 into bins of 512 codes
(488.3 urad). The road of slope code S is r = (S - 65536) >> 9. A strip
whose road falls outside 0 to 511 is marked invalid in its table. The
centre of road r is the slope code 65536 + 512 r + 256.

The slope codes of the active area lie between 71,678 and 294,335 for
alignment constants within +-2 mm, so roads 11 to 446 are in use and the
rest are margin for larger offsets.

2.3 Road Windows
----------------

A hit of plane p belongs to every road within w(p) of its own road, where
w = W_PREC for precision planes and W_STEREO for stereo planes (register
ROAD_WINDOW, section 13).

The precision window follows from the spread of hit slopes on one track.
A track crossing the chamber centre (z = 2084 mm) at delta-theta of
15 mrad from the target ray has an intercept of 15.6e-3 * 2084 = 32.5 mm,
so its hit slopes differ between planes 1 and 8 by
32.5 * (1/2000 - 1/2168) = 1.26e-3, which is 1,320 codes or 2.6 roads.
Strip quantization adds 0.4 road. Including one road for binning, the
roads of one track's precision hits span at most 4 roads, and all of
them overlap in some road when 2 * W_PREC >= 4. The default W_PREC is 2.

The stereo window must also absorb the position along the strip. At
|x| = 150 mm the stereo shift is 150 * sin(1.5 deg) / 2000 = 1.96e-3, or
4.0 roads, and the cos a term adds 0.2 road. With the 1.3 road
delta-theta spread on the far multiplet, 0.5 road of quantization and one
road of binning, the stereo road of a track lies within 7 roads of a road
that holds its precision hits. The default W_STEREO is 7.

3 Plane Link Frames
===================

3.1 Data Frame
--------------

Each concentrator sends one 56-bit frame per crossing on four LVDS pairs
at 560 Mb/s, 14 bits per lane. The fields of the data frame are given in
the following table.

===========  =======  ================================================
Bits         Width    Field
===========  =======  ================================================
55:53        3        Hit count, 0 to 4
52           1        Overflow, more than four hits at the concentrator
51           1        Error flag of the concentrator
50:44        7        Crossing number, low bits of the concentrator's counter
43:33        11       Hit 0
32:22        11       Hit 1
21:11        11       Hit 2
10:0         11       Hit 3
===========  =======  ================================================

Hit i is in bits 43 - 11 i down to 33 - 11 i. Its fields are chip (bits
10:7 of the hit), strip address (6:1) and parity (0). The parity bit makes
the seven bits of address and parity even. Hits are in order of arrival
at the concentrator, at most one per chip, and slots at and above the hit
count are zero. A frame with a hit count above 4 is malformed.

3.2 Lanes
---------

Lane l (0 to 3) of a plane carries frame bits 55 - 14 l down to
42 - 14 l, most significant bit first. Lane 0 therefore carries the hit
count, flags, crossing number and the top two bits of hit 0.

3.3 Training and Empty Frames
-----------------------------

A training frame carries a fixed word on each lane with exactly one
transition inside the word. The words are given in the following table.

=====  ==============  =========
Lane   Word (binary)   Hex
=====  ==============  =========
0      11111110000000  0x3F80
1      11111111000000  0x3FC0
2      11111111100000  0x3FE0
3      11111111110000  0x3FF0
=====  ==============  =========

Decoded as a data frame, a training frame has hit count 7, so it is never
taken for data. The lane words differ, so a swapped or skewed lane is
seen at once.

The concentrator sends training frames continuously after its own reset,
and one training frame in the first crossing of every orbit (the BCR
crossing, crossing number 0), which therefore carries no hits. In every
other crossing it sends a data frame. A crossing without hits gives an
empty frame (hit count 0, flags and crossing number filled in).

4 Candidate Output Link
=======================

4.1 Candidate Word
------------------

Each crossing the board sends two 56-bit words on eight pairs at
560 Mb/s: candidate 0 on pairs 0 to 3 and candidate 1 on pairs 4 to 7.
The fields are given in the following table.

===========  =======  ================================================
Bits         Width    Field
===========  =======  ================================================
55           1        Valid
54:51        4        Crossing number, low 4 bits
50:42        9        Road
41:34        8        Plane hit mask, bit p - 1 for plane p
33:24        10       Global precision slope, MX >> 9 (LSB 488 urad)
23:16        8        Delta-theta, signed, (DT + 16) >> 5 saturated (LSB 122 urad)
15:8         8        Region of interest
7:0          8        Check field, CRC-8 of bits 55:8
===========  =======  ================================================

The check field is the CRC with polynomial x^8 + x^2 + x + 1, initial
value 0xFF, taken over bits 55 to 8 most significant first, without
reflection or final inversion. A receiver takes a word as a candidate
only when its valid bit is set and its check field matches.

4.2 Idle Word
-------------

The idle word has bits 55 to 8 at zero and check field 0xAF. It is sent
in a slot with no candidate, while the core is in reset or waiting for
BCR, and while the crossing clock is lost once the transmit PLL has
relocked on the local oscillator.

4.3 Lanes and Timing
--------------------

Pair 4 c + l carries bits 55 - 14 l down to 42 - 14 l of candidate c,
most significant bit first. The first bit of the words of crossing N
leaves the pins 500 ns (20 crossings) after the reference arrival of
frame N (section 9).

5 Translation
=============

5.1 Table Entry
---------------

Each plane has a translation table of 1,024 entries addressed by
64 * chip + strip address. The entry format is given in the following
table.

===========  =======  ================================================
Bits         Width    Field
===========  =======  ================================================
28           1        Valid
27:19        9        Road
18:0         19       Slope code S
===========  =======  ================================================

The tables are computed from the geometry and alignment constants by the
table generator of the model and are loaded over Ethernet. The reset
image of every table is the generated table for zero alignment
constants.

5.2 Hit Rules
-------------

A hit with odd parity is dropped and counted in the plane's parity error
counter. A hit whose entry is invalid is dropped and counted as out of
range. Every other hit passes to the road finder and to the road hit
store with its slot index (0 to 3), road and slope code. Hits of a masked
plane (section 11) and of a disabled plane (register PLANE_ENABLE) are
dropped before translation and are not counted. The overflow and error
flags of a frame are counted and do not affect its hits.

A table entry is written in tick 2 of a crossing. A lookup in the crossing
of the write returns the old or the new entry (the order is free), and
every lookup of a later crossing returns the new entry.

6 Road Finder
=============

6.1 Hit Map and Dilation
------------------------

For crossing N, the map H(N, p, r) is set when plane p has a hit in road
r. The dilated map is D(N, p, r) = OR of H(N, p, r') over
|r' - r| <= w(p), with roads outside 0 to 511 ignored. The merged map is
M(N, p, r) = D(N, p, r) OR D(N - 1, p, r).

6.2 Coincidence
---------------

For a vector V of eight plane bits at one road, nx is the number of
precision planes set, nu the number of stereo-plus planes and nv the
number of stereo-minus planes. The coincidence holds when

- nx >= THR_X, and
- nu + nv >= THR_UV, and
- BOTH_UV is clear, or nu >= 1 and nv >= 1.

THR_X is 2 to 4, THR_UV 1 to 4 (register COINC_MODE). The register
settings and the customary names of the modes are given in the following
table.

=============  =====  ======  ========
Mode           THR_X  THR_UV  BOTH_UV
=============  =====  ======  ========
2X+1UV         2      1       0
2X+2UV         2      2       0
3X+2UV         3      2       0
3X+3UV         3      3       0
4X+4UV         4      4       0
3X+1U1V        3      2       1
=============  =====  ======  ========

Any other combination in range is legal.

6.3 Repeat Rule
---------------

A track whose hits straddle crossings N and N + 1 must fire once, and a
second track in the same road two crossings later must fire again. The
carry mask C(N, r) is set when any road within 2 * W_PREC + 1 of r fired
at crossing N - 1 (F below, before run reduction). Road r fires at N when

- C(N, r) is clear and the coincidence holds on M(N, ., r), or
- C(N, r) is set and the coincidence holds on D(N, ., r) alone.

In words, the hits of crossing N - 1 that contributed to a fire at N - 1
are not used again at N. A set of hits at N + 1 that satisfies the
coincidence on its own fires again, because it is indistinguishable from
a new track.

A plane whose concentrator reports a track one crossing late puts the
track's hits of that plane in crossing N + 1. When the on-time planes
satisfy the coincidence at N, the road fires at N and is fitted without
the late plane, because the fitter of crossing N sees only crossings N
and N - 1. The late hits are then withheld at N + 1 by the carry mask, so
the track fires once. When the on-time planes do not satisfy the
coincidence, the road fires at N + 1 on the merged map and is fitted
with every plane. Fitting a road of crossing N with the hits of N + 1
would move the fit one crossing later, and the schedule of section 9 has
no crossing to spare, so the trigger does not do it. The model's
efficiency in each coincidence mode with late planes is recorded with the
accuracy record.

6.4 Run Reduction
-----------------

For a fired road r, L is the number of consecutive fired roads directly
below r and U the number directly above, each counted up to 7. Road r is
selected when U - L is 0 or 1. A run of up to 14 fired roads therefore
gives its centre road, the lower one for an even length. A longer run
gives more than one road.

6.5 Quarter Selection
---------------------

Roads 128 q to 128 q + 127 form quarter q (0 to 3), served by fitter q.
Each quarter passes its selected roads in ascending order, at most three
per crossing, each with its carry bit C(N, r). Further selected roads are
counted in the quarter's overflow counter and are not fitted.

7 Track Fitter
==============

7.1 Hit Selection
-----------------

For a road R of crossing N, the fitter looks at the hits of crossing N
and, if the carry bit is clear, of crossing N - 1. For each plane it
takes the valid hit with |road - R| <= w(p) whose slope code is nearest
the centre of R, 65536 + 512 R + 256. Ties go to crossing N before N - 1, then to the lower
slot index. The selected planes form the hit mask.

7.2 Averages
------------

The precision planes in coefficient order i = 0 to 3 are planes 1, 2, 7
and 8, the stereo-plus planes are 3 and 5, and the stereo-minus planes
are 4 and 6. For a group with n hits and slope-code sum SUM, the average
is (SUM * RECIP(n) + 32768) >> 16 with RECIP = 65536, 32768, 21845 and
16384 for n = 1 to 4, and 0 for n = 0. This gives MX (precision), MU and
MV.

7.3 Local Fit
-------------

The precision mask m has bit i set when precision plane i has a hit.
The coefficient table holds, for every m with two or more bits, four
signed 18-bit coefficients K(m, i) and a shift F(m). The local slope is

ML = (sum over i of K(m, i) * S(i) + 2^(F(m) - 1)) >>> F(m),

an arithmetic shift, with K(m, i) = 0 for a plane without a hit. A road
with fewer than two precision hits gives no candidate.

The generator computes, for the planes P of mask m, the least-squares
weights c(i) = (z(i) - zbar) / sum over P of (z - zbar)^2 and the slope
coefficients k(i) = c(i) * z(i), so that sum k(i) * s(i) is the fitted
local slope dy/dz. F(m) is the largest integer with
max |k(i)| * 2^F(m) <= 131071, and K(m, i) = round(k(i) * 2^F(m)).
For the four-plane mask the largest |k| is 7.35 and F is 14. For mask
{1, 2} the largest |k| is 183 and F is 9, and for mask {7, 8} it is 197
and F is 9.

7.4 Delta-Theta and Cut
-----------------------

D = ML - MX. With IDX = MX >> 13 and the table
KT(IDX) = round(65536 / (1 + m^2)), m = (8192 IDX + 4096) / 2^20,

DT = (D * KT(IDX) + 2^17) >>> 18,

which is delta-theta in units of 2^-18 rad. It approximates
atan(ML) - atan(MX), with a second-order error below 0.10 mrad for
|delta-theta| <= 15 mrad and 0.17 mrad at 20 mrad. A fit passes when |DT| <= DT_LIMIT (register,
at most 3,932 = 15.0 mrad).

7.5 Region of Interest
----------------------

YI = clamp((MX - 65536) >> 12, 0, 63). When both stereo groups have hits,
XD = MU - MV, otherwise XD = 0. XI = clamp((XD >>> 7) + 32, 0, 63). The
region of interest is entry 64 YI + XI of the 4,096-entry region table
(8 bits). The generator fills bits 7:4 with a theta bin, 16 equal bins
from atan(0.0625) to atan(0.3125), and bits 3:0 with a phi bin, 16 equal
bins from -45 to +45 degrees, computed from the cartesian slopes at the
middle of the bin's continuous interval, my = (MX + 2048) / 2^20 and
mx = (XD + 64) / (2^21 sin 1.5 deg), with theta = atan(sqrt(mx^2 + my^2))
and phi = atan2(mx, my). Values beyond the first or last bin take that
bin.

7.6 Fixed-Point Accuracy
------------------------

The model compares DT with a double-precision fit of the same hits:
a least-squares line through (z, c(k) + d(p)) of the precision hits and
the mean of their slopes, delta-theta = atan(local) - atan(global).
DT * 2^-18 must agree within 0.5 mrad for at least 99% of the
generated tracks that give a fit, with every miss printed.

8 Candidate Selection
=====================

The up to twelve passing fits of a crossing are ranked by plane count
(more first), then by |DT| (smaller first), then by road (lower first).
The first becomes candidate 0 and the second candidate 1. A slot without
a fit carries the idle word.

9 Latency and Schedule
======================

9.1 Definition
--------------

Crossing N starts at the rising edge of the crossing clock at its pin,
time t(N). The reference arrival of frame N puts its first bit at the
link pins at t(N). The first bit of the output words of crossing N leaves
the link_tx pins at t(N) + 500.0 ns. The figure holds after every reset,
reconfiguration and relock, and for every frame arrival inside the
acceptance window.

9.2 Acceptance Window
---------------------

The window is set by the first bit of the plane's latest lane, and the
four lanes of a plane may be skewed by up to 6 UI (10.7 ns). The receiver
stores each frame in a buffer of four crossings and reads the entry of
crossing N twice, at phases 0 and 1 of crossing N + 4, the first read
108.3 ns after the reference arrival. The frame is accepted when both
reads find it and its stamp, the core tick count seen from the receive
side as the frame is stored, is no more than 10 ticks (83.3 ns) older than
the first read. A frame is stored 57.1 to 67.5 ns after the first bit of
its latest lane arrives, the spread coming from the delay tap, the
divider phase and the sclk tick. The outcome for each arrival of that
bit, relative to the reference arrival, is given in the following table.

============================  ====================
First bit of the latest lane  Outcome
============================  ====================
-4.0 ns to +29.0 ns           Accepted
-29.4 ns to -4.0 ns           Accepted or rejected
+29.0 ns to +51.2 ns          Accepted or rejected
Before -29.4 ns               Rejected
After +51.2 ns                Rejected
============================  ====================

Between the window and the rejection limits the outcome depends on the
delay tap, the divider phase and the stamp, because the storing time
spreads over 10.4 ns and the stamp counts core ticks of 8.3 ns.

A frame is stored at the crossing number that the receiver expects, which
is one more than that of the frame before it and 1 after a training
frame, and not at the number it carries. A frame whose crossing number
does not match the number expected is therefore counted and treated as
absent in its own crossing, and the frames of other crossings stay as
they were. This holds for a stale frame carrying the number of the
crossing before and for the all-zero frames of a static link. Two frames
in a row whose numbers follow each other but not the expected ones set
the expected number for the frames after them. A rejected frame is
counted and treated as absent.

A training frame that follows a data frame is the BCR frame and is stored
as crossing 0. The training frames of continuous training leave only
their stamps, and a crossing whose own frame is absent reads as a
training frame while such a stamp is within the 10 ticks (section 11.2).
Because the window is wider than a crossing, a missing frame in one of
the two crossings after the last frame of continuous training can
therefore read as a training frame.

9.3 Budget
----------

The pin-to-pin budget in core ticks (8.333 ns) is given in the following
table. Tick 0 is the reference arrival.

=============================================  ======  =======
Stage                                          Ticks   Ends at
=============================================  ======  =======
Frame on the wire (14 bits per lane)           3       3
IDDRX2F, gearbox, word and lane alignment      4       7
Acceptance window and buffer margin            5       12
Frame decode, parity, plane mask               1       13
Translation, two hits per plane per tick       4       17
Transport from the die edges to the finder     2       19
Hit map accumulate                             1       20
Window dilation and two-crossing merge         2       22
Coincidence vote                               2       24
Repeat rule and run reduction                  1       25
Quarter selection                              5       30
Fitter hit selection                           2       32
Sums, averages, local fit                      5       37
Delta-theta, cut, region lookup                5       42
Reserve for rotation correction                2       44
Best two of twelve                             3       47
Output crossing buffer and margin              6       53
Transmit gearbox, ODDRX2F, pins                3       56
Padding                                        4       60
=============================================  ======  =======

The RTL may move time between stages. The total is fixed at 60 ticks,
and a fixed delay line pads the datapath to it.

9.4 Crossing Counter
--------------------

The local crossing counter is 12 bits. In the crossing where ttc_bcr is
sampled high it is loaded with BCR_OFFSET, and otherwise it increments,
wrapping at 4,096, so any orbit length up to 4,096 crossings works.
BCR_OFFSET makes the local numbering equal the concentrators', whose BCR
crossing is number 0, so the receivers expect the training frame when
the crossing number read is 0. Every crossing-addressed
buffer is read at a crossing number taken from a fixed-length delay line
of this counter and never from the counter minus an offset. The latency
buffer is written with a free-running pointer.

10 Clocks and Resets
====================

10.1 Clock Domains
------------------

The clock domains are given in the following table.

=============  ==========  ===========================================
Domain         Frequency   Source
=============  ==========  ===========================================
core           120 MHz     Core PLL from the crossing reference
rxl, rxr       140 MHz     CLKDIVF of the left and right receive edge clocks
txs            140 MHz     CLKDIVF of the transmit edge clock
eclk           280 MHz     Link PLLs, one edge clock per side and one for transmit
eth            125 MHz     Ethernet PLL from the 25 MHz oscillator
rgmii_rx       125 MHz     rgmii_rxc
=============  ==========  ===========================================

The crossing reference is bc_clk or, while it is lost, osc40_clk,
selected by a fabric multiplexer whose output a DCCA puts on the primary
clock network. A DCSC is not used because nextpnr-ecp5 0.11.1 cannot
route a DCSC output to a PLL reference input. The crossing-clock
monitor, the reference select and the crossing reset sequencer run from
osc40_clk on their own power-on reset, so no domain reset disturbs them.

10.2 Reset Behaviour
--------------------

Each domain has its own reset, released after its clock is stable. No
port accepts a transfer while the logic behind it is in reset: a register
access to a domain in reset completes with an error response, and a
stream into a unit in reset is discarded. The effect of a reset of one
domain alone is given in the following table.

=============  ===============================================================
Reset          Effect
=============  ===============================================================
rxl or rxr     That side's planes are masked and realign (section 11). The
               other side, the core latency and the transmitter are untouched.
core           The datapath is flushed. The output sends idle words until the
               trigger is enabled again at the next BCR. The transmit phase is
               checked again (section 10.4).
txs            The transmitter first ends its output at a word boundary
               after two idle words, then restarts its divider and phase
               procedure and holds the pairs low until its phase is
               accepted, then sends idle words until the next BCR.
eth            Registers, readout transfer and monitoring access restart.
               Trigger, output link, reference select and counters of the
               other domains are untouched.
=============  ===============================================================

10.3 Crossing Clock Loss
------------------------

The monitor counts bc_clk edges in windows of 1.6 us of osc40_clk
(64 cycles). A window with fewer than 60 edges is a loss. On loss all
planes are masked and the trigger is disabled at once. The transmitter then
ends its output at a word boundary after two idle words, the reference is
switched to osc40_clk, and the output pairs are held low until the crossing
PLLs have relocked. The output then sends idle words at 560 Mb/s within the
oscillator's tolerance. Ethernet and the register bus keep running. After
bc_clk has been present for 1,024 consecutive windows (1.6 ms), the
transmitter is stopped in the same way and the reference is switched back, the crossing PLLs relock, the crossing
domains are reset in turn (transmit, core, receive sides), and the
trigger is enabled again at the next BCR.

10.4 Transmit Phase
-------------------

A crossing is 3.5 periods of the 140 MHz transmit clock, so the
transmit gearbox runs on a two-crossing cycle of seven txs ticks. The core
launches a marker every second crossing at the tick phase in
TX_MARKER_TICK. The marker comes from a free-running two-crossing toggle
of the core that neither BCR, the trigger-enable sequence nor a core reset
disturbs, so its parity moves only when the core PLL relocks, which also
holds the core. The transmit CLKDIVF can
start on either phase of its 280 MHz edge clock. After each divider start
and after every core reset, the transmitter samples the marker on both
140 MHz edges, and restarts the divider until the phase in TX_PHASE comes
up. A receive-side reset never restarts the transmit divider.

11 Link Receiver
================

11.1 Alignment
--------------

Each lane has a DELAYF and an IDDRX2F on the side's edge clock. A
receiver aligns in three steps, using training frames only: delay scan,
word alignment with lane deskew, and a check. It recognizes a training
frame when at least three lanes show their training words ending within
6 bits of each other.

The delay scan moves the delays of all four lanes together through 32
points, 4 taps (100 ps) apart, and looks for training frames at each
point. A lane is good at a point when every training frame found there
shows its word at the same bit offset, and a point counts only with two
frames or more, so that a tap at the edge of an eye that passes now and
then does not widen a run. The scan takes the widest run of points at
which all four lanes are good, each at one offset, and sets each lane to
the centre of its own run of good points through that run. A run never
spans two eyes, because the bit offset changes between them, and each
lane keeps the offset, and so the lane skew, that it had in the widest
run.

Word alignment takes the word boundary of every lane from the next
training frame found on all four lanes, and lane deskew matches the lanes
on that frame. The receiver then needs the next frame to be a training
frame or the data frame of crossing 1. Otherwise it repeats the word
alignment, and after three failures the whole alignment.

With continuous training these steps take under 100 us. From orbit frames
alone each delay point takes two orbits, so the scan takes 64 orbits,
5.7 ms for an orbit of 3,564 crossings. A point waits at most 16,384 sclk
ticks (117 us) for each frame, so the scan never takes more than 7.5 ms,
and word alignment takes the next orbit frame.

11.2 Mask and Realign
---------------------

A frame is bad when it is malformed, its crossing number does not match,
it is absent or falls outside the acceptance window, or the BCR crossing
does not carry the training frame. A training frame in any other crossing
comes from a concentrator in continuous training. It is absent but not
bad, so it neither counts towards MASK_BAD nor ends a run of bad frames.

A single bad frame is dropped and counted, and the plane stays enabled.
After MASK_BAD consecutive bad frames (default 4) the plane is masked and
realigns from the training frames. A masked plane also realigns when its
BCR crossing lacks the training frame. Its other bad frames cause no
realign, because they come from a concentrator whose crossing count is
out of step until the next BCR.

A masked plane is unmasked at a crossing boundary after the training
frame of a BCR crossing and then UNMASK_GOOD consecutive good frames with
matching crossing numbers (default 64). Any other frame during that count,
a training frame outside the BCR crossing included, masks the plane again
until the next BCR. Word alignment uses up the BCR frame on which it ends,
so a plane that realigns from orbit frames is unmasked after the BCR that
follows.

The alignment belongs to the receive side. A core reset masks every plane
without a realign, and the planes are unmasked after the first BCR that
the core reads after it. Frames read in the first four crossings after a
core reset, and in the first four crossings after a receiver aligns,
count for nothing. Masking and realignment of one plane disturb no other
plane and never move the core latency.

12 Readout
==========

Every crossing, the eight accepted plane frames and the two output words
(560 bits) are written into a 512-crossing latency buffer with a
free-running pointer. A level-1 accept reads crossings N - 1, N and N + 1,
where N is the crossing L1A_LATENCY crossings before the accept. An event
holds a header (event number, crossing number, flags) and the three
crossings, about 250 bytes. Events pass a derandomizer of 32 events to
the Ethernet domain and leave as UDP packets. BUSY is asserted while more
than BUSY_HIGH events are queued and released at BUSY_LOW. An event that
does not fit is dropped whole, counted, and flagged in the next event
sent.

13 Register Map
===============

Registers are 32-bit words at word addresses. The register blocks are
given in the following table.

=====================  =========================================
Word address           Block
=====================  =========================================
0x000000 to 0x0000FF   Identification, control and configuration
0x000100 to 0x00017F   Plane link status and counters, 16 words per plane
0x000200 to 0x00023F   Quarter and fitter counters, 16 words per quarter
0x000300 to 0x00031F   Readout counters
0x010000 to 0x011FFF   Translation tables, 0x400 words per plane
0x020000 to 0x02007F   Fit coefficient table
0x020100 to 0x02013F   Delta-theta slope correction table KT
0x021000 to 0x021FFF   Region-of-interest table
0x030000 to 0x031FFF   Strip occupancy histograms, 0x400 words per plane
0x032000 to 0x0320FF   Delta-theta histogram
=====================  =========================================

The configuration registers are given in the following table. Every
field not listed reads as zero.

==========  ==============  =======  ========  ===============================
Address     Name            Bits     Reset     Meaning
==========  ==============  =======  ========  ===============================
0x000000    ID              31:0     0x4D4D5450  Reads "MMTP"
0x000001    VERSION         31:0     --        Image version
0x000002    CONTROL         0        1         Trigger enable (takes effect at BCR)
                            1        0         Core reset, self-clearing
                            2        0         Left receive reset, self-clearing
                            3        0         Right receive reset, self-clearing
                            4        0         Transmit reset, self-clearing
                            5        0         Readout reset, self-clearing
                            8        0         Counter snapshot, self-clearing
0x000003    STATUS          3:0      --        PLL lock: core, left, right, Ethernet
                            4        --        Crossing clock present
                            5        --        Reference on local oscillator
                            6        --        Transmit phase accepted
                            7        --        Trigger running
0x000010    COINC_MODE      2:0      2         THR_X, 2 to 4
                            6:4      2         THR_UV, 1 to 4
                            8        0         BOTH_UV
0x000011    ROAD_WINDOW     1:0      2         W_PREC, 0 to 3
                            7:4      7         W_STEREO, 0 to 15
0x000012    DT_LIMIT        11:0     3932      Delta-theta cut, 2^-18 rad
0x000013    PLANE_ENABLE    7:0      0xFF      Plane p enabled at bit p - 1
0x000014    BCR_OFFSET      11:0     0         Counter value loaded at BCR
0x000015    L1A_LATENCY     8:0      400       Accept latency in crossings
0x000016    TX_TIMING       1:0      1         TX_MARKER_TICK
                            4        0         TX_PHASE
0x000017    BUSY_MARKS      5:0      24        BUSY_HIGH, events
                            13:8     16        BUSY_LOW, events
0x000018    LINK_LIMITS     3:0      4         MASK_BAD, 1 to 15
                            15:8     64        UNMASK_GOOD, 1 to 255
==========  ==============  =======  ========  ===============================

A write outside a field's range is clamped to the nearest legal value,
and DT_LIMIT above 3,932 is written as 3,932.

The fit coefficient table holds, at word 8 m + i for mask m and
i = 0 to 3, the coefficient K(m, i) sign-extended, and at word 8 m + 4
the shift F(m). The KT table holds KT(IDX) at word IDX. The region table
holds the region of interest of bin 64 YI + XI in bits 7:0.

The translation, coefficient, KT and region tables are written in tick 2
of a crossing, and a lookup in the crossing of the write returns the old
or the new value.
