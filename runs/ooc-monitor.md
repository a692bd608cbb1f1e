# Out-of-Context Timing of the Monitor

## 1 Setup

The monitor (`mmtp_monitor` with its counter block, 17 histogram blocks and the sync cells) was synthesized with Yosys 0.69 (`read_slang`, `synth_ecp5 -nowidelut -abc9`, the flags of `flow/settings.mk`) and placed and routed alone with nextpnr-ecp5 0.11.1 for the LFE5U-85F, speed grade 8, CABGA554, using `--out-of-context --placer static --freq 160`, seeds 1 and 2, and for the final RTL also seeds 3 and 4.

    tb/unit/monitor/ooc_timing.sh 1 2
    MONITOR_BUILD=build/monitor-s34 tb/unit/monitor/ooc_timing.sh 3 4

The script runs one nextpnr process per seed side by side and prints the Fmax and the worst path of each report with the fitter's summary script. All ports of the monitor are ports of the placed design, so the paths from the taps and the register bus start at pins.

## 2 Results

The routed maximum frequency of the core clock, constrained to 160 MHz, is given in the following table for the final RTL (commit cb63dba).

| Unit    | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---------|-------:|-------:|-------:|-------:|
| Monitor | 166.72 | 172.62 | 161.16 | 174.19 |

All four seeds pass, seed 3 by 0.04 ns. The report lines of seed 1 are as follows.

    Info: Max frequency for clock 'clk': 166.72 MHz (PASS at 160.00 MHz)
    Info:               DP16KD:      18/    208     8%
    Info:           TRELLIS_FF:    5725/  83640     6%
    Info:         TRELLIS_COMB:    3952/  83640     4%

The utilization after synthesis is given in the following table. The rows of the parts come from separate syntheses of one histogram block and of the counter block behind a wrapper with the 101 used slots, so they are approximate, and the rest is the frame decode, the pending counters, the clear sequencer and the register target.

| Part                | LUT4  | CCU2C | LUT4 with both CCU2C halves | FF     | DP16KD |
|---------------------|------:|------:|----------------------------:|-------:|-------:|
| Monitor             | 2,274 |   656 |                       3,586 |  5,725 |     18 |
| 17 histogram blocks |   850 |   340 |                       1,530 |  1,241 |     17 |
| Counter block       |  ~880 |    64 |                      ~1,010 | ~2,860 |      1 |
| Rest                |  ~540 |  ~252 |                      ~1,045 | ~1,620 |      0 |

The target of about 2,500 LUT4 is met for the LUT4 cells. Counted with both halves of every CCU2C, as the other run records do, the monitor takes 3,586 LUT4. The carry cells are the two 19-bit adders of every histogram block (one per port), the 32-bit count and copy adders of the sweep, and 426 bits of pending counters.

## 3 Worst Paths

On both seeds the worst path runs from the output register of a histogram block through the port A adder and the write enable of port B back into the block. On seed 1 it is as follows.

    clk-to-q  0.74  counts.block (output register)   DOA
    routing   1.25  -> sum_a
    logic     1.16  sum_a (carry chain, 19 bits)
    routing   0.73  -> sum_b
    logic     0.18  write_b
    routing   0.45  -> we_b
    logic     0.18  ce_b
    routing   0.50  -> counts.block                  CEB
    setup     0.26
    total     6.00 ns (166.7 MHz)

The carry out of the port A sum decides whether port B writes full scale, which puts the adder and two LUT levels before the port B enables. The block read of tick 0 and the write of tick 2 bound the pipeline, so the path cannot take another register without forwarding between crossings. Seeds 3 and 4 end on the same path (6.20 and 5.74 ns).

Writing the port B condition as one term of the two carries, so that it meets the enables in two LUT levels, was tried and reverted. Synthesis then put the carry-in of the port B adder on the path, and seeds 1 and 3 reached 154.92 and 157.70 MHz.

## 4 Changes

The first version multiplexed the pending counts and the copies of 101 slots into the sweep and the reads of the 17 blocks into the register data. It came to 3,561 LUT4 and 622 CCU2C and was not placed. An earlier form with a true dual-port counter block took 19 DP16KD, one over the limit, and the counter block became a 512 x 36 pseudo dual-port block.

