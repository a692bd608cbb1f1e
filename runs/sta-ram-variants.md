# Run Record: Block RAM Read Arcs in the Routed Timing Check

## 1 Cause

`scripts/sta_cells.py` writes one Liberty cell per cell type and
configuration, with the arcs that the SDF gives for any instance of that
configuration. A DP16KD was told apart by REGMODE_A and REGMODE_B only.
nextpnr times the DOA outputs of a 36-bit block from CLKB, its read clock,
and those of a narrower block from CLKA, so blocks of both widths with the
same register modes shared one Liberty cell carrying CLKA to DOA and CLKB
to DOA. Each block then had the arc of the other width without an SDF
value, which OpenSTA times as zero: 810 such arcs on each seed of
runs/pnr-08-mends.md were reported as faults of the annotation, and the
hold misses of -0.036 to -0.038 ns on core_clk and eth_clk started at them
(a zero clock-to-output where the block's own arc is 4.07 ns).

A second gap was found while testing the fix: an arc missing from every
instance of a configuration leaves the Liberty cell without it, and the
output is then untimed without a fault.

## 2 Fix

- The DP16KD configuration includes DATA_WIDTH_A and DATA_WIDTH_B, so a
  36-bit block and an 18-bit block with the same register modes get
  Liberty cells of their own.
- Every connected output of every cell must be reached by an arc of its own
  instance in the SDF. Allowed without one, and counted in the summary:
  PLL and oscillator outputs, the output register to the pad (IOLDO), a
  cell with no input in use, a LUT whose inputs are all unused, and a
  distributed RAM write slice output whose one source input is unused.

## 3 Tests

The test design of `tests/sta/run_sta_tests.sh` gained two block RAMs on
clk_a, 512 by 36 and 1,024 by 18, both without output registers. With the
old `sta_cells.py` its unplanted case failed on 36 arcs without an SDF
value (CLKB to DOA of the 18-bit block, CLKA to DOA of the 36-bit one);
with the fix it passes. Three planted cases were added or changed:

| Case | Fault | Result |
|---|---|---|
| no_clock_to_q | CLK to Q removed from one register | fails, output with no arc in the SDF |
| unannotated | B to F removed from one carry cell whose B and F keep other arcs | fails, arc without SDF value |
| no_ram_clock_to_q | CLKB to DOA0 removed from the only 36-bit block | fails, output with no arc in the SDF |

The setup and crossing plants now match any LUT input and either
synchronizer register name, which the new cells renamed. The run ends with
`15 passed, 0 failed`.

## 4 Routed Seeds

`flow/sta.sh` with the fix was run on seeds 1 and 2 of runs/pnr-09-seeds.md
(the image of f300262, synthesis stage synth-c4b62b80fc167dde). No arc is
left without an SDF value, and hold is met on every clock. The worst slacks
in ns are given in the following table.

| Seed | core_clk setup | core_clk hold | eth_clk setup | eth_clk hold | rxl_sclk setup | rxr_sclk setup | tx_sclk setup | Smallest other hold |
|---:|---:|---:|---:|---:|---:|---:|---:|---:|
| 1 | -1.783 | 0.317 | 0.319 | 0.359 | -0.850 | -0.377 | 1.620 | 0.300 |
| 2 | -0.799 | 0.359 | -0.236 | 0.359 | -0.645 | -0.868 | 0.471 | 0.300 |

The setup figures and the crossings are those of the earlier analysis; the
worst setup paths do not start at a block RAM. Untimed outputs counted on
both seeds: 4 PLL CLKOP, 2 CLKOS, 4 LOCK, 8 IOLOGIC and 6 SIOLOGIC IOLDO,
2 LUT outputs and 1,048 carry outputs of cells with no input in use, and
32 TRELLIS_RAMW WDO3 with B1 unused.

## 5 Not Checked

The block RAM arcs are nextpnr's figures from the timing database of speed
grade 8 (4.07 ns for CLKA to DOA, 4.25 ns for CLKB to DOB); they were not
compared with another source. Pad paths and edge clock captures remain
outside the analysis (README known issue 3).
