# Out-of-Context Timing of the Plane Receiver and Hit Translator

## 1 Setup

One plane receiver (`mmtp_plane_rx` with its crossing buffer and link monitor) and one hit translator were synthesized with Yosys 0.69 (`read_slang`, `synth_ecp5`) and placed and routed alone with nextpnr-ecp5 0.11.1 for the LFE5U-85F, speed grade 8, CABGA554, using `--out-of-context --placer static`. Each unit is timed a third faster than its clock, so the receive side (sclk) is constrained to 187 MHz and the core side (clk) to 160 MHz. Seeds 1 to 4 were run side by side with `tb/unit/rx/ooc.sh`, which also writes the summary table to `build/rx/ooc/summary.txt`.

nextpnr cannot place DELAYF and IDDRX2F without their pins, so the receiver is built with `IO_CELLS = 0`. In that build a fabric shift register stands in for each lane's delay and deserializer. The IOLOGIC cells and the path from the pins to the first fabric register are therefore not part of these figures. The translator table is initialized from the plane 1 image written by the model's table generator.

## 2 Results

The routed maximum frequency of every clock on every seed is given in the following table.

| Unit       | Clock | Target (MHz) | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|------------|-------|-------------:|-------:|-------:|-------:|-------:|
| Receiver   | sclk  | 187.0        | 189.25 | 188.39 | 200.68 | 199.68 |
| Receiver   | clk   | 160.0        | 187.55 | 186.39 | 201.17 | 189.57 |
| Translator | clk   | 160.0        | 190.88 | 193.76 | 190.62 | 193.69 |

Every clock passes on all four seeds. The utilization after packing (seed 1) is given in the following table.

| Unit       | LUT4 total | Logic | Carry | Distributed RAM | DFF | DP16KD |
|------------|-----------:|------:|------:|----------------:|----:|-------:|
| Receiver   | 1,454      | 940   | 316   | 198             | 880 | 0      |
| Translator | 197        | 133   | 64    | 0               | 330 | 2      |

The worst routed paths on seed 1 are as follows.

```
sclk  hunt.Q -> lane_path[2].slot DPRAM WD          5.28 ns (1.31 logic, 3.98 routing)
clk   buffer.sample_b.Q -> buffer.malformed.M       5.33 ns (1.61 logic, 3.72 routing)
clk   table_mem DOB14 -> look[1].M (translator)     5.24 ns (4.26 EBR clock to out)
```

The receiver's sclk path starts at the registered hunt flag, which fans out to all four lanes, and ends at the deskew FIFO write data. Its clk path is the 66-bit comparison of the two buffer reads. The translator path is the clock-to-out of the table block, read without the output register.

## 3 Changes

The first run missed both receiver clocks. The sweep bookkeeping compared the run length, updated the widest window and computed the centre tap in one sclk tick. On the core side the BCR test on the 12-bit crossing number fed the mask state machine, and the limit comparisons followed in the same tick. The point bookkeeping was split into registered steps (judge, centre, next). The buffer now delivers a registered BCR flag, and the monitor compares its runs against MASK_BAD and UNMASK_GOOD one tick ahead, because the runs only move at phase 0.

The second run was limited by the lane-skew test, which was built from pairwise 6-bit additions. A lane found in the current tick ends its training word 0 to 3 bits back, and every other lane at least 4. The test therefore reduces to four registered flags per lane (mark at most MAX_SKEW + v) that are selected by the found lanes' positions. The training-word comparison was also moved one tick ahead, onto the next history value.

The third run was limited by the hunt flag. It was decoded from the state registers and then fanned out to every lane's gearbox and FIFO. It is now a register, and the settle time absorbs the extra tick. The last fix replaced `run_len + 1 > best_len` with `run_len >= best_len`, which removed a carry chain that seed 3 missed by 0.5 MHz.

The effect of each change on the receiver is given in the following table (seed 1 unless stated).

