# Out-of-Context Timing of the Road Finder

## 1 Setup

The road finder (`mmtp_road_finder` with its map, vote, coincidence, quarter and pick units) was synthesized with Yosys 0.69 (`read_slang --best-effort-hierarchy`, `synth_ecp5 -nowidelut -abc9`, the flags of `flow/settings.mk`) and placed and routed alone with nextpnr-ecp5 0.11.1 for the LFE5U-85F, speed grade 8, CABGA554, using `--out-of-context --placer static --freq 160`. Out of context the ports are not timed, so the finder was also placed between one register on every input and output (`tb/unit/finder/mmtp_finder_ooc.sv`), as the transport stages and the fitters provide in the core. That wrapper is the default top of the script.

    FINDER_OOC=build/finder/ooc_h9 FINDER_TOP=mmtp_road_finder flow/ooc_finder.sh
    FINDER_OOC=build/finder/ooc_h9w FINDER_SEEDS="1 2 3 4 5 6 7 8" flow/ooc_finder.sh
    FINDER_OOC=build/finder/ooc_f9w FINDER_HIERARCHY= flow/ooc_finder.sh

The script runs one nextpnr process per seed side by side, prints the cell counts and the Fmax of every seed, and exits with status 1 when a seed misses 160 MHz or leaves no report. It did so for every run from h1 to h7 (on the reports of h7, for example, with 156.81, 158.81, 156.20 and 161.06 MHz), and it did so when asked for a seed that had no report. The first run, r0, was made by hand.

