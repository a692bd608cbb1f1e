# Run Record: Area of the Plane Receiver

## 1 Design Change

One plane receiver (`mmtp_plane_rx` with its crossing buffer and link
monitor) packed into 1,606 LUT4 out of context at 483eb11, and cells of
the eight planes came to 12,646 of the 79,873 TRELLIS_COMB of the whole
image, against 900 per plane in the resource plan. A synthesis that keeps
the hierarchy put 868 LUT4 in the lane and alignment logic, 331 in the
crossing buffer and 222 in the link monitor, plus 33 distributed RAM
blocks (198 LUT4 when packed). Four parts of this were larger than their
function needs. The 66-bit comparison of the two buffer reads was folded
into each of the four classification outputs, which took 109 LUT4
together. The four buffer entries of 65 bits took 17 distributed RAM
blocks. Six 4-bit idle counters cleared the filled flags and marks, and
every tap had its own increment and decrement chains beside a magnitude
compare with its target. The gearbox decoded its word position from the
match flags in every bit of the word select.

The buffer entries now sit in two DP16KD. The block RAM takes its address
at the end of phase 0 and of phase 1, the edges at which the distributed
RAM was sampled before, so both reads keep their times and the acceptance
window is unchanged. Each read comes out a tick later. The first is
registered at the end of phase 1, the second is compared with it two bits
at a time into 32 registers at the end of phase 2, and the classification
is decoded from those registers in the following tick, when the monitor
takes it. The filled flags stay in flip-flops and are sampled at the same
two edges. A reset clears the registered filled and marked flags, which
reads as absent, as the registered outputs did before. The link monitor
registers the verdict of each frame and moves its mask state, realign
request and counters a tick after the frame tick, because the path from
the comparison registers through the classification into the mask state
missed clk. The next frame tick comes two ticks later, so frame_ok sees the
same state as before, and only the masked flag, the counters and the
realign toggle change one core tick later.

The other changes keep the logic and its timing exactly. The stamps are 5
bits wide instead of 8, because a filled entry or mark is never more than
about 20 core ticks old at its read. The idle counters became the value
of one free-running 4-bit tick count at each write, compared with the
count. The age test checks the high bits and the low nibble of the
difference apart. Each tap is one adder of plus or minus one, and the step
direction comes from the sequence state, because targets only rise during
the sweep and afterwards only fall to the lane centres or go to 0 through
LOADN. The sweep target is the next point times the stride, so its own
counter was dropped. The gearbox word position is a register set from the
next match flags and the next fill, and the word select is a two-step
shifter whose first step is shared by neighbouring bits.

With 5-bit stamps the entry is 62 bits wide, and from e7a4038 to be24f22
the last comparison slice read one bit beyond the 63-bit padded vector.
Verilator reads such a bit as 0 on both sides, so every simulation passed,
but synthesis took it as undefined, found every read unequal and removed
the classification, frame_ok and the tag counter. The whole image then
lost its fitters, which the cell count check of `flow/pack.sh` reported
(MULT18X18D: 0). Since e6c62a2 both reads are zero-extended to an even
width first, and `tb/unit/rx/ooc.sh` fails when an output of the
synthesized receiver is a constant.

Ports, LATENCY, the schedule and the normative rules of alignment, mask
and realign are unchanged. The four 32-bit counters of the link monitor
keep their width. The monitoring block reads only their low 8 bits, so the
whole image keeps 8 bits of each (9 TRELLIS_COMB per counter at 483eb11)
and the other 24 bits, about 115 LUT4 per plane, appear only in the
out-of-context figures.

## 2 Synthesis

The unit figures come from `synth_ecp5 -nowidelut -abc9`, the options of
the flow, with `IO_CELLS = 0` as in the out-of-context build. LUT4 counts
the logic cells and both halves of every CCU2C, and a distributed RAM
block (TRELLIS_DPR16X4) packs into 6 more. The per-unit rows come from a
synthesis that keeps the hierarchy, and the rows of one plane from
`tb/unit/rx/ooc.sh`, whose packed totals match its synthesis. The whole
design was synthesized by `make synth` and packed by `flow/pack.sh`, and
its packed column is TRELLIS_COMB, with TRELLIS_RAMW in the distributed
RAM column. The counts before (483eb11) and after (5a07d0d) are given in
the following table.