| Run | Change                                            | sclk (MHz) | clk (MHz) |
|-----|---------------------------------------------------|-----------:|----------:|
| 1   | First version                                     | 100.94     | 155.79    |
| 2   | Staged sweep, registered BCR flag and limits      | 156.52     | 180.60    |
| 3   | Skew test from registered per-lane flags          | 163.80     | 179.69    |
| 4   | Registered hunt flag (seed 3: 186.50, fail)       | 191.09     | 196.31    |
| 5   | Run length compare without an adder               | 189.25     | 187.55    |

## 4 Not Covered

nextpnr-ecp5 printed no hold analysis for these runs, so hold is unchecked. The cross-domain paths are reported but not constrained. The worst ones are the realign toggle (clk to sclk, 0.97 ns) and the tap status (sclk to clk, 1.16 ns). Both are synchronized or captured only while static. The write-to-read path through the distributed RAM of the crossing buffer does not appear in the cross-domain report. Its safety rests on the stamp age and on the two compared reads, not on routed delay.

The receiver uses 1,454 LUT4s against 900 in the resource plan. About 130 of them are the carry chains of its four 32-bit counters, which could move to the monitoring block as event pulses. The crossing buffer sits in distributed RAM rather than a block.

## 5 Receive Path Rework

### 5.1 Changes

The receiver was reworked for faults that the top-level testbench found in the receive path, and then timed again with `tb/unit/rx/ooc.sh` on seeds 1 to 4, with the same tools, constraints and `IO_CELLS = 0` build as above. The rework changed the logic in the following ways.

The delay scan is now one sweep of all four lanes together, with a verdict per lane, in place of one common sweep and four lane sweeps. A training frame is recognized from a group of three or four lanes whose words end within 6 bits of each other. The crossing buffer writes each frame at the crossing number that the receiver expects rather than at the number that the frame carries. Training frames of continuous training leave a stamp in one of two marks instead of rewriting entry 0. The link monitor no longer takes the core reset on its realign toggle or its alignment synchronizer.

The first placement missed sclk by a wide margin (137.93 MHz on seed 1). Its worst path ran from the frame's crossing number through the sequence comparison into the write address and the ageing counters of the buffer. The comparison was taken out of the write address, so a frame is always written at the expected number and a resynchronized sequence applies from the next frame. The comparison itself now runs in the tick after the frame, which comes at least three ticks before the next one. The entry valid flags moved from the distributed RAM into flip-flops, so ageing no longer shares the RAM write port.

The next limits were the group logic, the scan bookkeeping and the delay steps. The lane finds are registered before the group logic, and the closing tick of a group and its position limit are set a tick ahead. The point bookkeeping was split into registered steps (judge, runs, best, pick, centre), and the end of the sweep, the best-run flag, the next sweep tap and the lane centres became registers. The tap comparison is registered, so a delay step takes three ticks instead of two, and each lane has its own copy of the hunt flag. The last fix wrote the training marks a tick after their frame, which took the mark selection off the path from the aligned flag. The main steps are given in the following table (MHz), where the lowest sclk is that of the seeds run.

| Run | Change                                                 | Seeds  | sclk seed 1 | Lowest sclk | clk seed 1 |
|-----|--------------------------------------------------------|--------|------------:|------------:|-----------:|
| 1   | First version of the rework                            | 1 to 4 | 137.93      | 137.93      | 190.26     |
| 2   | Sequence compare out of the write address              | 1, 2   | 168.32      | 168.32      | 201.94     |
| 3   | Entry valid flags in flip-flops                        | 1, 2   | 186.19      | 171.14      | 175.81     |
| 4   | Scan bookkeeping in registered steps                   | 1 to 4 | 174.37      | 174.37      | 184.54     |
| 5   | Registered finds, group closing set a tick ahead       | 1 to 4 | 182.62      | 166.33      | 194.44     |
| 6   | Sequence moved a tick after the frame, registered wait | 1 to 4 | 197.39      | 193.72      | 186.08     |
| 7   | Registered tap compare, end of sweep and best flags    | 1 to 4 | 193.01      | 193.01      | 194.02     |
| 8   | Training marks written a tick after their frame        | 1 to 4 | 204.71      | 204.71      | 184.43     |