The finder works on 512 roads in three chunks of 192, one chunk per tick, so each stage serves one crossing in three ticks and the next crossing follows without a gap. A register that holds data for longer (the slot hold, the quarter's remaining set, the held carry bits) is loaded once per crossing at a fixed phase and read in the ticks before its next load. The schedule, counted from the tick that presents slots 0 and 1 of crossing N with phase 0, is given in the following table. Chunk k of a per-chunk stage runs k ticks after chunk 0.

| Tick | Stage                                                                 |
|------|-----------------------------------------------------------------------|
| 0    | Window arithmetic of slots 0 and 1 (road - w, road + w, clipped)      |
| 1    | Row and column decode of slots 0 and 1, arithmetic of slots 2 and 3   |
| 2    | Decode of slots 2 and 3, four slots into the hold                     |
| 3    | Dilated map of chunk 0 and 7 look-ahead roads, registered at the vote |
| 4    | Vote of D(N) OR (D(N-1) AND NOT C), three LUT levels (see below)      |
| 5    | Fired bit registered, look-ahead roads F = C ? alone : merged         |
| 6    | Carry mask C(N+1) by dilation, run reduction first stage              |
| 7    | Run reduction second stage (chunk 2 in tick 9 loads all quarters)     |
| 10   | Road 0 of each quarter picked, partial counts                         |
| 11   | Road 0 encoded, overflow count                                        |
| 12   | Road 0 and the overflow count at the output with phase 0              |

The finder's LATENCY is therefore 12 ticks, from tick 18 to tick 30 of the budget in section 9.3 of the Specification. Roads 1 and 2 follow in ticks 13 and 14.

## 2 Results

The routed maximum frequency of the core clock, constrained to 160 MHz, is given in the following table for the final RTL.

| Build                             | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Seed 5 | Seed 6 | Seed 7 | Seed 8 |
|-----------------------------------|-------:|-------:|-------:|-------:|-------:|-------:|-------:|-------:|
| Finder alone                      | 171.09 | 172.24 | 171.06 | 178.70 | --     | --     | --     | --     |
| Finder between registers          | 169.49 | 170.79 | 163.91 | 172.83 | 171.23 | 177.18 | 173.22 | 169.89 |
| Between registers, flat synthesis | 167.48 | 162.31 | 159.72 | 163.35 | --     | --     | --     | --     |

The hierarchical builds pass on every seed. The flat build, which is how `flow/synth.sh` reads the design today, misses 160 MHz on seed 3 by 0.01 ns.

The utilization of the finder alone after synthesis is given in the following table. A LUT4 count includes both halves of every CCU2C.

| Unit                                      | Instances | LUT4 total |  Logic | Carry |     FF |
|-------------------------------------------|----------:|-----------:|-------:|------:|-------:|
| Plane map (`mmtp_finder_map`)             |         8 |     11,160 | 10,296 |   864 |  3,736 |
| Vote and carry (`mmtp_finder_vote`)       |         1 |      8,583 |  8,583 |     0 |  8,796 |
| Quarter selection (`mmtp_finder_quarter`) |         4 |      4,250 |  3,298 |   952 |  2,500 |
| Control and run reduction                 |         1 |      2,355 |  2,355 |     0 |  1,781 |
| Finder                                    |           |     26,348 | 24,532 | 1,816 | 16,813 |

After packing, nextpnr reports 27,342 TRELLIS_COMB (33 % of the device) and 16,813 TRELLIS_FF (20 %). No block RAM or multiplier is used. The resource table of the Architecture (section 9) plans 27,000 LUTs for the finder, and the requirements estimate 16,000. With 26,348 LUT4 (27,342 after packing) the finder is at the plan's figure and 65 % above the requirements' estimate.

The largest items are the following:

- The chunk map, about 8,000 LUT4. Each map bit is the OR of the two row pieces of four slots, eight AND terms, which takes five LUT4.
- The two votes, about 7,000 LUT4. The vote of D(N) alone is kept beside the vote of the merged map, so that the carry loop never waits for a vote (section 4).
- The previous-crossing delay line, 4,776 FF.

## 3 Worst Path

The worst path of every final run is the lowest-road extraction of a quarter. It runs from a segment of the remaining set through its carry chain, and the carry out then passes two LUTs into the clock enable of segment 3. On seed 3 of the finder alone it is as follows.

    clk-to-q  0.40  u_pick.part[0]            Q
    routing   0.85  -> CCU2C chain
    logic     1.53  16 cells and carry out
    routing   1.50  -> lower segments empty
    logic     0.18
    routing   0.43  -> advance[3]
    logic     0.18
    routing   0.79  -> part[3]                CE
    total     5.85 ns (171.06 MHz)

The vote and the carry mask, which were the worst paths of most earlier runs, leave 0.5 ns or more.

## 4 Changes

The first version left the whole finder flat and let synthesis choose its logic. ABC9 maps for the delay of the worst path in a module and then recovers area up to that delay, so it folded the quarter's prefix OR into a ripple chain of 22 LUTs and the run reached 58 MHz. The units are now modules of their own (`keep_hierarchy`, which needs `read_slang --best-effort-hierarchy`), the chosen LUT levels are `(* keep *)` nets, and every loop of one tick is either a carry chain or at most four LUT levels.

The extraction of the lowest road closes a loop of one tick over 128 roads. It is now S & (S - 1) on the carry chain, in four segments of 32, and a segment is held through its clock enable while a lower segment still holds a road. Yosys had turned the adder tree of the overflow count into deep LUT logic. The count now takes byte counts in the load tick (the first one minus 3), sums of 32 in the next tick and the total in the third, and each sum is a kept carry-chain adder.

The repeat rule first cleared D(N-1) through the flip-flop reset with the carry mask of the same tick. The eight reset pins of a road were pulled toward eight map units, which cost 2.5 to 3.7 ns of routing. The finder now votes D(N) alone and D(N) OR D(N-1) and picks one of them with C(N) afterwards. That removes the reset net and takes the vote out of the carry loop. The carry loop is two ticks long, because chunk k of N needs chunk k + 1 of N - 1, and it now runs through the dilation only.

The static settings reached 192 roads from one register, with 1.4 to 2.4 ns of routing. Each group of 32 roads now reads its own copy. Yosys merges identical registers even when their nets are kept, so from h3 to h8 the copies formed a chain. In h9 each copy is a kept process, which Yosys does not merge. The same treatment gives every map unit and every quarter its own phase or load register, and it took the flat build from 138.97 to 158.28 MHz up to 159.72 to 167.48 MHz. The input enable of the map units was a function of the phase and the flush counter, three levels deep. It is now a register that changes at the end of a phase-2 tick. The map leaves its unit unregistered and is registered at the vote, so that the long route from a plane falls in the two-level map tick.

With LUT4s and the mode flags, the vote takes four LUT levels at the least. With a long route on either side it did not fit in a tick. Each chunk now also maps and votes the first seven roads of the next chunk. The window of chunk k is then complete after its own vote, which gives back the tick in which the window used to wait for chunk k + 1. The vote spends that tick on a register after its third level. The repeat rule moved into the second vote tick, where C(N, k) and the C(N, k + 1) of the look-ahead roads are already registered, which leaves only the dilation in the window tick.

Wide LUTs (`-abc9` without `-nowidelut`) were tried once, on the RTL of h6. They gave 27,989 LUT4, 3,099 PFUMX and 1,468 L6MUX21, and 147.65 to 153.54 MHz, against 24,525 LUT4 and 152.56 to 162.58 MHz with `-nowidelut`. The placed steps are given in the following table, with the cell counts after synthesis and the Fmax of seeds 1 to 4 of the finder alone.

| Run | Step                                                      | LUT4   | CCU2C | FF     | Fmax seeds 1 to 4 (MHz)        |
|-----|-----------------------------------------------------------|-------:|------:|-------:|--------------------------------|
| r0  | Flat, default flags, prefix OR in LUTs                    | 20,015 | 565   | 14,401 | 57.94, 59.05, 58.26 (3 seeds)  |
| h1  | Kept units and levels, project flags                      | 22,314 | 512   | 14,853 | 131.42, 130.36, 122.34, 129.58 |
| h2  | Extraction on carry chains, counts from the load tick     | 21,494 | 764   | 15,249 | 131.49, 132.86, 133.67, 136.84 |
| h3  | Two votes, no reset net, setting copies                   | 24,019 | 764   | 15,705 | 155.93, 159.97, 150.08, 156.72 |
| h4  | Kept coincidence and dilation levels, four segments       | 24,351 | 772   | 15,705 | 137.97, 160.75, 138.66, 156.45 |
| h5  | Registered input enable, byte counts                      | 24,493 | 908   | 15,569 | 160.95, 158.48, 162.92, 163.43 |
| h6  | Map registered at the vote                                | 24,525 | 908   | 15,569 | 162.39, 160.26, 162.58, 152.56 |
| h7  | Look-ahead roads, vote over two ticks                     | 25,380 | 908   | 17,014 | 156.81, 158.81, 156.20, 161.06 |
| h8  | Repeat rule in the vote, dilation alone in the window     | 24,549 | 908   | 16,813 | 179.92, 175.07, 171.85, 169.26 |
| h9  | Kept processes for copies, phase and load (final)         | 24,532 | 908   | 16,813 | 171.09, 172.24, 171.06, 178.70 |

The r0 run used `synth_ecp5` without flags, so its netlist also holds 1,612 PFUMX and 260 L6MUX21. Its carry mask still had the gap described in section 5. The FF counts from h7 on include the look-ahead roads and the vote register. Between registers, h8 reached 170.91 to 178.70 MHz on seeds 1 to 8. Flat synthesis gave 159.21, 144.93, 146.26 and 137.06 MHz on the h5 RTL alone, and 153.92, 156.69, 158.28 and 138.97 MHz on the h8 RTL between registers.

## 5 Functional Changes on the Way

The unit test (`tb/unit/finder/run.sh`) found three faults in these steps, and all are fixed:

- The carry bit of road 2 of a quarter was read after the carry register had been loaded with the next crossing. The test found this on its first run.
- The first carry mask dilated by taps at +-1, +-2 and +-4. A three-tap stage widens a full window of half-width h only when its step is at most 2h + 1, so 1 followed by 4 left a gap at +-2 for W_PREC 2.
- The coincidence unit of the look-ahead roads divided 199 roads into six setting groups of 33, so road 198 read a seventh group that does not exist.

## 6 Not Checked

The synthesized netlist was not simulated, so the unit testbench covers the RTL only. The timing figures are out of context. The wrapper registers are placed freely rather than at the transport stages from the die edges, and neither the routing to the fitters nor the placement next to the other units was timed. The flat synthesis of the whole design keeps neither the unit boundaries nor the kept levels from ABC9, and on the final RTL it left seed 3 at 159.72 MHz. Seeds other than those listed were not run.

Since commit 5aa5bb5 the map of crossing N - 1 is cleared with the carry
mask C as it is loaded in tick 3, so tick 4 holds one vote per chunk road,
and only the 7 look-ahead roads keep both votes and the select of tick 5
(runs/area-finder-vote.md).
