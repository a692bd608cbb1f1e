# Run Record: Cut Word at a TX_PHASE Write

## 1 Cause

The common third stage of the reset synchronizers (commit a7730a6) releases
every copied domain reset one edge later. The Ethernet domain therefore
leaves reset 8 ns later, and every register access of the top-level case
eth_config moves by 8 ns against the output word grid. The whole-word check
of that case then failed.

    eth_config       24 passed, 1 failed,   15 s, offset -0.1 ps
    FAIL every output word leaves whole, on the word grid: 2 bursts, 1 stops,
    31059 idle and 393 candidate words decoded, 3 faults (first: burst 7.036
    to 122.146 us: word at 122.125 us slot 0 is 000000000000AC, neither idle
    nor a candidate)

The case writes TX_TIMING = 0x11 at 122.05 us, which changes TX_PHASE while
the phase is accepted. The transmit domain judged the bit grid against the
wanted phase as soon as the new value arrived, so the pairs fell low at once
in mid-word. Before a7730a6 the same stop fell in the leading zeros of an
idle word, which the check cannot tell from a whole word and a stop. The
fault is older than the reset change, which only moved it into view.

## 2 Fix

A change of the wanted phase now ends the output as a stop request does
(commit 234fb0c). The next two loads are idle words and the output ends at
the cycle boundary after them. Until the output has stopped, the grid is
judged against the phase it started with, because the words in flight are
on that grid.

## 3 Results

The last transitions of the pairs before the stop, from the recorded edges
of eth_config, are given in the following table.

| RTL     | Pairs low from (ps) | Position in the word           | eth_config |
|---------|--------------------:|--------------------------------|------------|
| 3927e23 |         122,125,000 | Leading zeros of an idle word  | 25 passed  |
| 6bc12fc |         122,146,429 | 2 UI before the word end       | 1 failed   |
| 234fb0c |         122,225,000 | Word boundary after idle words | 25 passed  |

`make tb` at 234fb0c passed all 31 top-level cases, tx_reset_words,
r2_phase0, r2_phase1 and r2_right_reset among them, with the output timing
equal in every case (-0.1 ps to -0.0 ps).

## 4 Not Checked

Only eth_config writes TX_PHASE, at one position in the word, so no case
sweeps the write across a word or writes it while candidates leave. The
transmitter was not timed out of context with the change.