| Unit                    | Commit  | LUT4 incl. carry | LUT4 logic | CCU2C |     FF | Dist. RAM | DP16KD | Packed LUT4 |
|-------------------------|---------|-----------------:|-----------:|------:|-------:|----------:|-------:|------------:|
| Lanes and alignment     | 483eb11 |              868 |        710 |    79 |    608 |        16 |      0 |          -- |
| Lanes and alignment     | 5a07d0d |              727 |        631 |    48 |    596 |        16 |      0 |          -- |
| Crossing buffer         | 483eb11 |              331 |        265 |    33 |    393 |        17 |      0 |          -- |
| Crossing buffer         | 5a07d0d |              208 |        168 |    20 |    313 |         0 |      2 |          -- |
| Link monitor            | 483eb11 |              222 |         66 |    78 |    198 |         0 |      0 |          -- |
| Link monitor            | 5a07d0d |              218 |         62 |    78 |    204 |         0 |      0 |          -- |
| One plane               | 483eb11 |            1,408 |      1,028 |   190 |  1,199 |        33 |      0 |       1,606 |
| One plane               | 5a07d0d |            1,155 |        863 |   146 |  1,113 |        16 |      2 |       1,251 |
| Whole design            | 483eb11 |               -- |         -- |    -- | 65,021 |       292 |    106 |      79,873 |
| Whole design            | e6c62a2 |               -- |         -- |    -- | 64,285 |       156 |    122 |      76,893 |
| Whole design            | 5a07d0d |               -- |         -- |    -- | 64,326 |       156 |    122 |      76,906 |

Cells named after the eight plane receivers come to 12,646 TRELLIS_COMB
at 483eb11, 10,036 at e6c62a2 and 10,015 at 5a07d0d. The whole image
packs 2,967 TRELLIS_COMB smaller, 91% of the device, so the limit of
71,000 (85%) is not reached by the receiver alone.

Each commit was synthesized the same way for one plane. The packed LUT4
of each step is given in the following table, where the commits from
e7a4038 to be24f22 carry the buffer comparison of e6c62a2, because as
committed they synthesize without the classification.

| Commit  | Change                                                        | Packed LUT4 |
|---------|---------------------------------------------------------------|------------:|
| 483eb11 | Before                                                        |       1,606 |
| d647309 | Registered read comparison, idle stamps, one tap adder        |       1,450 |
| 0263eaa | Buffer entries in block RAM, word position as one net         |       1,338 |
| e7a4038 | Five-bit stamps, sweep target from the point count            |       1,293 |
| fde282d | Two-step word select                                          |       1,279 |
| 88397bc | Word position registered a tick ahead                         |       1,270 |
| be24f22 | Step direction from the sequence state                        |       1,243 |
| e6c62a2 | Read comparison within the padded width                       |       1,243 |
| 5a07d0d | Registered frame verdict in the link monitor                  |       1,251 |

The target of about 900 LUT4 per plane is not met. What is left is mostly
per-lane work: the word select, the deskew FIFO and its pointers (about
290 LUT4 for four lanes, 96 of them RAM), the tap counters, targets and
compares (about 120), the sweep bookkeeping of runs, centres and the
timers (about 260), the training group logic (about 100), and the upper
counter bits that the whole design does not keep. Sharing the delay or
sweep logic between lanes was estimated and did not pay, because the
multiplexers in front of one shared unit cost as much as the four copies.
A deskew FIFO in block RAM would need a bypass for a word written in the
tick before it is read, or one more sclk tick, which would move the
acceptance window.

## 3 Timing Out of Context

