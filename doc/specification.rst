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
\|x\| = 150 mm the stereo shift is 150 * sin(1.5 deg) / 2000 = 1.96e-3, or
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
\|r' - r\| <= w(p), with roads outside 0 to 511 ignored. The merged map is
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
takes the valid hit with \|road - R\| <= w(p) whose slope code is nearest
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
max \|k(i)\| * 2^F(m) <= 131071, and K(m, i) = round(k(i) * 2^F(m)).
For the four-plane mask the largest \|k\| is 7.35 and F is 14. For mask
{1, 2} the largest \|k\| is 183 and F is 9, and for mask {7, 8} it is 197
and F is 9.

7.4 Delta-Theta and Cut
-----------------------

D = ML - MX. With IDX = MX >> 13 and the table
KT(IDX) = round(65536 / (1 + m^2)), m = (8192 IDX + 4096) / 2^20,

DT = (D * KT(IDX) + 2^17) >>> 18,

which is delta-theta in units of 2^-18 rad. It approximates
atan(ML) - atan(MX), with a second-order error below 0.10 mrad for
\|delta-theta\| <= 15 mrad and 0.17 mrad at 20 mrad. A fit passes when \|DT\| <= DT_LIMIT (register,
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
(more first), then by \|DT\| (smaller first), then by road (lower first).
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
stores each frame in a crossing buffer and reads the entry of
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

The buffer has eight entries. Crossings 0 to 3 of the orbit have entries
of their own, and every other crossing uses the entry given by the two
low bits of its number, so for any orbit length from 4 to 4,096 crossings
no entry is written again before its frame has been read.

The first store of a frame goes to the entry of the crossing that the
receiver expects, the one after that of the frame before it, and not to
the entry of the number that the frame carries, so a frame with a wrong
number never overwrites the frame of another crossing. Two frames in a
row whose numbers follow each other but not the expected ones set the
expected crossing for the frames after them. The expected crossing only
chooses the entry. Every frame is judged by the number it carries
against the number of the crossing read (Interface, section 3.4). A
stale frame carrying the number of the crossing before, or the all-zero
frame of a static link, is therefore bad in its own crossing, and the
frames of other crossings are accepted as they were. Note that an
all-zero frame in a crossing whose number is a multiple of 128 other
than 0 matches as an empty frame and is accepted. A data frame numbered
0 in the BCR crossing is bad, because that crossing needs the training
frame, but it is not stale. A rejected frame is counted and treated as
absent.

The receiver keeps no orbit length. It takes a frame that may be the BCR
frame as the start of a guess: a training frame, a data frame out of
step with the expected crossing, a malformed frame, or a data frame
numbered 0 to 3. A data frame numbered 1 to 3 is taken as the frame of
that crossing. Each frame of the guess is stored a second time, one sclk
tick (7.1 ns) after the first store, in the entry that the guess gives
it among those of crossings 0 to 3, until a frame number fits only the
guess, which locates the BCR, or only the expected crossing. The second
store is still 4.7 ns before the first read for an arrival at +29.0 ns.
In an orbit of a multiple of 128 crossings both give the same numbers,
so both stores go on up to crossing 3 and the guess is then taken as
located. No guess opens in crossings 0 to 3 after a located BCR, a guess
opened by a data frame waits until a BCR has been located once after a
receiver reset, and a guess that takes a frame for the BCR frame clears
the entries of crossings 1 to 3.

A training frame that follows another, or one that arrives while both
cases give the same numbers, leaves only a mark (see below), and the
number of the next data frame tells whether it was the BCR frame. A
training frame outside the BCR crossing therefore costs only its own
crossing, which reads as a training frame and is absent but not bad
(section 11.2). A data frame or a damaged training frame in the BCR
crossing costs only that crossing, which is bad. This holds in every
orbit, after an alignment and after a change of orbit length, and in
orbits of a multiple of 128 crossings. A BCR data frame numbered 1 to 3,
or one carrying the number that follows the last crossing of the orbit
before, reads as absent or as a frame of another crossing, and is bad
without being counted stale.

A mark holds only the stamp of its training frame, as the training
frames of continuous training after the first do, and a crossing whose
own frame is absent reads as a training frame while such a stamp is
within the 10 ticks (section 11.2). The first frame after continuous
training is stored only once a BCR has been located after the receiver
reset, because a receiver that aligned on continuous training expects no
particular crossing. Because
the window is wider than a crossing, a missing frame in one of the two
crossings after the last frame of continuous training can therefore read
as a training frame.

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
sampled high it is loaded with BCR_OFFSET. Otherwise it increments, and
with BCR_OFFSET above 0 it wraps to 0 after the orbit length L, the
number of crossings between the last two crossings in which ttc_bcr was
sampled high. With BCR_OFFSET 0 it wraps only at 4,096. The
concentrators' BCR crossing is number 0. When ttc_bcr is sampled d
crossings after that crossing (0 <= d < L), BCR_OFFSET = d makes the local
numbering equal the concentrators', so the receivers expect the training
frame when the crossing number read is 0. In steady state the load
therefore gives the counter the value it already has. Every
crossing-addressed buffer is read at a crossing number taken from a
fixed-length delay line of this counter and never from the counter minus
an offset. The latency buffer is written with a free-running pointer.

With BCR_OFFSET 0 the BCR gives crossing 0 in the concentrators' BCR
crossing of every orbit, so any orbit length, and any change of it, is
numbered as the concentrators number it. With BCR_OFFSET above 0 the wrap
gives crossing 0, and L is 4,096 after a core reset until ttc_bcr has been
sampled high twice. The counter is then first 0 in the concentrators' BCR
crossing after the second BCR, almost two orbits after the first BCR,
which is where BCR_OFFSET 0 gives the first crossing 0. A change of orbit
length is measured at the BCR that ends the first orbit of the new length,
and in that orbit the counter still wraps after the old length. In an
orbit n crossings longer than the one before it, the counter reaches 0 n
crossings before the concentrators' BCR crossing. In an orbit n crossings
shorter it reaches 0 n crossings after that crossing, or the BCR loads it
first when n is BCR_OFFSET or more. The crossings in between carry numbers
out of step with the concentrators'. A BCR_OFFSET of L or more gives the
BCR crossing that number and the next crossing 0.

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
               procedure and holds the pairs low until its measurement
               locks. It sends idle words until its phase is accepted,
               and candidate words from the next crossing after that if
               the trigger runs. A loss of lock of the left link PLL
               stops the transmitter in the same way before its hold.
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

A crossing clock that is absent from configuration on is not a loss. The
board starts on osc40_clk, STATUS shows the local reference,
CLOCK_LOSSES stays 0, and the switch back starts once bc_clk runs.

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
matching crossing numbers (default 64). The training frame of a BCR
crossing during the count is good and counts as one of these frames, so
UNMASK_GOOD 150 with an orbit of 100 crossings unmasks at BCR + 151. Any
other frame during that count, a training frame outside the BCR crossing
included, masks the plane again until the next BCR. Word alignment uses up the BCR frame on which it ends,
so a plane that realigns from orbit frames is unmasked after the BCR that
follows.

The alignment belongs to the receive side. A core reset masks every plane
without a realign, and the planes are unmasked after the first BCR
crossing that the core reads after it, the first crossing numbered 0
(section 9.4). Frames read in the first four crossings after a
core reset, and in the first four crossings after a receiver aligns,
count for nothing. Masking and realignment of one plane disturb no other
plane and never move the core latency.

12 Readout
==========

12.1 Latency Buffer
-------------------

Every crossing the readout writes one row of a 512-row latency buffer. A
row holds the eight plane frames of the crossing with their accept mask
and crossing number, and the two output words of the same crossing with
the trigger state in which they were made. The accept mask marks the
accepted frames as defined in section 15.2, the frames passed to
translation, so a masked plane, the training frame of the BCR crossing
and the crossings before the first BCR give 0. The rows are
addressed by a 9-bit pointer that advances once per crossing and is never
loaded, so BCR and the orbit length do not move it. The contents of a row
are given in the following table.

===========  =====  ======================================  ======
Field        Bits   Source                                  Memory
===========  =====  ======================================  ======
Frames       448    tap_frames, plane 1 in the low bits     Frame
Accept mask  8      tap_frame_ok, bit p - 1 for plane p     Frame
Crossing     12     tap_frame_bc                            Frame
Words        112    tap_words, candidate 0 in the low bits  Word
Running      1      tap_running of the same crossing        Word
===========  =====  ======================================  ======

The frame memory is 468 bits wide (13 DP16KD of 512 x 36) and the word
memory 113 bits (4 DP16KD). The frames of crossing N reach the readout with
the TTC tap of crossing N + 4 and are written in tick 1 of crossing N + 5.
The words of crossing N are written in tick 2 of crossing N + 17. A frame
whose accept bit is clear is stored as the receiver read it and carries no
meaning.

12.2 Level-1 Accept
-------------------

ttc_l1a and ttc_ecr are sampled exactly as ttc_bcr. Crossing C of an
accept is the crossing in which ttc_l1a was sampled high, whose number the
core gives with it (tap_bc). The accept selects crossing N = C -
L1A_LATENCY, counted in crossings and not in crossing numbers, so a BCR
between N and C does not move it. Its event holds crossings N - 1, N and
N + 1. The three rows are read in tick 2 of crossing C + 1 and in ticks 0
and 1 of crossing C + 2.

L1A_LATENCY takes values from 17 to 511, and a value from 0 to 16 acts as
17. The lower limit comes from the words of crossing N + 1, which are
written in tick 2 of crossing N + 18 and must precede the read in tick 1 of
crossing C + 2. The upper limit of the buffer is 514, because row N - 1 is
overwritten by the frames of crossing N + 511 in tick 1 of crossing N + 516,
after its read in tick 2 of crossing C + 1. A new value takes effect within
six core ticks of its write.

Every accept makes one event, also while BUSY is asserted and in
consecutive crossings. A crossing that lies in the windows of several
accepts is copied into each of their events.

12.3 Derandomizer
-----------------

The three rows of an accept are copied at once into a derandomizer of 128
event slots, written in the core domain and read in the Ethernet domain. A
slot holds four rows of 612 bits, of which three are used, in 17 DP16KD. A
slot is taken at the accept and handed to the Ethernet side once its third
row is written.

The rows cannot wait in the latency buffer until their event is sent. At
L1A_LATENCY 400, row N - 1 is overwritten 116 crossings (2.9 us) after the
accept. One event occupies the link for 296 byte times (230 bytes of
payload, 42 bytes of UDP, IPv4 and Ethernet headers with the FCS, 8 bytes
of preamble and a gap of 12), which is 2.37 us at 1 Gb/s. A burst of eight
accepts therefore takes 18.9 us to send, and the last event of the burst
would find its rows overwritten. With one accept every 400 crossings on
average, the events fill 24% of the link.

12.4 Event Numbers
------------------

The event number is 24 bits wide and counts the accepts since the last
ECR or readout reset, the first of which is event 0. A dropped event uses
its number. An ECR acts before an accept of the same crossing, which
becomes event 0. The ECR count is 8 bits wide, counts ECRs since the last
readout reset and wraps at 256.

12.5 BUSY and Dropped Events
----------------------------

The level is the number of slots taken and not yet sent or discarded, as
seen from the core domain. BUSY is asserted while the level is above
BUSY_HIGH and released when it falls to BUSY_LOW or below. When BUSY_LOW is
not below BUSY_HIGH, BUSY is asserted exactly while the level is above
BUSY_HIGH. BUSY comes from a flip-flop of the core clock and changes in
tick 1 of crossing C + 2 for the accept of crossing C that raises the level
above BUSY_HIGH. A slot freed by the Ethernet side reaches the level within
five core ticks and BUSY one tick later.

An accept that finds all 128 slots taken is dropped whole. It is counted,
and the next event sent sets flag bit 0 and carries the number of events
dropped since the previous event sent, which saturates at 255. The count of
a packet is taken as its header byte 5 leaves the readout, so a drop that
falls after that byte of a packet already under way goes with the packet
after it.

12.6 Event Packet
-----------------

Each event leaves as one UDP datagram of 230 bytes on transmit port 1, to
READOUT_MAC, READOUT_IP and the destination port of READOUT_PORTS, from
its source port. A packet starts only while the link is up (section
14.7), so events accepted while it is not up wait in the derandomizer,
with BUSY and the dropped count as for any other event. The slot of an
event is freed once the Ethernet unit has sent its frame (utx1_sent). A
datagram that the unit discards, because the link fell, is sent again from
its slot. The next event is fetched and presented on the port while the
frame before waits to leave, and the unit takes its first byte in the
cycle after the sent pulse. When the unit discards the datagram instead,
the event presented behind it is withdrawn a cycle after the discard
pulse, and the discarded event is presented again ahead of it. The unit
does not take a port 1 byte in the cycle of the pulse. The unit may already have begun to fill for
port 1 on the withdrawn byte, so the discarded event is then presented at
once, also while the link is down. The discarded event, and an event
presented behind it, count as presented for a readout reset (section
12.7). Fields of more than one byte are sent most significant byte
first. The header is given in the following table.

======  ======================================================
Byte    Content
======  ======================================================
0       ECR count
1 to 3  Event number, bits 23:0
4 to 5  Crossing number of crossing N in bits 11:0, bits 15:12 zero
6       Flags, see below
7       Events dropped since the previous event sent, 0 to 255
======  ======================================================

The flags are given in the following table. Bits 7:4 are zero.

===  =======================================================================================================
Bit  Set when
===  =======================================================================================================
0    An event was dropped since the previous event sent
1    The crossing clock is lost when the accept is taken, or was lost since the previous accept not dropped
2    The trigger was not running in at least one of the three crossings
3    BUSY was asserted at the core clock edge that sampled the accept
===  =======================================================================================================

Three crossing records follow the header, for crossings N - 1, N and N + 1
at bytes 8, 82 and 156. The bytes of a record, counted from its start, are
given in the following table.

========  ============================================================
Byte      Content
========  ============================================================
0 to 1    Crossing number in bits 11:0, bits 15:12 zero
2         Bit 0 set when the trigger was running, bits 7:1 zero
3         Accept mask of section 12.1, bit p - 1 for plane p
4 to 59   Frames of planes 1 to 8, 7 bytes each, bits 55:48 first
60 to 66  Candidate word 0 made for the output link, bits 55:48 first
67 to 73  Candidate word 1 made for the output link, bits 55:48 first
========  ============================================================

The candidate words are those of section 4.1, idle words included, as
made for the output link (tap_words of section 12.1). They are recorded
also while a transmit reset or a TX_PHASE change keeps them off the pins.

12.7 Readout Reset
------------------

CONTROL bit 5 empties the derandomizer and restarts the numbering. A
packet whose first byte has been presented on the UDP port (utx_valid) is
completed, and every other event queued when the request arrives is
discarded and counted. The first accept taken by the core after the request is event 0
with ECR count 0. The dropped count and the clock-loss flag start again
from zero, so the counts that packets take after the core has restarted
the numbering add up to the drops of the new numbering. The counters of
section 12.9 are kept. Until the
discarded slots have been skipped, no new packet starts, and BUSY and the
level fall only then.

12.8 Domain Resets and Clock Loss
---------------------------------

The derandomizer pointers, the numbering and the counters have no reset
and start from their configuration values, because each side of the
derandomizer must keep running while the other is held. A core reset
stops the taps. Events already queued are sent, a copy under way is
completed and the numbering continues. The row pointer advances through
the reset, so rows written before it stay in the latency buffer with
their crossings. A row whose frames or words were due while the taps were
stopped is written with a clear accept mask or with the trigger not
running, and a crossing after the reset is marked as not running until
the trigger runs again. An Ethernet reset cuts the packet being sent,
which is sent again in full once the link is up after the reset, and
loses no event. The pending and presented events stay kept through a
readout reset that the Ethernet reset meets, so they are sent before the
discarded slots are skipped. A loss of the crossing clock sets flag bit 1 in the event
of the next accept taken, so an event accepted before a loss and sent
during it carries 0.

12.9 Readout Registers
----------------------

The readout registers are given in the following table. Counters are 32
bits wide and wrap. They are read from the copy made by the last counter
snapshot (CONTROL bit 8) and cleared by CONTROL bit 9.

==========  ==============  =====  ==========================================
Address     Name            Bits   Meaning
==========  ==============  =====  ==========================================
0x000300    READOUT_STATUS  0      BUSY, read live
                            1      Readout reset in progress
                            2      Packet being fetched or sent
                            15:8   Events waiting, as seen by the sender
0x000301    L1A_ACCEPTS     31:0   Accepts taken
0x000302    EVENTS_SENT     31:0   Events whose frame the Ethernet unit sent
0x000303    EVENTS_DROPPED  31:0   Events dropped because no slot was free
0x000304    EVENTS_FLUSHED  31:0   Events discarded by readout resets
0x000305    ECR_COUNT       31:0   ECRs taken
0x000306    BUSY_CROSSINGS  31:0   Crossings with BUSY asserted
0x000307    BUSY_ASSERTS    31:0   Times BUSY was asserted
0x000308    QUEUE_LEVEL     7:0    Level at the snapshot
                            23:16  Highest level since the last clear
0x000309    NEXT_EVENT      23:0   Number of the next event
                            31:24  ECR count
==========  ==============  =====  ==========================================

Every other address of the block and every write answers with an error. A
read of words 0x000301 to 0x000309 waits until the core domain has
answered the last snapshot, and answers with an error when it has not done
so within 48 Ethernet cycles.

13 Register Map
===============

Registers are 32-bit words at word addresses. The register blocks are
given in the following table. An address outside every block, and an
address inside a block that holds no word, is answered with an error.

=====================  ========================================================
Word address           Block
=====================  ========================================================
0x000000 to 0x0000FF   Identification, control and configuration, below
0x000100 to 0x00017F   Plane link counters, 16 words per plane (section 15.2)
0x000180 to 0x0001FF   Receiver alignment, 16 words per plane, below
0x000200 to 0x00023F   Quarter and fitter counters, 16 words per quarter
                       (section 15.3)
0x000240 to 0x00025F   Candidates sent, clock losses, histogram overflow and
                       control, monitor status (section 15.3)
0x000300 to 0x00031F   Readout counters and status (section 12.9)
0x000320 to 0x00033F   MAC counters, PHY link status, MDIO access
                       (section 14.8)
0x000340 to 0x00035F   Register protocol counters (Register Protocol,
                       section 4.5)
0x000360 to 0x00036F   Transmit link status, below
0x010000 to 0x011FFF   Translation tables, 0x400 words per plane
0x020000 to 0x02007F   Fit coefficient table
0x020100 to 0x02013F   Delta-theta slope correction table KT
0x021000 to 0x021FFF   Region-of-interest table
0x030000 to 0x031FFF   Strip occupancy histograms, 0x400 words per plane
                       (section 15.5)
0x032000 to 0x0320FF   Delta-theta histogram (section 15.6)
=====================  ========================================================

The configuration registers are given in the following table. Every
field not listed reads as zero.

==========  ==============  =======  ==========  ==========================================
Address     Name            Bits     Reset       Meaning
==========  ==============  =======  ==========  ==========================================
0x000000    ID              31:0     0x4D4D5450  Reads "MMTP"
0x000001    VERSION         31:0     n/a         Image version
0x000002    CONTROL         0        1           Trigger enable (takes effect at BCR)
                            1        0           Core reset, self-clearing
                            2        0           Left receive reset, self-clearing
                            3        0           Right receive reset, self-clearing
                            4        0           Transmit reset, self-clearing
                            5        0           Readout reset, self-clearing
                            8        0           Counter snapshot, self-clearing
                            9        0           Counter and histogram clear, self-clearing
0x000003    STATUS          3:0      n/a         PLL lock: core, left, right, Ethernet
                            4        n/a         Crossing clock present
                            5        n/a         Reference on local oscillator
                            6        n/a         Transmit phase accepted
                            7        n/a         Trigger running
0x000010    COINC_MODE      2:0      2           THR_X, 2 to 4
                            6:4      2           THR_UV, 1 to 4
                            8        0           BOTH_UV
0x000011    ROAD_WINDOW     1:0      2           W_PREC, 0 to 3
                            7:4      7           W_STEREO, 0 to 15
0x000012    DT_LIMIT        11:0     3932        Delta-theta cut, 2^-18 rad
0x000013    PLANE_ENABLE    7:0      0xFF        Plane p enabled at bit p - 1
0x000014    BCR_OFFSET      11:0     0           Counter value loaded at BCR
0x000015    L1A_LATENCY     8:0      400         Accept latency in crossings
0x000016    TX_TIMING       1:0      1           TX_MARKER_TICK, 1 to 2
                            4        0           TX_PHASE
0x000017    BUSY_MARKS      5:0      24          BUSY_HIGH, events
                            13:8     16          BUSY_LOW, events
0x000018    LINK_LIMITS     3:0      4           MASK_BAD, 1 to 15
                            15:8     64          UNMASK_GOOD, 1 to 255
0x000020    MAC_ADDR_HI     15:0     0x024D      Board MAC address bits 47:32
0x000021    MAC_ADDR_LO     31:0     0x4D545001  Board MAC address bits 31:0
0x000022    IP_ADDR         31:0     0xC0A8010A  Board IPv4 address
0x000028    READOUT_MAC_HI  15:0     0xFFFF      Readout destination MAC bits 47:32
0x000029    READOUT_MAC_LO  31:0     0xFFFFFFFF  Readout destination MAC bits 31:0
0x00002A    READOUT_IP      31:0     0xC0A80101  Readout destination IPv4 address
0x00002B    READOUT_PORTS   31:16    50002       Readout destination UDP port
                            15:0     50002       Readout source UDP port
==========  ==============  =======  ==========  ==========================================

A write outside a field's range is clamped to the nearest legal value,
and DT_LIMIT above 3,932 is written as 3,932. The board answers at
02:4D:4D:54:50:01 and 192.168.1.10 until these registers are written, and
sends readout packets to the broadcast MAC address and 192.168.1.1.

The receiver alignment block holds three words for plane p at
0x000180 + 16 (p - 1), given in the following table. The words are read
only and the other thirteen words of each plane are not mapped.

======  =======  ==================================================
Offset  Bits     Content
======  =======  ==================================================
0       0        Receiver aligned
1       8l+6:8l  Delay tap of lane l, 0 to 127
2       8l+3:8l  Word offset of lane l
======  =======  ==================================================

The transmit link status block holds the two read-only words given in
the following table.

==========  ==============  =====  ================================================
Address     Name            Bits   Content
==========  ==============  =====  ================================================
0x000360    TX_STATE        0      Transmit phase accepted
                            1      TX_PHASE in use by the transmitter
                            2      Measured phase
                            3      Phase measurement locked
0x000361    TX_RESTARTS     15:0   Divider restarts since the last transmit reset,
                                   held at 65,535
==========  ==============  =====  ================================================

The fit coefficient table holds, at word 8 m + i for mask m and
i = 0 to 3, the coefficient K(m, i) sign-extended, and at word 8 m + 4
the shift F(m). The KT table holds KT(IDX) at word IDX. The region table
holds the region of interest of bin 64 YI + XI in bits 7:0.

The translation, coefficient, KT and region tables are written and read
in tick 2 of a crossing, and a lookup in the crossing of the write returns
the old or the new value. A read returns the stored bits of the word,
bits 28:0 of a translation entry for example, and zero above them. A
table write is acknowledged only after it has been performed.

14 Ethernet
===========

14.1 Design
-----------

The Ethernet unit (``mmtp_eth``) terminates the gigabit port. It runs at
1000 Mb/s only, with the RGMII receive side in the rgmii_rxc domain and
everything else in the eth domain (eth_clk, 125 MHz). A received frame is
written into a 4,096-byte receive buffer in block RAM and is only passed
on once its FCS, length and RX_ER have been checked, so a bad frame never
reaches a client. A parser then reads each stored frame, answers ARP
requests and ICMP echo requests itself, hands UDP datagrams for port
50001 to the register protocol engine, and drops and counts everything
else. Two client ports send UDP datagrams: port 0 carries register
replies and port 1 readout events. A management master resets and
configures the PHY over MDIO and polls its link state.

The board addresses come from board_mac and board_ip, which the register
block holds (reset values 02:4D:4D:54:50:01 and 192.168.1.10). The unit
answers only to these addresses. It sends no ICMP destination-unreachable
message, checks no UDP or ICMP checksum on receive, and handles no IPv4
options, fragments, VLAN tags or pause frames.

14.2 Ports
----------

The ports of ``mmtp_eth`` are given in the following table. All ports
except the RGMII and management pins are in the eth domain.

=================  ==========  =====  ===============================================
Port               Type        Dir    Function
=================  ==========  =====  ===============================================
eth_clk            1           in     125 MHz
eth_clk90          1           in     125 MHz, 90 degrees after eth_clk, for TXC
eth_rst            1           in     Reset, synchronous to eth_clk
rgmii_rxc          1           in     Receive clock from the PHY
rgmii_rx_ctl       1           in     RX_DV on the rising edge, RX_DV xor RX_ER on
                                      the falling edge
rgmii_rxd          4           in     Data bits 3:0 on the rising edge, 7:4 on the
                                      falling edge
rgmii_txc          1           out    Transmit clock
rgmii_tx_ctl       1           out    TX_EN on both edges
rgmii_txd          4           out    As rgmii_rxd
phy_mdc            1           out    Management clock
phy_mdio           1           inout  Management data
phy_reset_n        1           out    PHY reset, active low
phy_int_n          1           in     PHY interrupt, active low, status only
link_up            1           out    Link up at 1000 Mb/s (section 14.7)
board_mac          48          in     Board MAC address, quasi-static
board_ip           32          in     Board IPv4 address, quasi-static
urx_valid          1           out    Received datagram byte valid (section 14.6)
urx_data           8           out    Received datagram byte
urx_last           1           out    Last byte of the datagram
urx_meta           udp_meta_t  out    Addresses, ports and length of the datagram
urx_ready          1           in     Byte taken
utxP_valid         1           in     Datagram byte to send on port P (0 or 1)
utxP_data          8           in     Datagram byte
utxP_last          1           in     Last byte of the datagram
utxP_meta          udp_meta_t  in     Destination and ports of the datagram
utxP_ready         1           out    Byte taken
utx1_sent          1           out    Frame of the port 1 datagram sent, one cycle
utx1_discarded     1           out    Port 1 datagram discarded, one cycle
bus_req, bus_rsp   bus_req_t   in,    Register target for 0x000320 to 0x00033F
                   bus_rsp_t   out
snapshot_toggle    1           in     Counter snapshot, one change per snapshot
clear_toggle       1           in     Counter clear, one change per clear
=================  ==========  =====  ===============================================

The parameters are given in the following table. Simulation may shorten
the two PHY waits.

================  ==========  ===============================================
Parameter         Default     Meaning
================  ==========  ===============================================
PHY_RESET_CYCLES  1,250,000   eth_clk cycles of phy_reset_n low (10 ms)
PHY_WAKE_CYCLES   6,250,000   eth_clk cycles from PHY reset release to the
                              first management frame (50 ms)
MDC_HALF          32          eth_clk cycles per MDC half period
LOCAL_PORT        50001       UDP port of the register protocol
IO_CELLS          1           0 replaces the DDR cells and the MDIO pad with
                              fabric stand-ins for out-of-context builds
================  ==========  ===============================================

14.3 Receive
------------

A frame starts when RX_DV rises on a run of zero or more 0x55 bytes
followed by 0xD5. A carrier whose first byte other than 0x55 is not 0xD5
is ignored without a count. The frame is every byte after 0xD5 up to the
fall of RX_DV, so its length n includes the FCS. At the end of the frame
the checks are made in the order given in the following table, and the
first that applies decides the outcome.

=====  =================================================  ===================
Order  Condition                                          Outcome
=====  =================================================  ===================
1      RX_ER asserted on any byte, or the last four       Dropped, RX_FCS
       bytes are not the CRC-32 of the bytes before them
2      n below 64 or above 1,518                          Dropped, RX_LENGTH
3      n + 2 above the free space of the buffer           Dropped, RX_OVERFLOW
4      None of the above                                  Stored
=====  =================================================  ===================

A stored frame occupies n + 2 bytes of the buffer (a two-byte length and
the frame with its FCS). The free space is 4,095 bytes less the space of
the frames stored and not yet released by the parser. A frame is released
once it has been dropped, delivered or answered. The parser takes every
stored frame in turn, up to the 62 frames of 64 bytes that the buffer can
hold. When the parser is held up, by a consumer that keeps urx_ready low
or by replies that wait for the transmitter, the buffer fills and later
frames are counted in RX_OVERFLOW.

A frame whose preamble arrives while the link is not up at 1000 Mb/s
(section 14.7) is ignored and not counted. Frames already stored are
still parsed and delivered.

14.4 Classification
-------------------

The parser takes the stored frames in order and counts each in RX_GOOD.
It applies the rules of the following table in order, and the first rule
that applies decides the outcome. The offsets and fields are those of the
Ethernet, ARP, IPv4 and UDP headers, and d = n - 4 is the frame length
without its FCS.

=====  =========================================================  ====================
Rule   Condition                                                  Outcome
=====  =========================================================  ====================
1      Destination MAC is neither board_mac nor, for EtherType    Dropped, RX_DROPPED
       0x0806, ff:ff:ff:ff:ff:ff
2      EtherType is neither 0x0800 nor 0x0806                     Dropped, RX_DROPPED
3      ARP with hardware type 1, protocol 0x0800, lengths 6 and   ARP reply, ARP
       4, operation 1 and target protocol address board_ip
4      Any other ARP packet                                       Dropped, RX_DROPPED
5      IPv4 whose first byte is not 0x45 (version 4, IHL 5),      Dropped, IPV4_DROPPED
       whose header checksum is wrong, whose MF flag is set or
       fragment offset is not zero, or whose total length T is
       below 28 or above d - 14
6      IPv4 destination address is not board_ip                   Dropped, RX_DROPPED
7      Protocol 1 with ICMP type 8 and code 0                     Echo reply, ICMP
8      Protocol 17 with UDP length L below 8 or above T - 20      Dropped, IPV4_DROPPED
9      Protocol 17 with destination port other than 50001, or     Dropped, UDP_DROPPED
       with L = 8
10     Protocol 17, any other                                     Delivered, UDP
11     Any other protocol or ICMP message                         Dropped, RX_DROPPED
=====  =========================================================  ====================

The DF flag, the TTL and the type of service are not checked. Bytes after
the end given by T or L, such as Ethernet padding, are never delivered or
echoed.

14.5 Replies
------------

Every reply and datagram is sent with the IPv4 header and padding given
in this section. The ARP reply carries the fields given in the following
table.

================================  ==========================================
Field                             Value
================================  ==========================================
Ethernet destination              Sender hardware address of the request
Ethernet source                   board_mac
EtherType                         0x0806
Hardware and protocol type        1, 0x0800, lengths 6 and 4
Operation                         2
Sender hardware, protocol         board_mac, board_ip
Target hardware, protocol         Sender hardware and protocol addresses of
                                  the request
================================  ==========================================

The echo reply carries the fields given in the following table. The
request's own ICMP checksum is not checked, and the reply checksum is the
request checksum updated for the changed type word as in RFC 1624.

================================  ==========================================
Field                             Value
================================  ==========================================
Ethernet destination              Ethernet source of the request
Ethernet source                   board_mac
IPv4 total length                 T of the request
IPv4 source, destination          board_ip, source address of the request
ICMP type, code                   0, 0
ICMP checksum                     ~(~C + 0xF7FF) in ones' complement, C the
                                  request checksum
Identifier, sequence, data        T - 24 bytes copied from the request
================================  ==========================================

Every IPv4 header sent has version and IHL 0x45, type of service 0,
identification 0, flags DF (0x4000), TTL 64 and a computed header
checksum. A frame shorter than 60 bytes is padded with zeros to 60 bytes
before the FCS.

14.6 UDP Datagrams
------------------

A delivered datagram is presented on urx_data with urx_valid, one byte per
handshake (urx_valid and urx_ready high at a rising edge of eth_clk), with
urx_last on the last byte. urx_valid can fall between bytes of a datagram.
urx_meta is stable from the first byte to the last, and its fields are
given in the following table.

===========  ======================================
Field        Value
===========  ======================================
remote_mac   Ethernet source address
remote_ip    IPv4 source address
remote_port  UDP source port
local_port   50001
length       L - 8, the payload bytes, 1 to 1,472
===========  ======================================

A client sends a datagram by raising utx_valid with the first payload
byte and utx_meta, and holding utx_meta until its last byte, marked by
utx_last, has been taken. The datagram is taken whole into a 2,048-byte
transmit buffer (utx_ready high) before its frame starts, so a client may
pause between bytes. utx0_ready and utx1_ready come straight from
flip-flops, because the clients are placed far from the Ethernet unit. The
buffer holds one datagram. When it is free and
both utx0_valid and utx1_valid are high, port 0 is taken first. The
buffer is free again once the frame of the datagram has been sent. For
port 1 the unit then pulses utx1_sent, and it pulses utx1_discarded
instead when it discards the datagram, so the readout can keep each event
until its frame has left.

The payload length m is the number of bytes taken, from the first to the
one marked last, and utx_meta.length is not used. A datagram with m above
1,472 is taken and discarded without a count. The datagram frame carries
the fields given in the following table.

================================  ==========================================
Field                             Value
================================  ==========================================
Ethernet destination, source      utx_meta.remote_mac, board_mac
IPv4 total length                 m + 28
IPv4 protocol                     17
IPv4 source, destination          board_ip, utx_meta.remote_ip
UDP source, destination port      utx_meta.local_port, utx_meta.remote_port
UDP length, checksum              m + 8, 0
================================  ==========================================

Frames leave one at a time. After the gap that ends each frame the next
one is chosen, an ARP or echo reply ahead of a datagram in the transmit
buffer, so a frame is never interrupted. Each frame starts with seven 0x55 bytes
and 0xD5, ends with its FCS, and is followed by at least 12 idle byte
times (13 in the RTL).

14.7 PHY Management
-------------------

phy_reset_n is low while eth_rst is asserted and for PHY_RESET_CYCLES
after eth_rst falls, at least 10 ms. PHY_WAKE_CYCLES later the master
writes the three registers given in the following table to the PHY at the
address in MDIO_CONFIG (default 1), using IEEE 802.3 clause 22 frames
with a 32-bit preamble.

========  ========  ====================================================
Register  Value     Effect
========  ========  ====================================================
9         0x0200    Advertise 1000BASE-T full duplex only
4         0x0001    Advertise no 10 or 100 Mb/s ability and no pause
0         0x1340    Enable and restart auto-negotiation, full duplex
========  ========  ====================================================

The master then reads register 1 (basic status) and register 10
(1000BASE-T status) in turn, and a generic access from MDIO_ACCESS is
made between two such pairs. A frame lasts 64 MDC periods, so each status
register is read every 65.5 us. MDC runs at eth_clk / (2 MDC_HALF),
1.95 MHz. MDIO changes one eth_clk cycle after MDC falls, and read data
is taken through a two-stage synchronizer in the last eth_clk cycle
before MDC rises.

The link is up at 1000 Mb/s when the last basic status read has bits 2
(link) and 5 (auto-negotiation complete) set and is not 0xFFFF, and the
last 1000BASE-T status read has bit 11 (partner 1000BASE-T full duplex)
set. Until the first such pair of reads after a PHY reset, and whenever
the condition fails, the link counts as not up. A partner that links at
10 or 100 Mb/s, through parallel detection or otherwise, leaves the link
not up. While the link is not up:

- frames arriving on RGMII are ignored and not counted,
- an ARP or echo reply that is due is discarded,
- datagrams on both client ports are taken and discarded, so the clients
  never stall,
- the transmitter sends nothing.

Writing 1 to MDIO_CONFIG bit 8 runs the PHY reset and the configuration
again, with the PHY address then in the register.

14.8 Registers
--------------

The registers of the unit are given in the following table. The counters
are 32 bits and wrap. Any other word from 0x000320 to 0x00033F, and a
write to a read-only word, ends with err.

==========  ================  ======  ==============================================
Address     Name              Access  Content
==========  ================  ======  ==============================================
0x000320    RX_GOOD           R       Frames stored and taken by the parser
0x000321    RX_FCS            R       Frames with a bad FCS or RX_ER
0x000322    RX_LENGTH         R       Runt and overlong frames
0x000323    RX_DROPPED        R       Frames dropped for address, type or protocol
0x000324    ARP               R       ARP replies sent
0x000325    ICMP              R       Echo replies sent
0x000326    UDP               R       Datagrams delivered on urx
0x000327    UDP_DROPPED       R       Datagrams for another port or empty
0x000328    IPV4_DROPPED      R       IPv4 frames with a bad header or length
0x000329    TX_FRAMES         R       Frames sent
0x00032A    RX_OVERFLOW       R       Frames dropped for a full receive buffer
0x000330    PHY_STATUS        R       Link state, below
0x000331    MDIO_CONFIG       RW      4:0 PHY address (reset 1), 8 restart (reads 0)
0x000332    MDIO_ACCESS       RW      Generic management access, below
==========  ================  ======  ==============================================

The fields of PHY_STATUS are given in the following table.

=======  ==================================================================
Bits     Field
=======  ==================================================================
0        Link, bit 2 of the last basic status read
1        Auto-negotiation complete, bit 5 of the last basic status read
2        Partner 1000BASE-T full duplex, bit 11 of the last register 10 read
3        Link up at 1000 Mb/s (section 14.7)
4        Configuration writes done since the last PHY reset
5        phy_int_n low
9:8      Speed, 2 for 1000 Mb/s while bit 3 is set, else 0 (not known)
31:16    Last basic status read
=======  ==================================================================

A write to MDIO_ACCESS starts one management frame: bits 15:0 are the
data, 20:16 the register and bit 24 selects a write (1) or a read (0), at
the PHY address of MDIO_CONFIG. A read of MDIO_ACCESS returns the busy
flag in bit 31 and the data of the last read access in bits 15:0. A write
while busy ends with err and is not made. An access waits for the status
poll in progress, so it ends within four frames (131 us).

Every register answers in the cycle after the request, except the
counters, which answer within six cycles, or within 40 cycles of a
snapshot or clear toggle.

14.9 Counter Snapshot and Clear
-------------------------------

The counters read their snapshot copy. A change of snapshot_toggle
copies every running counter to its snapshot, one counter after another,
all within 32 eth_clk cycles of the change. A change of clear_toggle sets
every running counter and every snapshot copy to zero in the same way.
A counter read that arrives while a copy or clear is in progress waits
for its end. The counters are also cleared after eth_rst. One counter
can take three events every 22 cycles, which frames never exceed.

15 Monitoring
=============

15.1 Design
-----------

The monitor runs in the core domain. It counts the events of the planes,
the quarters and the output link, and it keeps a strip occupancy histogram
for every plane and a delta-theta histogram of the candidate words. All
its words are read through one register target in the core domain.

Every counter is 32 bits wide and wraps at 2^32. The counts live in one
block RAM. Each source has a short pending counter in the fabric (for the
link monitor and translator counters, the low bits of their own running
counters), and a sweep visits every one of 128 slots once per 512 core
cycles and adds what was pending since its last visit. A counter word is
never read live. It is read from a snapshot copy, which holds all counts
as they stood in one core cycle.

15.2 Plane Counters
-------------------

Plane p (1 to 8) has 16 words from 0x000100 + 16 (p - 1). The words are
given in the following table, where offsets 11 to 15 are unmapped.

======  ==============  ======================================================
Offset  Name            Count or content
======  ==============  ======================================================
0       GOOD_FRAMES     Frames classed good by the link monitor, which includes
                        the training frame of the BCR crossing
1       BAD_FRAMES      Frames classed bad by the link monitor
2       STALE_FRAMES    Data frames whose own crossing number differs from
                        the low 7 bits of the number of the crossing read,
                        in the BCR crossing as in any other
3       REALIGNS        Alignments completed by the receiver
4       PARITY_ERRORS   Hits dropped for odd parity (section 5.2)
5       OUT_OF_RANGE    Hits dropped for an invalid table entry (section 5.2)
6       HIT_OVERFLOWS   Accepted frames with the overflow flag (bit 52) set
7       ERROR_FLAGS     Accepted frames with the error flag (bit 51) set
8       MASKS           Changes of the plane from unmasked to masked
9       HITS            Hits of accepted frames with a slot index below the
                        hit count and even parity
10      LINK_STATUS     Bit 0 plane masked, bit 1 receiver aligned, read live
======  ==============  ======================================================

An accepted frame is a frame passed to translation, a good data frame of an
unmasked, enabled plane. Offsets 0 to 5 follow the counters of the link
monitor and the translator, so they count as those do. A plane is
masked after a core reset, and that state is not counted as a mask. HITS
counts the same hits as the strip occupancy histogram (section 15.5), also
while the histograms are disabled.

15.3 Quarter and Link Counters
------------------------------

Quarter q (0 to 3) has 16 words from 0x000200 + 16 q, and the link words
follow at 0x000240. They are given in the following table. Offsets 3 to 15
of a quarter and addresses 0x000245 to 0x00025F are unmapped.

==========  ==============  ==================================================
Address     Name            Count or content
==========  ==============  ==================================================
+0          ROAD_OVERFLOWS  Selected roads beyond the third of a crossing,
                            summed over crossings (section 6.5)
+1          FITS_PASSED     Fits of the quarter that passed the cut
+2          FITS_CUT        Fits of the quarter computed and cut
0x000240    CANDIDATES      Candidate words made for the output link with
                            their valid bit set, both slots, also while the
                            transmitter is stopped
0x000241    CLOCK_LOSSES    Losses of the crossing clock (section 10.3)
0x000242    HIST_OVERFLOW   Bit p - 1 plane p histogram, bit 8 delta-theta
                            histogram, set when a hit was not counted
0x000243    HIST_CONTROL    Histogram control, section 15.6
0x000244    MON_STATUS      Snapshot and clear state, section 15.4
==========  ==============  ==================================================

CLOCK_LOSSES counts the losses that the clock monitor detects, including
those during a core reset. Every loss is followed by a core reset, which
clears the other counters, so this count is kept through a core reset and
is cleared only by the clear command. It counts from zero after
configuration.

15.4 Snapshot and Clear
-----------------------

A snapshot (CONTROL bit 8) and a clear (CONTROL bit 9) reach the core
through toggle synchronizers. Each starts a pass of the sweep, and the
pending counts of all slots are copied in the core cycle where the pass
starts. This cycle is the instant of the command. A snapshot pass writes the
counts at that instant into the snapshot copy. A clear pass restarts every
count from zero at that instant and sets every word of the copy to zero.
A core reset runs a clear pass of its own.

The register MON_STATUS is given in the following table.

======  ==============  ===================================================
Bits    Name            Meaning
======  ==============  ===================================================
0       SNAPSHOT_BUSY   A snapshot pass runs
1       CLEAR_BUSY      A clear pass runs, including the pass after reset
15:8    SNAPSHOTS       Snapshot passes completed, wrapping at 256
23:16   CLEARS          Clear passes completed, wrapping at 256
======  ==============  ===================================================

The timing of a command in core cycles (8.33 ns) is given in the following
table.

=============================================  ============  =========
Step                                           Cycles        Time
=============================================  ============  =========
Toggle synchronizer to the pending command     3             25 ns
Command to the instant, no pass running        at most 5     42 ns
Instant to the end of the pass                 516           4.30 us
Command to the instant, behind a running pass  at most 521   4.34 us
=============================================  ============  =========

Counter words read the copy of the last completed snapshot pass. A read
during a snapshot pass returns the previous copy, and the new copy is shown
at once for every word when MON_STATUS bits 15:8 change. A read during a
clear pass returns zero. Only one pass runs at a time. A command that
arrives during a pass waits for its end, a clear before a snapshot, and a
second command of one kind that arrives while the first still waits is
merged with it. A clear also clears CLOCK_LOSSES and the histograms
(section 15.6).

An event reaches its pending counter one or two core cycles after it enters
the monitor. An event in those cycles around the instant therefore falls in
this snapshot or only in the next one, and no event is lost or counted
twice.

15.5 Strip Occupancy Histograms
-------------------------------

Plane p has a histogram of 1,024 bins at 0x030000 + 0x400 (p - 1) + k,
where k = 64 chip + address is the strip of a hit. Every hit counted by
HITS adds one to its bin, also two hits of one frame on one strip. The bins
of a plane are kept in two blocks, one for hit slots 0 and 1 and one for
slots 2 and 3, and a read returns their sum. Each half of a bin is an
18-bit count that stops at its full scale of 262,143. A hit that finds its
half at full scale is not counted and sets bit p - 1 of HIST_OVERFLOW. The bin word is given in the following table.

======  =========  ======================================================
Bits    Name       Meaning
======  =========  ======================================================
18:0    COUNT      Sum of the two halves, at most 524,286
31      SATURATED  At least one half stands at full scale
======  =========  ======================================================

Both halves take two hits of every crossing, so the histograms follow the
full input rate of four hits per plane per crossing. A strip hit in slots 0
and 1 of every crossing brings its first half to full scale after 131,072
crossings (3.3 ms).

15.6 Delta-Theta Histogram and Histogram Control
------------------------------------------------

The delta-theta histogram counts every candidate word made for the output
link with its valid bit set, in both slots, also while the transmitter is
stopped and the word does not reach the pins. Bin b (0 to 255) at 0x032000 + b counts the words
whose delta-theta field (bits 23:16, signed, LSB 2^-13 rad) equals
b - 128. The cut at DT_LIMIT of at most 3,932 keeps every
candidate in bins 5 to 251. A bin is an 18-bit count with the full scale,
the word format (bit 31 at full scale) and the overflow rule of one half
of a strip bin, and its flag is bit 8 of HIST_OVERFLOW.

The register HIST_CONTROL is given in the following table.

======  ========  ======  ======  ============================================
Bits    Name      Access  Reset   Meaning
======  ========  ======  ======  ============================================
0       ENABLE    RW      1       Histograms count. When clear, they hold.
1       CLEAR     W1      0       Clears all bins and HIST_OVERFLOW
2       CLEARING  R       1       A histogram clear runs
======  ========  ======  ======  ============================================

A histogram clear starts with a CLEAR write, a clear command or a core
reset. Counting stops at once, zeros are written from six cycles later at
one bin of every block per three cycles, and the clear ends after 3,078
cycles (25.7 us). Hits that reach the histograms during the clear are not
counted, and a bin read during the clear returns zero. The counters and
HITS are not affected by ENABLE or CLEAR. A bin read returns the live
count (section 15.7).

15.7 Register Access
--------------------

The monitor answers a read of a counter or histogram word within 12 core
cycles. A read or write of an unmapped address in its ranges ends with
err. A write to a mapped word other than HIST_CONTROL is acknowledged and
has no effect.

A bin is read in the tick of its blocks that neither reads nor writes a
hit, so the read returns the count of all crossings whose hits were
written before that tick. The two halves of a strip bin are updated in the
same ticks, so their sum always belongs to one crossing boundary.
