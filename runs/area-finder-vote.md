# Run Record: Area of the Finder Vote

## 1 Design Change

The vote unit of the road finder (`mmtp_finder_vote`) voted every road
twice, on D(N) OR D(N-1) and on D(N) alone, registered both results and
chose F = C ? alone : merged with the carry mask in the following tick. At
e22618b it took 8,583 LUT4 and 8,796 FF for the 192 roads of a chunk and
its 7 look-ahead roads, about 43 LUT4 per road.

The carry mask C(N, r) is one bit per road and acts on every plane, so the
coincidence of the selected planes equals the selection of the two
coincidences, coinc(D(N) | (D(N-1) & ~C)) = C ? coinc(D(N)) :
coinc(D(N) | D(N-1)). D(N-1) of the chunk roads is now cleared with C as it
enters its last register (`prev_q`), and one coincidence per road remains.

The alignment follows from the schedule of the Out-of-Context Timing of the
Road Finder, section 1. Chunk k of crossing N is voted in tick 4 + k, and
`prev_q` is loaded from `prev_d2`, which holds D(N-1) of chunk k, at the
end of tick 3 + k. In that tick the dilation forms `carry_now` from the
window of chunk k of crossing N - 1, which is C(N, k). Before the change
the same value passed `carry_q` and `carry_d1` and selected the fired bit
in tick 5 + k, so the clear and the old select use the same bit of the same
net. The clear takes one LUT4 per plane and road, on `prev_d2` and the three
kept tap nets, so the carry cone keeps three LUT levels and the vote keeps
its three levels (a pair of planes is still a four-input function of two
map bits and two previous bits).

The look-ahead roads are the first 7 roads of chunk k + 1 and need
C(N, k + 1), which the dilation forms in tick 4 + k, the vote tick itself.
They keep both votes and the select with `carry_q`, the vote of D(N) alone
in a coincidence unit of its own with the setting copy of the top group.
Ports, LATENCY (12 ticks), the schedule and the function are unchanged.
The vote register holds one set of four conditions per road instead of two.

## 2 Synthesis

The unit figures come from the synthesis of `flow/ooc_finder.sh` (Yosys
0.69, `read_slang --best-effort-hierarchy`, `synth_ecp5 -nowidelut
-abc9`), where the finder sits between the registers of its out-of-context
wrapper, so the finder rows include those registers. LUT4 counts logic
cells only and each CCU2C packs into two more. The whole design was
synthesized by `make synth` and packed by `make pack`, and the packed
column is TRELLIS_COMB. The counts before (e22618b) and after (5aa5bb5) are
given in the following table.

| Unit                                | Commit  |   LUT4 | CCU2C |     FF | Packed COMB |
|-------------------------------------|---------|-------:|------:|-------:|------------:|
| Vote and carry (`mmtp_finder_vote`) | e22618b |  8,583 |     0 |  8,796 |          -- |
| Vote and carry (`mmtp_finder_vote`) | 5aa5bb5 |  6,631 |     0 |  8,028 |          -- |
| Finder between registers            | e22618b | 24,477 |   780 | 17,371 |      26,871 |
| Finder between registers            | 5aa5bb5 | 22,525 |   780 | 16,603 |      24,919 |
| Whole design                        | e22618b | 55,460 | 7,325 | 64,399 |      73,181 |
| Whole design                        | 5aa5bb5 | 53,506 | 7,325 | 63,631 |      71,227 |

The vote is 1,952 LUT4 and 768 FF smaller, and the whole image packs
1,954 TRELLIS_COMB smaller. Per chunk road the vote of D(N) alone (17
LUT4), its AND and the select are gone and the clear adds 8 LUT4, about 10
LUT4 net. The FF saving is the second set of four registered conditions.
The whole image fills 85.2% of the device and is still 227 TRELLIS_COMB
above the limit of 71,000.

## 3 Timing Out of Context

Both commits were placed and routed by `flow/ooc_finder.sh` at 160 MHz on
the seeds of `PNR_SEEDS`. The clear was also built as the synchronous reset
of `prev_q`, a select of zero that Yosys maps to the LSR pin, which takes
no LUT (20,848 LUT4 and 23,242 TRELLIS_COMB for the finder, 4,954 LUT4 in
the vote). The routed Fmax in MHz is given in the following table.