The plane receiver was placed and routed by `tb/unit/rx/ooc.sh` on four
seeds, two processes side by side, with sclk at 187 MHz and clk at
160 MHz. The script now synthesizes with the options of the flow, so the
figures before were taken again with it and differ from those of the
Out-of-Context Timing of the Plane Receiver and Hit Translator. The routed
Fmax in MHz is given in the following table.

| Commit  | Clock | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---------|-------|-------:|-------:|-------:|-------:|
| 483eb11 | sclk  | 184.64 | 179.15 | 191.61 | 190.22 |
| 483eb11 | clk   | 190.95 | 198.37 | 183.72 | 190.62 |
| e6c62a2 | sclk  | 188.47 | 183.55 | 179.63 | 197.86 |
| e6c62a2 | clk   | 169.64 | 154.44 | 174.83 | 172.32 |
| 5a07d0d | sclk  | 203.58 | 208.16 | 214.68 | 199.48 |
| 5a07d0d | clk   | 180.86 | 181.65 | 180.12 | 180.12 |

Before the change sclk missed on seeds 1 and 2. Its worst path ran from a
match flag through the word position and the word select into the FIFO
write data, which the registered position removed. At e6c62a2 clk missed
on seed 2 through the classification into the mask state, which the
registered verdict removed. The worst paths of seed 1 are as follows.

    483eb11 sclk  5.42 ns  lane_path[3].match -> lane_path[3].slot DPRAM WD (4.12 routing)
    483eb11 clk   5.24 ns  buffer.sample_b -> buffer.tag_mismatch (3.76 routing)
    e6c62a2 clk   6.47 ns  buffer.same -> monitor.good_run CE (seed 2, 4.82 routing)
    5a07d0d sclk  4.91 ns  step -> pick_last[2] (3.62 routing)
    5a07d0d clk   5.53 ns  buffer.entry DOB11 -> buffer.same (4.44 block RAM clock to out)

The clk limit is now the clock-to-out of the block RAM and one LUT4 of the
comparison, which leaves 0.7 ns at 160 MHz on every seed.

## 4 Checks

The following checks were run on every commit of the RTL and pass.

| Check                                                             | Result                             |
|-------------------------------------------------------------------|------------------------------------|
| `make lint`                                                       | no warning                         |
| `tb/unit/rx/run.sh`                                               | 69 passed, 0 failed                |
| `tb/top/run_all.sh` r6_drop, r6_left_reset, r6_single_bad, r2_right_reset, core_reset, tracks, r5_orbit_924, odd_orbit | 9 passed, 0 failed, timing equal |

On 5a07d0d `tb/unit/rx/ooc.sh` passes every clock on seeds 1 to 4, the
whole top-level set (`tb/top/run_all.sh --jobs 3`, 18 cases and the
timing comparison) reports 19 passed and 0 failed, and `make synth` with
`flow/pack.sh` packs with every port placed. The whole design was also
packed at e6c62a2.

The constant-output check of `tb/unit/rx/ooc.sh` failed on be24f22 (33
outputs). The unit testbench was run once against a copy of be24f22 whose
step direction was held at up. The scenarios with the last lane at the
late window edge and with a lane skew of 6 UI failed (6 and 18 checks), so
the direction taken from the state is covered. The function that finds
the lowest match was shown equal to the loop it replaced with `sat -prove`
in Yosys, and the proof failed against a loop taking the highest match.

## 5 Not Checked

The comparison fault of e7a4038 to be24f22 passed lint, the unit
testbench and the top-level cases, because Verilator reads a bit beyond a
vector as 0. Only the cell count check of the packed image saw it. The
synthesized netlist was not simulated. The whole design was not placed
and routed with the new receiver, so the receive and core clocks of the
image are not known, nor is the routed delay from the buffer block RAM to
the comparison in the image. Hold is unchecked, as before. The
write-to-read path through the block RAM crosses from sclk to clk like
the distributed RAM did, and its safety rests on the stamp age and the
two compared reads. A read of an address during its write returns
undefined data in the device, which the simulation models do not
reproduce.