Between runs 6 and 7 the deskew pointers were fixed (each lane now carries the FIFO slot of its training word with the group), which cost 8 to 18 MHz on the four seeds until run 7. The spread between seeds of one netlist reaches 17 MHz (run 7), so single figures move with placement.

### 5.2 Results

The receiver figures of this section are superseded by Run Record: Area of the Plane Receiver, sections 2 and 3, where the script also synthesizes with the options of the flow.

The routed maximum frequency of every clock on every seed is given in the following table. The translator source was not changed in the rework.

| Unit       | Clock | Target (MHz) | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|------------|-------|-------------:|-------:|-------:|-------:|-------:|
| Receiver   | sclk  | 187.0        | 204.71 | 207.51 | 207.25 | 206.65 |
| Receiver   | clk   | 160.0        | 184.43 | 188.36 | 194.63 | 178.41 |
| Translator | clk   | 160.0        | 186.43 | 192.01 | 192.90 | 191.94 |

Every clock passes on all four seeds. The receiver before and after the rework (seed 1) is compared in the following table.

| Receiver, seed 1 | Before | After  |
|------------------|-------:|-------:|
| sclk (MHz)       | 189.25 | 204.71 |
| clk (MHz)        | 187.55 | 184.43 |
| LUT4 total       | 1,454  | 1,658  |
| Logic LUT4       | 940    | 1,080  |
| Carry LUT4       | 316    | 380    |
| Distributed RAM  | 198    | 198    |
| DFF              | 880    | 1,199  |

The worst routed paths on seed 1 are as follows.

```
sclk  step.Q -> target[3] LSR (sweep end, new targets)   4.89 ns (1.58 logic, 3.30 routing)
clk   buffer.sample_b.Q -> buffer.malformed.M            5.42 ns (1.31 logic, 4.11 routing)
```

The clk path is the comparison of the two buffer reads, as before the rework. Both paths are mostly routing.

### 5.3 Not Covered

Hold is still unchecked, and the cross-domain paths are still unconstrained. The rework adds one such crossing. The two training marks are sampled by the core clock like the buffer entries, and their safety rests on the same compared reads and on their being written in turn at least three sclk ticks apart. The receiver now uses 1,658 LUT4s against 900 in the resource plan (superseded by Run Record: Area of the Plane Receiver, section 2). The IOLOGIC cells remain outside these runs, and the whole design was not placed and routed with the reworked receiver.

## 6 Registered Frame Status in the Translator

The routed image missed the core clock on a path from the read side of the crossing buffer (`phase_pipe`, `same`, `settled`, `count_ok`) through `frame_ok` of the link monitor and `in_use` of the translator into the 32-bit `parity_errors` counter. Nets of 1 to 3 ns ran between (4,73) and (62,79), because the planes are placed at the die edges and the translators further in.

The translator now registers `frame_ok`, the slot count and the four parity flags at phase 0 and decodes `in_use` and `present` in the next tick. The slot flags of parity errors are registered once more before the counter, so the carry chain starts at a local register. `present` is first read at phase 2, so the hits, their valid bits and the out-of-range count are unchanged and the datapath keeps its 20 crossings. The frame is still read in phase 0 alone. The parity count steps two ticks later than before. The monitor takes every count one or two ticks after the event and a snapshot instant may fall on either side of an event (Specification, section 15.4), so the shift stays within those rules. A realignment of the phase that skips the tick after phase 0 would show the crossing in flight with the slot flags of the previous frame, but such a jump already corrupts the lookups of that crossing.

The rx unit tests (85 cases, both translator cases with 139,981 checks) passed. The translator was synthesized with `-nowidelut -abc9` and placed and routed at 160 MHz with the clock script of `tb/unit/rx/ooc.sh`, on seeds 1 and 2 before (commit 255a879) and after the change. The results are given in the following table.

