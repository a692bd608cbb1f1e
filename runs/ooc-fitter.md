# Out-of-Context Timing of the Track Fitter

## 1 Setup

One track fitter (`mmtp_track_fitter` with its eight `mmtp_fit_select` planes) was synthesized with Yosys 0.69 (`read_slang`, `synth_ecp5 -nowidelut -abc9`, the flags of `flow/settings.mk`) and placed and routed alone with nextpnr-ecp5 0.11.1 for the LFE5U-85F, speed grade 8, CABGA554, using `--out-of-context --placer static --freq 160`. The tables are initialized from the images written by the model's table generator. Because the fitter's hit inputs are ports in that build, the same fitter was also timed behind a road hit store (`tb/unit/fitter/mmtp_fit_ooc.sv`, DELAY 13), so that its first tick starts at real registers. The road hit store and the candidate selection were timed alone as well.

    tb/unit/fitter/ooc_timing.sh mmtp_track_fitter 1 2 3 4 5 6 7 8
    tb/unit/fitter/ooc_timing.sh mmtp_fit_ooc 1 2 3 4 5 6 7
    tb/unit/fitter/ooc_timing.sh mmtp_hit_store
    tb/unit/fitter/ooc_timing.sh mmtp_cand_select

The script runs one nextpnr process per seed side by side and prints the Fmax and the worst path of each report. nextpnr exits with an error on every seed that misses 160 MHz, and the script still collects all seeds.

## 2 Results

The figures of this record describe the fitter before its area change
(commit d9a6e47 and earlier), and the current figures are in the run
record Area of the Track Fitter. Its hit store output, selection, slope
read and local-fit operands were replaced, so the widths, paths and cell
counts below no longer apply.

The routed maximum frequency of the core clock, constrained to 160 MHz, is given in the following table for the final RTL.

| Unit                      | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Seed 5 | Seed 6 | Seed 7 | Seed 8 |
|---------------------------|-------:|-------:|-------:|-------:|-------:|-------:|-------:|-------:|
| Fitter alone              | 171.76 | 162.13 | 165.84 | 170.74 | 174.43 | 173.73 | 165.04 | 165.59 |
| Fitter behind hit store   | 173.31 | 172.41 | 174.58 | 167.03 | 171.61 | 173.22 | 170.82 | --     |
| Road hit store            | 557.10 | 587.89 | 541.42 | 537.92 | --     | --     | --     | --     |
| Candidate selection       | 196.70 | 178.48 | 180.21 | 174.09 | --     | --     | --     | --     |

Every run passes. The utilization after synthesis is given in the following table, where the two plane rows are parts of the fitter's figure. A LUT4 count includes both halves of every CCU2C.

| Unit                                  | LUT4 total | Logic | Carry |    FF | DP16KD | MULT18X18D |
|---------------------------------------|-----------:|------:|------:|------:|-------:|-----------:|
| Track fitter                          |      7,218 | 3,682 | 3,536 | 3,017 |      7 |          7 |
| One X plane of the hit selection      |        600 |   268 |   332 |   153 |      0 |          0 |
| One U or V plane of the hit selection |        752 |   292 |   460 |   179 |      0 |          0 |
| Road hit store (DELAY 13)             |         18 |    18 |     0 | 5,752 |      0 |          0 |
| Candidate selection                   |      1,250 | 1,016 |   234 |   734 |      0 |          0 |

Four fitters, the hit store and the selection come to about 30,100 LUT4 (36,000 TRELLIS_COMB after packing), 18,600 FF, 28 DP16KD and 28 MULT18X18D. The resource table of the Architecture (section 9) allows 12,000 LUT4, 16 blocks and 88 multipliers for the four fitters, so the fitters take 2.4 times its LUT figure and 28 blocks. Three quarters of each fitter is the hit selection, which compares 64 candidate hits with every road in one tick. Each candidate costs a window check on the road field, an 11-bit distance and a share of the comparison tree, about 50 LUT4 at the least, so no selection of this kind reaches that figure. The blocks are four copies of the coefficient image, so that the four coefficients of a mask are read in one tick, one block for KT and two for the region table.