| Build                          | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|--------------------------------|-------:|-------:|-------:|-------:|
| e22618b, two votes             | 170.27 | 164.85 | 172.29 | 169.81 |
| 5aa5bb5, clear in a LUT        | 175.47 | 171.94 | 172.06 | 177.34 |
| Clear on the reset pin         | 144.01 | 146.09 | 134.10 | 144.53 |

On every seed of e22618b and 5aa5bb5 the worst path is the lowest-road
extraction of a quarter, as in the earlier record. The reset-pin build
failed on every seed. Its carry net reached the eight reset pins of a road
beside the vote, far from the dilation, as with the reset net of the first
repeat rule. The worst path of its seed 1 is as follows.

    fire_q -> grow -> near_taps -> carry_now -> prev_q[1] LSR
    6.94 ns, 1.22 ns logic, 5.72 ns routing (2.67 ns on the carry_now net)

The commands were the following, the reset-pin build on a copy of the tree
with only the vote changed.

    FINDER_OOC=build/finder/ooc_v0 flow/ooc_finder.sh    # e22618b
    FINDER_OOC=build/finder/ooc_v1 flow/ooc_finder.sh    # 5aa5bb5
    FINDER_OOC=build/finder/ooc_v2 flow/ooc_finder.sh    # reset pin

## 4 Checks

The following checks were run on 5aa5bb5 and pass.

| Check                                                       | Result                                   |
|-------------------------------------------------------------|------------------------------------------|
| `make lint`                                                 | no warning                               |
| `UNITS=finder make unit-test`                               | 19 cases, 28,500 passed, 0 failed        |
| `TB_BUILD=build/tb TB_JOBS=2 tb/top/run_all.sh`, all cases  | 28 passed, 3 listed misses, timing equal |
| `make model-test`                                           | 240 passed                               |
| Equivalence of the vote with that of e22618b                | proven, induction length 6               |
| `make pack`                                                 | packs with every port placed             |

The top-level cases include trains, r3_split, tracks, r1_three_roads,
odd_orbit and core_reset. The listed misses are mon_counters,
readout_burst and readout_full, as before. The reset-pin build also passed
the unit testbench and the equivalence proof. Commit 2c54aee changes only
a comment of the vote, and lint and the unit testbench were run on it
again.

The equivalence is a sequential miter of the two vote modules at full size
(CHUNK 192, REACH 7), with every register of both starting at zero, as
after configuration. It was run in Yosys as follows, the old module read
from e22618b.

    read_slang rtl/mmtp_pkg.sv coinc_old.sv vote_old.sv --top mmtp_finder_vote
    rename mmtp_finder_vote vote_old
    read_slang rtl/mmtp_pkg.sv rtl/mmtp_finder_coinc.sv rtl/mmtp_finder_vote.sv --top mmtp_finder_vote
    rename mmtp_finder_vote vote_new
    proc; memory; opt_clean
    setattr -mod -unset keep_hierarchy *
    miter -equiv -flatten -make_assert vote_old vote_new miter
    hierarchy -top miter; opt -fast
    sat -verify -tempinduct -prove-asserts -set-init-zero -seq 1 -maxsteps 12 miter

Three changed copies of the vote were run to see the checks fail. With the
clear taken from `carry_q`, one tick late, the unit testbench failed 14,527
checks, and with no clear 14,648. With the look-ahead select on `carry_d1`
it failed 84 checks, and the equivalence proof found a counterexample in
the base case at step 6.

## 5 Not Checked

The whole design was not placed and routed, so the core clock of the image
with the new vote is not known. nextpnr reports only the worst path, so
the margin of the clear and of the vote themselves was not measured. The
synthesized netlist was not simulated. Seeds 5 to 8 and the finder without
its wrapper were not run. The equivalence proof assumes both versions start
from zero and says nothing about other starting states. The tick table of
the Out-of-Context Timing of the Road Finder still names two votes in ticks
4 and 5.