The multiplexers were replaced by tap registers that are held at zero through their flip-flop reset unless their slot is selected, followed by an OR tree, which took the design to 2,474 LUT4. The first placement then failed at 132.08 and 129.18 MHz. The worst paths were the copy enable of 1,000 flip-flops, decided by a LUT chain from the command synchronizer, and the saturation compare of a bin in series with its adder. The copy enable now comes from a register decided one cycle ahead. Moving the compare to the block read did not help (129.67 and 131.20 MHz), because the block output of an inferred DP16KD takes 4.10 ns:

    clk-to-q  4.10  g_plane[5].slots_01.counts.0.0
    routing   1.27  -> near_a
    ...
    total     7.71 ns (129.7 MHz)

Saturation now comes from the carry out of the adder. A sum that carries out is not written, and for two hits on a bin one below full scale port B writes the bin plus one. This gave 143.04 and 154.68 MHz. The worst paths were then the register data, where the bin read ran through the OR tree and the 19-bit sum in one cycle, and the address decode ahead of the response. The decode now happens when the request is taken and the sum has a state of its own, which gave 167.84 and 172.06 MHz.

Moving the subtraction of the sweep a phase earlier cost seed 1 its pass (150.47 MHz), on a path from an inferred block straight into a register with 2.38 ns of routing. Yosys maps inferred memories to DP16KD without the output register, so the histogram blocks are now placed as DP16KD cells with REGMODE OUTREG (`mmtp_monitor_ram`), and the reads are taken from those registers. The steps are given in the following table, where COMB is the packed TRELLIS_COMB count.

| Step                                        | LUT4  | CCU2C | COMB  | FF    | Seed 1 (MHz) | Seed 2 (MHz) |
|---------------------------------------------|------:|------:|------:|------:|-------------:|-------------:|
| Multiplexed slots, 19 blocks                | 4,083 |   686 |    -- | 4,505 | not placed   | not placed   |
| Multiplexed slots, 18 blocks                | 3,561 |   622 |    -- | 4,301 | not placed   | not placed   |
| Tap registers and OR trees                  | 2,474 |   622 | 4,084 | 5,906 | 132.08       | 129.18       |
| Copy enable registered, compare at the read |    -- |    -- | 4,141 | 5,959 | 129.67       | 131.20       |
| Saturation from the carry out               |    -- |    -- | 3,943 | 6,247 | 143.04       | 154.68       |
| Decode at the request, sum state            | 2,236 |   656 | 3,914 | 6,289 | 167.84       | 172.06       |
| Sweep subtraction a phase earlier           | 2,242 |   656 | 3,920 | 6,337 | 150.47       | 182.32       |
| DP16KD with output registers (final)        | 2,274 |   656 | 3,952 | 5,725 | 166.72       | 172.62       |

The step with the earlier subtraction was not committed on its own, and it is part of the final commit.

## 5 Not Checked

Hold time is not reported by nextpnr-ecp5 0.11.1 and was not checked. The steps before the final RTL were run on seeds 1 and 2 only. The counter block is still inferred, so its reads go from the block output (4.10 ns) straight into registers, and their margin is not reported because they were not the worst path on either seed. The monitor has not been placed with the rest of the design, where its blocks and the histogram adders share the block RAM rows with the fitters and translators.

## 6 Slot Groups for Wire Locality

In the statically placed image the monitor held about 15% of the placed wire length with 5% of the logic, and its nets averaged 19 to 25 tiles. The counter block took the pending counts of all 93 used slots into copy, tap and OR registers of its own, and synthesis built the OR of the taps from LUT4s that mixed slots of different planes. The placer therefore pulled the registers of every slot into one spread-out cluster, every plane's frame fields and event pulses travelled to it, and one copy enable of 843 loads crossed the die.

The unit is now built from 13 groups, one per plane, one per quarter and one for the candidate count (commits c21eb3b, 6eb7623 and 90ba7ea). A plane group (`mmtp_monitor_plane`) contains the frame decode of its plane, its pending counters, its 10 counter slots with their copy and tap registers (`mmtp_monitor_slots`) and its two histogram blocks. A quarter group contains its pending counters and 3 slots, and the candidate group contains the word decode, the candidate slot and the delta-theta histogram. The connections of a group to the rest of the unit are given in the following table.

