# Run Record: Frames at the Fall of the Aligned Flag

## 1 Cause

The top-level case mon_counters masks plane 6 with a static link of 40
crossings from row 6060, and the plane realigns on the BCR training frame
of row 6160. For a realigned plane the check expects GOOD_FRAMES +
BAD_FRAMES to equal the crossings of plane 1, less the crossings in which
the core saw the receiver unaligned and four crossings after the
alignment. At 6658328 plane 6 read 2,102 good and 6 bad frames, one more
than the 2,107 expected with 96 unaligned crossings.

The frame counted in excess is the stale frame of row 6065 (crossing
number 33), the sixth bad frame of the static link. The fourth bad frame
(row 6063) masked the plane and made the realign request. Since 5a07d0d
the request is taken from the registered verdict, a core tick after the
frame tick, so the core-domain aligned flag fell one tick later than
before, at 241,850,000 ps. That edge starts the frame tick of row 6065.
The count of linked frames clears a cycle after the flag falls, so linked
was still set in that tick, and the frame was judged bad and counted in
BAD_FRAMES and STALE_FRAMES. The testbench log of plane 6 reads
as follows.

    bad_count 241816667 6 4
    state masked 241816667 32
    bad_count 241841667 6 5
    state aligned 241850000 223
    bad_count 241866667 6 6

The same run with the link monitor of 5a07d0d^ dropped the flag at
241,841,667 ps, one tick before that frame tick, and counted five bad
frames. The fault itself is older than 5a07d0d, which only moved the fall
onto a frame tick. Any fall of the flag at the start of a frame tick,
from a receive reset as well, had a frame judged that was read while
the receiver was unaligned.

## 2 Fix

The aligned flag now gates linked (d2e7ca1), so a frame tick with the flag
low is not judged and moves neither the mask state, the realign request
nor the counters. The verdict stays registered. The state is still M_RUN
in that tick, so the frame could still pass to translation and would be an
accepted frame outside GOOD_FRAMES. frame_ok therefore takes the flag as
well (4a9ef93).

## 3 Results

The counts of mon_counters are given in the following table. The row of
5a07d0d^ swaps only the link monitor into the tree of 6658328.

| Link monitor | Flag falls (ps) | Plane 6 good | Plane 6 bad | Sum   | Expected | Plane 1 sum |
|--------------|----------------:|-------------:|------------:|------:|---------:|------------:|
| 5a07d0d^     |     241,841,667 |        2,101 |           5 | 2,106 |    2,106 |       2,206 |
| 6658328      |     241,850,000 |        2,102 |           6 | 2,108 |    2,107 |       2,207 |
| 4a9ef93      |     241,850,000 |        2,102 |           5 | 2,107 |    2,107 |       2,207 |

The receiver testbench now checks that the counts stand still after a
frame tick with the flag low, and that no frame is accepted in such a
tick. It also runs the full scenario with the receive reset asserted
1.5 ns to 24 ns after an sclk edge in steps of 1.5 ns, because a reset on
the edge clears the buffer flags at once and never shows the second case.
The runs that fail are given in the following table.

| RTL     | Runs that fail                                                         |
|---------|------------------------------------------------------------------------|
| 6658328 | plane_reject_early, plane_reject_late: 3 frames counted in each        |
| d2e7ca1 | plane_full_reset15000, plane_full_reset16500: one frame accepted each  |
| 4a9ef93 | none (rx: 85 passed, 0 failed)                                         |

The run of 6658328 was made before the reset sweep and the acceptance
check were added. Every run fails with `tb/unit/rx/run.sh --break`.

The plane receiver was timed out of context with sclk at 187 MHz and clk
at 160 MHz, two nextpnr processes side by side.

    JOBS=2 BUILD=build/rx tb/unit/rx/ooc.sh 1 2 3 4

The routed Fmax in MHz is given in the following table, with the row of
5a07d0d taken from the Area of the Plane Receiver record.

| Commit  | Clock | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Packed LUT4 |
|---------|-------|-------:|-------:|-------:|-------:|------------:|
| 5a07d0d | sclk  | 203.58 | 208.16 | 214.68 | 199.48 |       1,251 |
| 5a07d0d | clk   | 180.86 | 181.65 | 180.12 | 180.12 |             |
| d2e7ca1 | sclk  | 212.49 | 217.30 | 213.31 | 229.04 |       1,249 |
| d2e7ca1 | clk   | 180.12 | 180.86 | 181.16 | 180.12 |             |
| 4a9ef93 | sclk  | 207.08 | 222.02 | 210.44 | 224.06 |       1,242 |
| 4a9ef93 | clk   | 179.37 | 179.95 | 180.77 | 180.38 |             |

The clk limit is still the block RAM read into the buffer comparison. The
worst paths of seed 1 at 4a9ef93 are as follows.

    sclk  4.83 ns  step -> target[0] LSR (3.25 routing)
    clk   5.57 ns  buffer.entry DOB5 -> buffer.same (4.26 block RAM clock to out)

`make lint` gives no warning, and `UNITS="rx monitor" make unit-test`
passes both units. `tb/top/run_all.sh` with two jobs ran mon_counters,
core_reset and every case whose name starts with r. 15 passed, among them
mon_counters and the timing comparison, and readout_burst and readout_full
failed only on their listed misses.

## 4 Not Checked

frame_ok is an output port of the out-of-context build, so the path
through the new gate into the translator is timed in no run. The whole
design was neither synthesized nor placed with this change, and the full
top-level set and `make test` were not run.

The mon_counters check takes the unaligned crossings as the time from the
fall of the flag to its rise, rounded to whole crossings. The frame ticks
with the flag low match that figure only for some phases of the rise. In
this run the flag was low for 287 core cycles from the start of a frame
tick, which holds 96 frame ticks, and 95.67 crossings round to 96.
A rise one cycle earlier would leave 96 frame ticks but round to 95, and
the check would then expect one frame more than the monitor counts.
