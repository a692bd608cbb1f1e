# Run Record: Area of the Track Fitter

## 1 Design Change

The hit selection of each fitter compared 64 candidate hits with the road
of every tick, and each candidate carried two 11-bit window comparisons,
two short difference chains and an offset negation before a 12- or 14-bit
key entered the comparison tree. The slope of the winner was then read
back from the road hit store through an 8:1 multiplexer of 19 bits per
plane, and the local fit multiplied the bits above 17 of every slope in
logic. These parts were three quarters of the 8,357 LUT4 of a fitter.

Every valid hit satisfies S = 65536 + 512 road + o with the offset o in
0 to 511 (Specification, section 2.2). The road hit store now forms the
fields that do not depend on the road R once per hit, at its input, and
passes a 30-bit candidate word to all four fitters. The word holds the
valid bit, road - a, U and -U (both 9 bits) and a flag for U = 0, where
a = 1 for o < 256 and U = {~S[8], S[7:0]}. With E = road - a - R, the
signed distance to the road centre is S - centre(R) = 512 E + U, so a
fitter needs one 10-bit subtraction per candidate. The window test
|road - R| <= w uses the same difference, because |road - R| is the folded
E, plus one when the sign of E differs from a. The key is {E, U} above
the centre and {~E + zero, -U} below it, 11 bits for a precision plane and
13 bits for a stereo plane. It is the exact distance, so ties resolve as
before.

The tree keeps the key and the side of the winner instead of its index.
The fitter rebuilds x = S - centre(R) from them, so the store no longer
keeps the slopes of crossing N - 1 and the slope multiplexers are gone.
The precision, stereo and region averages are computed on x, which is at
most 14 bits wide, with MX = centre + (21845 SX + 32768 - centre) >>> 16
for three hits. The local fit multiplies K by b = S - 196608, a signed
18-bit operand, in one MULT18X18D per plane, and adds 196608 times the sum
of K of the planes with a hit. RECIP(3) is applied to the two precision
pair sums in two multipliers, which makes MX one tick earlier, so that KT
passes two fabric registers before its multipliers as D does.

LATENCY (15), HIT_LAG (1) and the 20-crossing schedule of the core are
unchanged. The fitter also gained the table read port of the core and the
fit_cut output (one pulse per road fitted and cut, with fit_out).

The rebuilt slope equals S only when the road field of the translation
entry is (S - 65536) >> 9, as in every generated table. The previous
selection made the same assumption for its distance, and the averages and
the local fit now make it too.

## 2 Synthesis

The unit figures come from `synth_ecp5 -nowidelut -abc9` of the unit
alone, the fitter with the generated tables and the store at DELAY 13, as
in the out-of-context flow. LUT4 counts the logic cells and both halves of
every CCU2C. The whole design was synthesized by `make synth` and packed by
`make pack`. The counts before (d9a6e47) and after (ebc00cc) are given in
the following table.

| Unit                    | Commit  | LUT4 incl. carry | LUT4 logic | CCU2C |     FF | DP16KD | MULT18X18D | Packed COMB |
|-------------------------|---------|-----------------:|-----------:|------:|-------:|-------:|-----------:|------------:|
| Track fitter            | d9a6e47 |            8,357 |      4,351 | 2,003 |  3,400 |      7 |          7 |          -- |
| Track fitter            | ebc00cc |            5,189 |      3,241 |   974 |  3,648 |      7 |          8 |          -- |
| Road hit store          | d9a6e47 |               18 |         18 |     0 |  6,200 |      0 |          0 |          -- |
| Road hit store          | ebc00cc |              386 |         66 |   160 |  5,784 |      0 |          0 |          -- |
| Store and one fitter    | d9a6e47 |               -- |         -- |    -- |  9,600 |      7 |          7 |       9,857 |
| Store and one fitter    | ebc00cc |               -- |         -- |    -- |  9,432 |      7 |          8 |       6,360 |
| Whole design            | d9a6e47 |           69,212 |     50,464 | 9,374 | 46,724 |     44 |         28 |      78,295 |
| Whole design            | ebc00cc |           58,344 |     46,228 | 6,058 | 47,116 |     44 |         32 |      64,947 |

The whole image packs 13,348 TRELLIS_COMB smaller, 78% of the
device. The fitter figure includes the table read port, which the core
keeps in fitter 0 only and which synthesis removes while the top level
ties the read request off. Split by module in a synthesis that keeps the
hierarchy, a precision plane of the hit selection now takes 443 LUT4 (was
670), a stereo plane 508 (was 820) and the rest of the fitter 1,507 (was
2,523).