| Translator, clk     | Seed 1 (MHz) | Seed 2 (MHz) | LUT4 | FF  |
|---------------------|-------------:|-------------:|-----:|----:|
| Before (255a879)    | 189.50       | 188.61       | 148  | 386 |
| After               | 189.25       | 186.53       | 149  | 399 |

The worst path after the change is the clock-to-out of the table block into `look[3]` (5.28 ns, 4.26 ns of it in the block), as before. Out of context `frame_ok` is a port, so the path that failed in the image is not timed here at all, and only a routed image can show the gain. The image was not placed and routed after the change, and the plane receiver was not rerun.

## 7 Crossing Buffer of Eight Entries

### 7.1 Cause and Fix

With four entries at the two low number bits and the BCR frame at entry
0, an orbit of 1 modulo 4 crossings put its last crossing and the next
BCR frame in the same entry one crossing apart, and 2 modulo 4 put the
last but one there two crossings apart, so the BCR frame overwrote a
frame before its read. A training frame outside the BCR crossing also
took entry 0 and sent the next two data frames to entries 1 and 2. The
buffer now has eight entries in the same two DP16KD. Crossings 0 to 3
of the orbit have their own, and a training frame after a data frame is
written at the entry of crossing 0 and a tick later at the entry of the
expected number, as are the data frames after it up to crossing 3 until
a frame number tells the two apart (Specification, section 9.2). The
receive side holds a copy of the frame for the second write.

### 7.2 Results

The receiver of commit 8729a42 (before) and of the eight-entry buffer
(after) were placed and routed by `tb/unit/rx/ooc.sh` on seeds 1 and 2,
three processes at a time, sclk at 187 MHz and clk at 160 MHz. The
figures are given in the following table.

| Receiver, seed   | Before | After  |
|------------------|-------:|-------:|
| sclk, 1 (MHz)    | 226.60 | 213.17 |
| sclk, 2 (MHz)    | 201.41 | 200.88 |
| clk, 1 (MHz)     | 180.67 | 181.75 |
| clk, 2 (MHz)     | 180.41 | 183.25 |
| LUT4 total, 1    | 1,255  | 1,406  |
| Logic LUT4, 1    | 867    | 1,010  |
| Carry LUT4, 1    | 292    | 300    |
| DFF, 1           | 1,160  | 1,247  |
| DP16KD, 1        | 2      | 2      |

Every clock passes on both seeds. The worst routed paths after the
change on seed 1 are as follows.

```
clk   buffer.entry DOB13 -> buffer.same DI             5.50 ns (4.26 block clock to out)
sclk  group_members.Q -> timer DI (training group)     4.69 ns (1.29 logic, 3.40 routing)
```

The clk path is the block read into the comparison of the two reads, as
before, and the sclk path lies in the alignment logic, outside the
buffer.

### 7.3 Not Covered

The eight planes add about 1,200 LUT4 and 700 flip-flops to an image
that is already above its ceiling, and the image was not synthesized or
routed with the change. The crossing counter of the core, which now
wraps after the measured orbit length, was not timed in the core. A copy
of its logic alone, with the delay line, went from 25 to 69 LUT4 and
from 295.33 to 304.79 MHz at 160 MHz out of context on seed 1, which
shows only that the added compare and multiplexer are short.

## 8 Orbit Count in the Buffer Write Side

### 8.1 Cause and Fix

The write side now counts the crossings since the BCR frame and learns the
orbit length, so that a frame other than the training frame in the BCR
crossing and a training frame in crossing 1 cost only their own crossing
(Specification, section 9.2). The first version chained the slip
subtraction of an adopted sequence, its sign-extended addition and the
increment in the tick after the frame, and the measured length took a
subtraction in front of a 12-bit compare. Its sclk path ran from the
position register through three carry chains (146.76 MHz on seed 1). The
slip is now taken at the frame tick, the BCR position of a guess is kept
when the guess starts, and the two length compares are registered a tick
after the position, before the next frame (commit b8a26c0).