| Signal                                             | Bits                       | Direction                | Register at the far end |
|----------------------------------------------------|---------------------------:|--------------------------|-------------------------|
| Copy enable, a cycle early (`copy_early`)          |                          1 | to every group           | one per group           |
| Take strobe and next slot (`tap_take`, `tap_slot`) |                          8 | to every group           | one per group           |
| Count enable, next value (`counting_next`)         |                          1 | to every histogram block | one per block           |
| Clear strobe and bin, read bin and enable          |                         22 | to every histogram block | none, as before         |
| Live and copy tap OR (`part_now`, `part_copy`)     |                         32 | from every group         | in the group            |
| Histogram read data and overflow                   | 38 a plane, 19 delta-theta | from every histogram     | in the block, as before |

The counter block ORs the 13 partial values, so bits of two groups meet only after a register. The control registers of the groups and of the counter block are kept (`(* keep *)`), because Yosys merges identical registers and would drive every group from one net again. Before 90ba7ea it merged the copy enable of the counter block with that of plane 3, a net of 89 loads over 103 tiles in the placed image. No `keep_hierarchy` is used, because the partial OR registers already separate the logic of the groups. In the synthesized netlist 496 LUT4 have a tap register in their input cone, and none of them reaches the taps of two groups. Before the change all 560 such LUT4 did. Both counts were taken from the netlists with a script kept outside the repository.

The partial OR adds a register, so the groups tap slot s in the last cycle of slot s - 1, and the sweep keeps four cycles per slot. Every slot is still tapped once per 512 cycles and every copy is still made on the edge of the command, so no count changes. The first slot of a pass is then tapped on the edge that fills the copies, and its tap of the copy still holds the copy of the last pass. Its live tap took the same count on that edge, so the counter block uses it as the copy of that visit. Without this the unit testbench fails:

    FAIL cleared plane 3 word 7: read 131, expected 64

The copy registers have no reset in the final RTL. The counter block counts the clear pass after a reset against zero in their place, which takes about 840 loads off the unit reset. The fault of planted row 9 moved with the copy loop, and Yosys proves the slot module with the fault equal to the original (`equiv_make`, `equiv_simple -seq 2`, `equiv_induct`) for 10, 3 and 1 slots.

The checks are given in the following table.

| Check                                    | Result                                                                                  |
|------------------------------------------|-----------------------------------------------------------------------------------------|
| `make -j2 lint unit-test`                | Lint clean, 8 of 8 unit testbenches pass, monitor 240,791 checks and the bad run caught |
| `tb/unit/monitor/lockstep.sh`            | 0 mismatches in 69,108, 53,375 and 52,854 responses, the last two runs with 1,765 and 1,769 random snapshot and clear commands and the last with 390 core resets of 1 to 12 cycles. A fault planted in the reference gives 32 mismatches. |
| mon_counters                             | 36 passed, 0 failed                                                                     |
| release/mon_saturation                   | 32 passed, 0 failed                                                                     |
| release/mon_clock_loss                   | 36 passed, 1 failed (CLOCK_LOSSES reads 0), the same as the RTL of 3927e23              |
| `make -j2 tb`                            | 31 passed, 0 failed, no listed miss, 562 s with two cases at a time                    |

The release cases ran at c21eb3b and `make -j2 tb` at 6eb7623. The lint, the unit testbenches and the lockstep ran at 90ba7ea, which differs from 6eb7623 only by a keep attribute. The fault of planted row 11, relined to the plane group, fails the unit testbench (`FAIL traffic plane 1 word 9: read 1450, expected 2502`), and `scripts/plant_bugs.py run` was not run.

The lockstep script runs the unit testbench with the monitor of commit 3927e23 beside the unit and compares every bus response cycle by cycle. Its random commands and resets leave the model of the testbench behind, so only the lockstep line decides.

The out-of-context figures before and after are given in the following table, with the maximum frequency of seeds 1 to 4 in MHz at a constraint of 160 MHz.

