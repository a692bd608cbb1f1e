# Reference Select and Edge Clock Trials

## 1 PLLREFCS

The chip database of the LFE5U-85F has a reference select at the input of
each PLL (wires CLK0_PLLREFCS, CLK1_PLLREFCS, JSEL_PLLREFCS and
PLLCSOUT_PLLREFCS at X1/Y4, X125/Y4, X2/Y94 and X124/Y94). Its use in place
of the fabric multiplexer and DCCA (Clocks and Resets, section 1.3) was
tried with the tools of this flow at commit 3472a20.

    nextpnr-ecp5 --85k --package CABGA554 --speed 8 --json t.json \
        --pre-pack scripts/probe_clock_sites.py --pack-only

The probe lists 28 placeable cell types, and PLLREFCS is not one of them.
The four sites exist only as wires, with one pip from each of CLK0 and CLK1
to PLLCSOUT and one from PLLCSOUT to CLKI_PLL. JSEL_PLLREFCS is reached from
fabric wire JB2, but no cell drives it, so nextpnr can use a site only as a
fixed route through one of its inputs and never switch it.

Yosys 0.69 has no PLLREFCS in its ECP5 cell library, and a design that
declares the cell as a black box and feeds a PLL from it stops nextpnr:

    ERROR: cell type 'PLLREFCS' is unsupported (instantiated as 'sel')

The reference select therefore stays a LUT multiplexer with a DCCA. Its
path from the pins to the PLL inputs is not compensated by the PLLs, and its
routed delay goes into the output timing budget of the whole-design run.

## 2 Edge Clocks of the Right Side

nextpnr-ecp5 0.11.1 gives the I/O logic of a bank the first free edge clock
index and ties each CLKDIVF to the index of its edge clock (packer source,
make_eclk and the CLKDIVF constraint loop). With the receive I/O of bank 3
and the transmit I/O of bank 2 on one synchronizer and divider each, both
take index 0, and the pack of such a test design stops with

    ERROR: failed to route bank 3 ECLK0 to X126/Y46/CLKDIV0.CLKI

An edge clock that enters through an ECLKBRIDGECS is given the index of the
bridge's side, 1 for the bridge at X0/Y46. The packer places the bridge
nearest to the PLL that drives its first input, so a bridge fed from the
left link PLL goes to X0/Y46 and its clock becomes ECLK1 of bank 2. The
transmit edge clock now takes this path, the transmit divider is CLKDIV1,
and the right receive I/O and its divider share ECLK0 of bank 3 and CLKDIV0.
tests/cases/eclk/bridge.v packs, places and routes with both dividers, and
scripts/check_eclk.py passes on it and fails on second_sync.v, where the
receive I/O runs on ECLK0 and its divider on ECLK1 (tests/eclk). The whole
design at commit 3472a20 packs with 40 edge-clocked I/O logic cells and no
fault.