Synthesis maps all seven multipliers to MULT18X18D without registers (no REG_INPUT, REG_PIPELINE or REG_OUTPUT parameter is set). Yosys does not merge fabric registers into the ECP5 multiplier, so the operand and product registers stay in the fabric.

## 3 Worst Paths

The worst path of most final runs is a local-fit multiplier between its fabric operand and product registers. On seed 3 of the fitter alone it is as follows.

    clk-to-q  0.40  coef_t6                 Q
    routing   1.11  -> MULT18X18D           A4
    logic     3.07  MULT18X18D              A4 -> P19
    routing   1.46  -> product_t7[3]        M
    total     6.03 ns (165.8 MHz)

The multiplier alone takes 3.07 ns, so 160 MHz leaves 2.78 ns for the two routes. That margin depends on placement, and the path will be the first to fail when the fitters share the multiplier rows with the rest of the image. The other worst paths end in the hit selection, as on seed 2 (6.17 ns), where a 12-bit comparison of two pair keys is followed by three LUT levels into `select_t4` and 4.09 ns of the path is routing.

## 4 Changes

The first placed version had a 12-tick pipeline that compared the hits with a road in the tick the road arrived, and it reached 125 to 141 MHz. Its worst path was the cut, a 30-bit comparison of DT with the limit feeding the zeroing of every output field. The cut now compares 13 bits once the upper bits of DT are known to be a sign extension, only `valid` depends on it, and the saturation of D is detected from the sign bits instead of two 39-bit comparisons.

The hit selection then failed in two places. The window registers drove the window compare of all 64 candidates, and the last two comparison levels ran in series in one tick. The road and its window bounds are now registered in each plane first, which adds a tick, so the hit store presents each crossing one tick after the road of phase 0 (`HIT_LAG`). The window is checked against the precomputed bounds, the distance magnitude comes from two short chains in parallel, and the last two levels are one four-way comparison of six results in parallel.

The local-fit multipliers reached 6.2 to 6.8 ns, because the operand registers were placed near the hit selection that feeds them. The operands are now registered a second time before the multipliers, and the D multipliers get the same treatment. The saturation of D moved into the subtraction tick, which paid for one of these registers.

Two synthesis effects came next. The four coefficient blocks lost their output register, because the read data was an unpacked array with one write per block, which Yosys took for a memory of its own, so it moved the mask register into the block and the path ran from the candidate flags through the OR of the mask into the block address. A packed array restores the block output register. Yosys also merged the per-plane road registers of all planes into one, so a single register again drove every candidate of the fitter. Those registers, and the per-plane shift enables of the hit store, are now in `(* keep *)` processes, which Yosys does not merge. This step took the worst seed behind the hit store from 152 to 162 MHz.

Before that step the slope read was given a tick of its own, with the partial sums one tick later. After it the hit store lost its input delay. The store now takes slots 2 and 3 from the input or from a held pair, whichever matches DELAY, instead of delaying all hits by up to two ticks, which saves about 430 FF at DELAY 13.

Moving the index decode of the hit selection into the slope read tick was tried and reverted, because the slope read then became the worst path (6.4 ns). The candidate selection moved its CRC trees to the entry of each fit and its key comparisons into a register stage of their own, which took it from 139 to 147 MHz to above 174 MHz.

The first synthesized version, with exact 18-bit distances and the coefficient table in registers, came to 9,956 LUT4, 4,379 FF and 3 DP16KD and was not placed. The placed steps are given in the following table, with the packed TRELLIS_COMB and FF counts of the fitter alone.

| Step                                     | COMB  | FF    | Fitter alone (MHz)       | Behind hit store (MHz)   | Latency |
|------------------------------------------|------:|------:|--------------------------|--------------------------|--------:|
| 12-bit distances, coefficient blocks     | 8,065 | 2,640 | 125.0 to 140.6           | not run                  | 12      |
| 13-bit cut, sign-bit saturation          | 7,948 | 2,623 | 138.8 to 150.2           | 122.9 to 152.2           | 12      |
| Road register, four-way last level       | 8,673 | 2,769 | 134.0 to 149.0           | 146.3 to 165.0           | 15      |
| Second operand registers                 | 8,692 | 2,924 | 137.0 to 167.3           | 156.1 to 165.8           | 15      |
| Block output register restored           | 8,702 | 2,854 | 147.3 to 165.0           | 160.3 to 168.4           | 15      |
| Kept per-plane registers                 | 8,682 | 3,029 | 162.6 to 174.2 (8 seeds) | 161.7 to 175.4 (7 seeds) | 15      |
| Widths from the package (final)          | 8,676 | 3,017 | 162.1 to 174.4 (8 seeds) | 167.0 to 174.6 (7 seeds) | 15      |