| RTL                                     | LUT4  | CCU2C | FF    | DP16KD | COMB  | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|-----------------------------------------|------:|------:|------:|-------:|------:|-------:|-------:|-------:|-------:|
| One counter block (3927e23)             | 2,295 |   656 | 5,725 |     18 | 3,973 | 168.83 | 168.46 | 161.16 | 174.19 |
| Groups, copies with reset (c21eb3b)     | 2,326 |   656 | 6,161 |     18 | 4,004 | 163.59 | 170.94 | 164.58 | 171.64 |
| Groups, copies without reset (6eb7623)  | 2,320 |   656 | 6,161 |     18 | 3,998 | 171.44 | 170.56 | 161.45 | 168.55 |
| Counter block registers kept (90ba7ea)  | 2,308 |   656 | 6,162 |     18 | 3,986 | 171.23 | 170.47 | 180.83 | 172.74 |

Every seed still ends on the histogram path of section 3, and the lowest seed of the final RTL passes by 0.38 ns. The report lines of seed 1 of the final RTL are as follows.

    Info: Max frequency for clock 'clk': 171.23 MHz (PASS at 160.00 MHz)
    Info:               DP16KD:      18/    208     8%
    Info:           TRELLIS_FF:    6162/  83640     7%
    Info:         TRELLIS_COMB:    3986/  83640     4%

The 437 added flip-flops are mainly the partial OR registers (308), the control copies of the groups (130) and the count enable copies (17), less 35 slot select bits (93 in the groups against a ring of 128).

Seed 1 was also placed without routing (`--no-route --write`), and `scripts/placed_wire.py` gives the half-perimeter wire length of the following table.

| Figure                            | One counter block                | Groups                                     |
|-----------------------------------|----------------------------------|--------------------------------------------|
| Wire of all nets                  | 34,284 tiles over 11,728 nets    | 36,818 tiles over 12,185 nets              |
| Counter block (`counters.*`)      | 11,867 tiles over 4,079 nets     | 2,452 tiles over 795 nets                  |
| Largest enable                    | copy enable, 842 loads, 71 tiles | copy enable of a group, 86 loads, 34 tiles |
| Unit reset                        | 1,634 loads, 98 tiles            | 780 loads, 97 tiles                        |

The out-of-context placer packs the unit into one region, where a single cluster costs little wire, so these totals say nothing of the wire demand in the image.

The whole image was therefore synthesized by `make synth` at 3927e23 and at 90ba7ea and placed on seed 1 with the options of `flow/pnr.sh` and `--no-route --write`. Synthesis gave 54,475 and 54,509 LUT4 and 63,673 and 64,110 flip-flops, and the packed images take 70,126 and 70,166 TRELLIS_COMB. The wire of the two placements is given in the following table, from `scripts/placed_wire.py` and `scripts/placed_congestion.py`.

| Figure                                    | 3927e23                           | 90ba7ea                                    |
|-------------------------------------------|-----------------------------------|--------------------------------------------|
| Wire of the image                         | 812,664 tiles over 146,876 nets   | 792,945 tiles over 147,364 nets            |
| Wire of the monitor (`u_monitoring.*`)    | 138,688 tiles, mean 13.3 a net    | 94,088 tiles, mean 8.8 a net               |
| Share of the monitor                      | 17.1%                             | 11.9%                                      |
| Counter block (`u_monitoring.counters.*`) | 76,081 tiles over 4,035 nets      | 5,094 tiles over 763 nets                  |
| Largest enable of the monitor             | copy enable, 842 loads, 155 tiles | copy enable of plane 5, 86 loads, 57 tiles |
| Mean and worst RUDY demand                | 92.0 and 375.3                    | 90.2 and 384.9                             |
| core_clk estimate after placement         | 65.38 MHz                         | 78.48 MHz                                  |

The slot registers of a plane group still average about 13 tiles a net, and the worst demand stays in the readout row at Y = 70. The image was placed on one seed and not routed, so whether it now routes is not known. The placement estimates of one seed move by several MHz between netlists, and a placement of c21eb3b gave 70.89 MHz for core_clk. The clear strobe and bin and the read bin still run from one register each to all 17 histogram blocks (17 to 34 loads a bit), and the unit reset still reaches every group. Hold is not reported by nextpnr-ecp5 0.11.1 and was not checked. No document describes the counter block at the level that changed, so no document was edited.
