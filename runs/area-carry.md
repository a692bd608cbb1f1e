# Run Record: Carry Chains and Short Adders of the Whole Image

## 1 Cause

The image of cfc02dd packed into 76,866 TRELLIS_COMB, although synthesis
gave 55,473 LUT4 and 7,453 CCU2C, which is 70,379 logic cells with both
halves of every CCU2C and 936 cells of distributed RAM. The packed netlist
held 2,774 CCU2C named `$nextpnr_CCU2C_*` that synthesis had not made.
nextpnr-ecp5 0.11.1 rebuilds every carry chain before placement. It puts a
whole CCU2C in front of a chain whose first carry input is connected to a
net, a constant included, and a whole CCU2C behind a chain whose last carry
output is connected to a net, whether anything reads it or not. The
arithmetic mapping of Yosys connects both ends of every chain, so each of
the 1,387 chains of the image cost four logic cells more than its own
halves. The inserted cells of the packed netlist of cfc02dd are given in
the following table.

| Inserted CCU2C          | Count | What it carries                          |
|-------------------------|------:|------------------------------------------|
| Feed-in, constant 1     |   846 | carry input of a subtraction             |
| Feed-in, constant 0     |   528 | carry input of an addition               |
| Feed-in, fabric net     |    13 | carry input from logic                   |
| Feed-out, no reader     |   956 | last carry output, unused                |
| Feed-out, read          |   431 | last carry output of a comparison        |

Forty chains of the four quarters of the road finder drove nothing at all.
They were copies of the pair and half sums of the overflow count, kept by a
`keep` attribute after synthesis had merged the adders into the sums that
are registered.

## 2 Changes

`scripts/carry_chains.py` rebuilds every chain of the synthesized netlist
before packing (`flow/synth.sh`). A generator half goes in front, whose
LUT4 is zero for every input, so that its carry output is its LUT2 (the
constant or the old carry input) whatever enters the slice. The halves of
the chain follow, without trailing halves that drive nothing when the last
carry output is unused, then an output half whose LUT4 is zero, so that its
sum is the carry, when the last carry output is read. The halves are paired
into CCU2C again, and the first carry input and the last carry output are
left unconnected, so nextpnr adds nothing. The half model is that of the
CCU2C simulation model of the Yosys ECP5 library. The script compares every
rebuilt chain with the chain it replaces on 98 or more input vectors per
chain, each with both values of the carry entering the first slice, and
fails on the first difference.

The dead overflow adders lost their `keep`. Adders and comparisons of up to
six bits (`SYNTH_LUT_ALU` in `flow/settings.mk`) are now built in LUT4s,
because such a chain costs as many cells as the LUT function once its
generator half is counted, and it ties its cells to one column.

## 3 Results

Each row of the following table was synthesized by `make synth` or by the
same script with the change named, and packed by `nextpnr-ecp5 --pack-only`.

| Image and step                                   | RTL     | LUT4   | CCU2C | Packed COMB | Inserted CCU2C |
|--------------------------------------------------|---------|-------:|------:|------------:|---------------:|
| As placed in runs/pnr-05-final.md                | cfc02dd | 55,473 | 7,453 | 76,866      | 2,774          |
| Unused last carry outputs disconnected           | cfc02dd | 55,473 | 7,453 | 74,954      | 1,818          |
| Chains rebuilt                                   | cfc02dd | 55,473 | 7,453 | 73,610      | 80             |
| Chains rebuilt, dead overflow adders removed     | e22618b | 55,460 | 7,325 | 73,181      | 0              |
| Without `-nowidelut` (not taken)                 | e22618b | 58,593 | 7,294 | 76,248      | 0              |
| Adders of up to 4 bits in LUT4s                  | cfc02dd | 55,466 | 7,455 | 73,597      | 0              |
| Adders of up to 6 bits in LUT4s                  | cfc02dd | 56,478 | 6,789 | 72,853      | 0              |
| Adders of up to 8 bits in LUT4s (not taken)      | cfc02dd | 57,329 | 6,380 | 72,784      | 0              |
| Bus and monitor changes, up to 6 bits in LUT4s   | bc05ef3 | 56,102 | 6,491 | 71,691      | 0              |
| Readout fixes, one vote per finder road          | 3709ecb | 54,249 | 6,527 | 69,908      | 0              |

Wide LUTs (PFUMX and L6MUX21) gave 3,067 more cells, because ABC9 then
builds five- and six-input functions of two LUT4 each. Eight bits in LUT4s
saved 69 cells more than six and moves the 7- and 8-bit counters and sums
of the fitters and the finder out of their chains, so six was taken.

On the image of cfc02dd, seed 1 was routed twice for a comparison, with the
chains rebuilt and with six-bit adders in LUT4s as well. After about 1,100 s
of routing the router still had about 166,000 and 105,000 overused wires;
neither run was taken to the end here (section 5 of runs/pnr-06-image.md
gives the run that was).

## 4 Checks

`tests/carry/run_carry_tests.sh` (in `make test`) synthesizes additions,
subtractions, signed and unsigned comparisons, a carry input from a port
and a counter (`tests/cases/carry/arith.v`), rebuilds their seven chains,
and simulates the RTL, the synthesized netlist and the rebuilt netlist in
Verilator with the cell models of Yosys on 20,000 operand sets. It packs
both netlists and requires fewer logic cells and no inserted CCU2C. A
wrong carry generator planted with `--plant-fault` fails the script's own
comparison, and, written out with `--no-check`, fails the simulation on
every vector. The netlist smoke run of the whole image (`make smoke`,
commit 2f7ac10) passed on the rebuilt netlist: 512 crossings, 321 model
candidates, no crossing differs (runs/smoke-netlist.md).

A formal equivalence run of the whole netlist against the synthesized one
was not made. An attempt with the Yosys `miter` and `sat` commands on the
test design optimized both sides away and proved nothing, so it is not
used as a check.