Seeds 1 to 4 were run for every step but the last two. Between the last two rows, the slope read was given a tick of its own with the sums one tick later, which gave 158.4 to 171.6 MHz alone and 152.4 to 170.1 MHz behind the hit store before the registers were kept.

The last step derives every width and shift from SLOPE_W, SLOPE_BASE and ROAD_SHIFT of the package, splits the local-fit operand at 17 bits with the bits above multiplied in logic, and applies RECIP(3) to the low 17 bits of SX in the multiplier and to the bits above in logic.

## 5 Nineteen-Bit Slope Codes

The Specification (sections 2.2, 4.1 and 7) now carries slope codes of 19 bits (2^20 per rad), while the package and the model still use 17 bits. The same RTL was therefore also synthesized with a copy of the package set to SLOPE_W 19, SLOPE_BASE 65536 and ROAD_SHIFT 9, which is not part of the repository, and placed on seeds 1 to 4. The result is given in the following table.

| Slope code | LUT4  | Logic | Carry | FF    | COMB  | DP16KD | MULT18X18D | Fmax seeds 1 to 4 (MHz)        |
|------------|------:|------:|------:|------:|------:|-------:|-----------:|--------------------------------|
| 17 bits    | 7,218 | 3,682 | 3,536 | 3,017 | 8,676 | 7      | 7          | 171.76, 162.13, 165.84, 170.74 |
| 19 bits    | 8,372 | 4,368 | 4,004 | 3,400 | 9,862 | 7      | 7          | 177.37, 166.92, 173.58, 171.94 |

The wider code costs about 1,150 LUT4 and 380 FF per fitter. About 550 LUT4 of it are in the hit selection, whose distance keys grow by two bits (666 LUT4 for an X plane and 823 for a U or V plane), and the rest is in the wider sums, products and D.

## 6 Not Checked

The synthesized netlist of the fitter was not simulated, so the unit testbench covers the RTL only. The timing figures are out of context, with the hit inputs either at ports or at a single hit store that feeds one fitter instead of four. The fan-out of the hit store to four fitters, the routing from the road finder and the placement next to the other units were not timed. Seeds other than those listed were not run.

## 7 Registered Table Write Enables

The routed image missed the core clock on a path from the held table write (`write_hold`) through the decoded enables `coef_we`, `kt_we` and `roi_we` into the clock enables of the shift words, which are placed across the die next to their readers. Nets of 3.0, 2.15 and 1.1 ns ran from (62,36) through (49,80) to (9,83).

The enables are now decoded one tick earlier from the next state of the held write and registered. The shift words get 16 enable registers of their own, one per word 8 m + 4, so no address decode sits between an enable register and a clock enable. The registers are kept, as the held write is, so that synthesis does not merge them across the four fitters. The fitter takes a new input `next_phase`, the phase line one stage ahead of `in_phase`, so that a write is performed in the same phase-2 tick as before even when the phase is realigned to the strobe. The tables therefore change in exactly the same tick, and the acknowledge, which `mmtp_core_bus` gives four ticks after it hands over the write, is unaffected.

The fitter unit testbench (all three road delays, with table writes, reads and a reset in mid-run) passed with 127,750 checks and none failed. The out-of-context runs of the fitter before the change (commit 255a879) are given in the following table.

| Fitter alone, 160 MHz | Seed 1 | Seed 2 |
|-----------------------|-------:|-------:|
| Before (255a879)      | 168.18 | 171.09 |
| After                 | not run | not run |

The worst paths before the change were a product register (`coef_t7` to `product_t8`, 5.85 ns) and the third-term sum (`sum_x12_t7` to `third_t8`, 5.95 ns), not the write enables, because out of context the whole fitter is placed in a small area. The enable path is a routing effect of the full image and only a routed image can show the gain. The fitter was not placed and routed after the change, and the top-level cases were not run on it.