The target of about 4,000 LUT4 per fitter is not met. Each candidate still
needs its 10-bit subtraction, window test and key (about 30 LUT4), and each
plane a seven-node tree of 11- or 13-bit comparisons with their key
multiplexers (about 180 LUT4), which comes to 3,800 LUT4 for the selection
alone. A selection from an order of the slope codes formed once in the
store was estimated and did not pay, because the two finalists of a plane
still need 8:1 key multiplexers and the store would need 22 comparisons
per plane and crossing.

## 3 Timing Out of Context

The fitter behind a road hit store (`tb/unit/fitter/ooc_timing.sh
mmtp_fit_ooc`) was placed and routed at 160 MHz, two seeds side by side.
The routed Fmax in MHz is given in the following table.

| Commit  | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---------|-------:|-------:|-------:|-------:|
| d9a6e47 | 162.23 | 172.06 | 169.95 | 173.88 |
| 61d09e9 | 169.92 | 172.53 | 172.47 | 168.58 |
| 5955d5d | 170.33 | 172.59 | 173.82 | 154.54 |
| ebc00cc | 166.22 | 172.32 | 168.78 | 170.85 |

Seed 4 of 5955d5d failed on the KT register, which fed both delta-theta
multipliers and was placed between them.

    seed 4  6.47 ns (routing 3.01): fitter.kt_t12 -> fitter.dt_high_t13

Each multiplier now has its own kept KT register (ebc00cc). The worst path
of seeds 2 to 4 is a local-fit multiplier, as before the change, and that
of seed 1 is the window test of a candidate, which is mostly routing from
the per-plane road register.

    seed 4  5.85 ns (routing 2.39): fitter.coef_t7[1] -> fitter.product_t8[1]
    seed 1  6.02 ns (routing 4.22): select.road_t1 -> select.ok_t2[1] (plane 7)

The fitter alone (`ooc_timing.sh mmtp_track_fitter`, 61d09e9) reached
164.91 and 161.81 MHz on seeds 1 and 2. The margin of the leaf tick is
small (seed 1 above), and the next fix would be a road register per pair
of candidates.

Two earlier versions missed 160 MHz. With KT read from the block straight
into its multiplier the fitter reached 97 to 102 MHz. With the window result forcing every key
register through its set pin the leaf tick reached 139 to 143 MHz (7.2 ns,
4.9 ns of it routing from the per-plane road register). The window result
is now a separate bit that the comparison tree takes into its select, and
the bus read data passes one more register.

## 4 Checks

The following checks were run on ebc00cc and pass.

| Check                                                             | Result                            |
|-------------------------------------------------------------------|-----------------------------------|
| `make lint`                                                       | no warning                        |
| `tb/unit/fitter/run.sh`, six cases against the model              | 127,750 passed, 0 failed          |
| `tb/top/run_all.sh` r1_three_roads, r3_split, trains, tracks      | 4 cases pass, timing equal        |
| `make synth`, `make pack`                                         | packs with every port placed      |

core_reset, r5_orbit_924 and odd_orbit passed on b590f95, and core_reset
again on 5955d5d. The four-state RTL smoke run in Icarus
(`tb/top/run_smoke.sh` without a netlist) passed on b590f95 and ebc00cc
with 320 checks and no unknown value, after the coefficient registers were copied
element by element, because Icarus does not assign a whole unpacked array.

The unit testbench now also checks every table read (one answer per read
within 16 ticks, the word layout of the Register Map, no answer outside the
fitter pages, zero data outside the strobe) and fit_cut against the model.
Each of these checks was seen to fail on a changed copy of the RTL: a cut
pulse without the two-hit condition, and read data neither zeroed outside
the strobe nor sign-extended.

## 5 Not Checked

The whole design was not placed and routed, so the core clock with the new
fitters is not known. Seeds beyond 4 were not run. The synthesized netlist
was not simulated. The read port was tested with the request spacing of
the bus (one outstanding request) only, and the translators do not answer
their pages yet. The top level still ties the read request off, so the
read port is not in the whole-design figures. The plane link receiver was
not changed.

Rows 2, 6 and 7 of the planted-bug table name lines of the fitter that
moved (now lines 119, 123 and 187), so they run as gone until the rows are
drawn again. `make planted` was not run.