### 8.2 Results

`tb/unit/rx/ooc.sh 1 2` was run on the receiver of commit b1a1be5 (before)
and of commit b8a26c0 (after), two processes at a time, sclk at 187 MHz
and clk at 160 MHz. The figures are given in the following table.

| Receiver, seed   | Before | First version | After  |
|------------------|-------:|--------------:|-------:|
| sclk, 1 (MHz)    | 205.47 | 146.76        | 198.81 |
| sclk, 2 (MHz)    | 198.61 | 154.66        | 199.40 |
| clk, 1 (MHz)     | 180.64 | 181.49        | 176.58 |
| clk, 2 (MHz)     | 182.68 | 180.64        | 182.95 |
| LUT4 total, 1    | 1,503  |               | 1,560  |
| Logic LUT4, 1    | 1,107  |               | 1,140  |
| Carry LUT4, 1    | 300    |               | 324    |
| DFF, 1           | 1,288  |               | 1,331  |

Every clock passes on both seeds after the change. The eight planes add
about 460 LUT4 and 340 flip-flops to the image. The translator was not
changed (189.21 and 190.95 MHz on both commits).

## 9 Guessed BCR Entries and Compares a Tick Ahead

### 9.1 Cause and Fix

The write side no longer keeps the orbit length. A frame that may start an
orbit opens a guess whose frames get a second store in the entries of
crossings 0 to 3 (Specification, section 9.2). The first version took
every decision from `frame_rx` in the frame tick: the 7-bit compares with
the position, the guess and the follow number, then a priority chain of
about seven LUT levels into the registered action and `seen_clear`
(6.42 ns on seed 3). The compares are now taken a tick ahead from the
hit count and number of the receiver's lane 0 head (`rx_head`), which
holds the next frame in the tick that pops it. Two further paths showed
after that. The position update compared the next position with 6 through
a carry chain for `near`, now replaced by a compare of the current
position, and the entry data was selected by the first-store enable,
which depended on the mark condition, now registered a tick ahead with
the data selected by the second-store register (commits 1ba1b2a and
56512ac).

### 9.2 Results

`tb/unit/rx/ooc.sh 1 2 3 4` was run four times, sclk at 187 MHz and clk
at 160 MHz. The figures are given in the following table, the last
column being the RTL of commit 56512ac.

| Receiver, seed   | b8a26c0 | 1ba1b2a | Compares ahead | Near compare | 56512ac |
|------------------|--------:|--------:|---------------:|-------------:|--------:|
| sclk, 1 (MHz)    | 198.81  | 168.35  | 168.69         | 176.09       | 198.77  |
| sclk, 2 (MHz)    | 199.40  | 162.05  | 175.69         | 179.89       | 187.86  |
| sclk, 3 (MHz)    |         | 155.86  | 183.86         | 177.18       | 192.68  |
| sclk, 4 (MHz)    |         | 160.75  | 173.76         | 177.97       | 203.67  |
| clk, 1 (MHz)     | 176.58  | 176.62  | 181.52         | 179.21       | 180.12  |
| LUT4 total, 1    | 1,560   | 1,513   |                |              | 1,522   |
| DFF, 1           | 1,331   | 1,298   |                |              | 1,308   |

Every clock passes on every seed at 56512ac, and the receiver is about 40
LUT4 and 20 flip-flops smaller than at b8a26c0. The worst sclk paths are
now the lane logic (`lane_path[0].match` to `pos`, 5.33 ns on seed 2) and
the frame valid flag into the alignment step (5.04 ns on seed 1), with the
buffer's decision into `seen_clear` at 5.19 ns on seed 3. Seeds 3 and 4
were not run at b8a26c0. The translator did not change (189.21 to 190.95
MHz).
