# Run Record: Start from Random Flip-Flop and Memory States

## 1 Cause

Flip-flops that had neither an initial value nor a reset started at zero on
the device, because configuration sets every TRELLIS_FF to its REGSET value,
but at an arbitrary value in a simulation. Many flip-flops with a synchronous
reset had no initial value either, and their first value reached logic
without a reset before the reset acted at the first edge. In mmtp_regs the
write strobe `store` and the held word `wdata` are of that kind, and the
stored values have no reset, so the first eth_clk edge wrote an arbitrary
word into an arbitrary register. The table write enables of the fitters, the
pointer synchronizers and sender state of the readout, the transmit gearbox
and the lane state of the receivers behaved alike, and the per-unit copies
of the core hold and tick phase could differ from their originals in the
first cycle.

The top-level testbench was built with `--x-initial unique --x-assign
unique` and run with `+verilator+rand+reset+2 +verilator+seed+N`, which
gives every variable and memory without an initial value an arbitrary
start. On the RTL of commit 8729a42 every case stopped at 100 or 125 ns on
a copy check of the simulation (the monitor's count enable copies), so the
same RTL was built again with SYNTHESIS defined, which leaves the copy
checks out. Two of the faults then showed as follows.

    eth_config_s1    16 passed, 7 failed,   36 s, offset -0.1 ps
    FAIL register replies equal the reference: 0 replies, 0 requests dropped,
    7 failures (first: line 0 (None:None) has no reply)
    FAIL ARP requests answered: 0 requests, 1 failures (first: nothing compared)
    eth_config_s2    16 passed, 7 failed,   33 s, offset -0.1 ps
    FAIL every output word leaves whole, on the word grid: 2 bursts, 1 stops,
    31484 idle and 0 candidate words decoded, 3 faults (first: burst 6.818 to
    6.823 us: word at 6.818 us slot 0 is E003800E003800, neither idle nor a
    candidate)

## 2 Fix

Every flip-flop of the RTL has an initial value (commit 7a01f04), on its
declaration or, for an unpacked array, in an initial block beside it,
because Icarus takes no initializer on an unpacked array (commit aa5dfa6).
A flip-flop with a reset takes its reset value, and one without a reset
takes zero, except the configuration registers (their reset values), words
on their way to the pins (idle words) and the state machines (their reset
states). The reset synchronizer stages start asserted. Block RAM read
registers start at zero, as the configured block does. No reset was added
and no logic was changed. Synthesis now lists the flip-flops without a set
or reset after gate mapping and fails on any of them without an initial
value (commit 6938889).

    check_start: 52722 flip-flop bits without reset, 0 without an initial value

A selection of every flip-flop type after gate mapping, on the RTL of
7a01f04, found no flip-flop with a reset and without an initial value
either. Only the data and address
registers that Yosys adds to emulate the read rule of the readout RAMs
(1,178 bits) have none, and the check passes over them.

## 3 Results

The cases were run from random starts with three jobs. Before is the RTL of
8729a42 with SYNTHESIS defined, after is the RTL of aa5dfa6 with every
simulation check in, as CI builds it. Every failing run before also failed
the plane windows, with planes absent from crossing 83 and in most runs to
the end, and the decoder self-test for want of a candidate.

| Case           | Before, seed 1 | Before, seed 2 | Before, seed 3 | After, seeds 4 to 6 |
|----------------|----------------|----------------|----------------|---------------------|
| eth_config     | 7 failed       | 7 failed       | 6 failed       | 25 passed each      |
| eth_tables     | 6 failed       | 6 failed       | 5 failed       | 24 passed each      |
| readout_burst  | not run        | not run        | 11 failed      | 36 passed each      |
| trains         | not run        | not run        | 2 failed       | 12 passed each      |
| tracks         | not run        | not run        | 2 failed       | 12 passed each      |
| mon_counters   | not run        | not run        | 5 failed       | 36 passed each      |
| eth_basics     | not run        | not run        | 8 failed       | 26 passed each      |
| r1_three_roads | not run        | not run        | 2 failed       | 12 passed each      |
| core_reset     | not run        | not run        | 2 failed       | 16 passed each      |

Eight further cases were run on seed 7 before and after, with the results
of the following table.

| Case           | Before, seed 7 | After, seed 7 |
|----------------|----------------|---------------|
| eth_resets     | 13 failed      | 56 passed     |
| eth_regproto   | 7 failed       | 25 passed     |
| eth_clock_loss | 8 failed       | 27 passed     |
| readout_full   | 12 failed      | 36 passed     |
| tx_reset_words | 7 failed       | 34 passed     |
| r6_left_reset  | 4 failed       | 13 passed     |
| r7_clock_loss  | 4 failed       | 15 passed     |
| odd_orbit      | 3 failed       | 16 passed     |

The same nine cases also passed on seed 3, and eth_config on seeds 1 and 2,
with the RTL of 7a01f04 less the zero start of the readout RAM read
register, and seeds 4 to 6 passed on 7a01f04 itself.

The CI set passed on the mended RTL (lint, 9 unit testbenches, 31
top-level cases and the loopback, 6 min 11 s with three jobs), and so did
the smoke runs of `make smoke` on the netlist of stage synth-8640d19394c8ef13.

    PASS rtl: 3 passed, 0 failed, control outputs known after reset: 320 checks 0 unknown, 300 idle word pairs, build 1 s, simulation 43 s
    PASS netlist (two-state): 5 passed, 0 failed, words equal the model: 512 crossings compared, 321 model candidates, 0 crossings differ, build 358 s, simulation 128 s

The initial blocks moved six rows of the planted-bug table, which were
relined to the same lines (commit 636cd28). The nine live RTL rows were run
again and all were caught.

The synthesized netlist and nextpnr's packed design carry the initial values
as REGSET, as given in the following table. No GSR cell is used, so every
GSR parameter is resolved to DISABLED, and the start value of a flip-flop
then rests on configuration setting it to its REGSET value.

| Netlist                        | REGSET SET | REGSET RESET | GSR      |
|--------------------------------|-----------:|-------------:|----------|
| Synthesis, 8729a42             |        325 |       64,418 | DISABLED |
| Synthesis, aa5dfa6             |        516 |       64,153 | DISABLED |
| nextpnr-ecp5 pack, aa5dfa6     |        516 |       64,153 | DISABLED |

Of the 516, 52 are the reset synchronizer stages, which have an
asynchronous set, and 464 are flip-flops with an initial value of one. Single
flip-flops were compared by name, for example `u_regs.board_ip_q` (REGSET
SET exactly on the one bits of 192.168.1.10), `u_link_tx.hold_a` (the bits
of the idle word 0xAF), the receive lane `fill` (bit 2 of 4) and
`u_core.live_rst` (SET).

The area is almost unchanged, as the following table gives.

| Cells          | 8729a42 | 7a01f04 | aa5dfa6 |
|----------------|--------:|--------:|--------:|
| LUT4           |  63,691 |  63,870 |  63,693 |
| TRELLIS_FF     |  64,743 |  64,669 |  64,669 |
| TRELLIS_COMB   |  79,340 |  79,517 |  79,342 |
| CCU2C          |   6,523 |   6,524 |   6,523 |

Yosys does not recode a state machine whose state register has an initial
value, so the 25 state registers that it recoded before (the receivers,
their link monitors, the Ethernet transmitter and receiver, the transmit
phase procedure, the core bus, the monitor and the protocol engine) are now
built as written. The 177 TRELLIS_COMB that 7a01f04 added came from the
initializers on unpacked arrays and went with the initial blocks of
aa5dfa6. The 74 fewer flip-flops are likely the state registers kept in
their written codes, which was not confirmed cell by cell.

## 4 Not Checked

The image was not placed and routed with the initial values, so their effect
on timing is not known. The random starts were run on 17 of the 31 cases of
the CI set, and the netlist was not run from an unknown state in
four-state simulation. The
start of a flip-flop at its REGSET value after configuration rests on the
ECP5 configuration behaviour as the Yosys and nextpnr documentation gives
it, not on a board. Yosys counts a register cleared by a data condition
(`x <= c ? 0 : y`) as one with a synchronous reset, so the check in
synthesis would pass such a register without an initial value.
