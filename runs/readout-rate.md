# Run Record: Readout Rate

## 1 Run

`make readout-rate` ran the case tests/cases/top/rate/readout_rate.cfg
through the top-level testbench in Verilator 5.046 on one core, at commit
a830b53:

    TB_BUILD=build/tb TB_TIMEOUT=5400 tb/top/run_case.sh tests/cases/top/rate/readout_rate.cfg

The target took 762 s. The simulation of 5.2 ms (200,000 crossings after
8,000 of training) took 574 s, 9.1 us of simulated time per second, and
the preparation and the check the rest. An earlier run of the same
stimulus at commit ede5c75 gave the same figures. Its first check did not
finish in 20 minutes, because the bit streams of the output timing check
were built by shifting one growing integer, and they are now built in
linear time.

## 2 Stimulus

The orbit is 3,564 crossings. A clean track every second crossing on a
background of 16 hits per plane and crossing gives four hits in 99.97% of
the data frames, and three in the rest, where two hits fell on one chip.
Sixty bursts of eight accepts in consecutive crossings start from row
1,000 to row 195,785, 1,706 to 4,731 crossings apart, which is 480 accepts
or one per 408 crossings. L1A_LATENCY (400) and BUSY_MARKS (24 and 16) keep
their reset values. The destination 02:00:00:00:02:02, 192.168.1.78, ports
50078 and 50013 is written at row 200, the counters are cleared at row 300,
and the snapshot is taken and read at row 199,600.

## 3 Results

All 33 checks of the run passed. The readout figures are given in the
following table.

| Figure                                   | Result                                        |
|------------------------------------------|-----------------------------------------------|
| Event packets                            | 480 of 480 accepts, in order, none extra      |
| Records compared field by field          | 1,440 (frames, masks, numbers, running, words)|
| BUSY                                     | Never asserted, no change of the pin          |
| Events dropped                           | 0 (EVENTS_DROPPED 0, no packet flagged)       |
| Highest level (QUEUE_LEVEL 23:16)        | 8                                             |
| Packets 4.136 us apart, back to back     | every burst                                   |
| Average packet rate                      | 97.9 kHz over 4.903 ms                        |
| Link load of the event frames            | 23.2%                                         |
| Candidate words equal the model          | 200,000 crossings, 145,412 candidates         |

The lines of the check that carry the figures were:

    PASS every accept sent, dropped or flushed, in accept order: 480 accepts, 480 packets, 0 dropped, 0 flushed
    PASS crossing record frames equal the accepted frames: 1440 records
    PASS readout counters and status read back: READOUT_STATUS 0, L1A_ACCEPTS 480, EVENTS_SENT 480, EVENTS_DROPPED 0, EVENTS_FLUSHED 0, ECR_COUNT 0, BUSY_CROSSINGS 0, BUSY_ASSERTS 0, QUEUE_LEVEL 7:0 0, QUEUE_LEVEL 23:16 8, NEXT_EVENT 480
    PASS BUSY never asserted: 0 rises
    PASS no event dropped: 0 dropped, counter 0, 0 packets flagged, 480 of 480 accepts sent
      readout: packets 480, accepts 480, dropped 0, span_us 4902.895, packet_rate_khz 97.901, link_load 0.2318, closest_packets_us 4.136, busy_rises 0, max_level 8 8

## 4 Packet Spacing

Each event frame takes 2.272 us on the wire (284 bytes with the preamble)
and 296 byte times with the gap, as the Specification derives (section
12.3). Back-to-back events leave 4.136 us apart and not 2.37 us, because
the next datagram is taken into the single transmit buffer, at one byte
per eth_clk, only after the frame before it has left (Specification,
section 14.6). The link load follows the byte count, but a burst stays in
the derandomizer for almost twice as long as derived. The figures are
compared in the following table.

| Figure                                  | Specification 12.3  | This run      |
|-----------------------------------------|---------------------|---------------|
| Byte times per event on the link        | 296                 | 296           |
| Time per event, back to back            | 2.37 us             | 4.136 us      |
| Burst of eight                          | 18.9 us             | 33.1 us       |
| Link load at one accept per 400         | 24%                 | 23.2%         |

The level reached 8 and BUSY_HIGH is 24, so three bursts inside 33 us
would still not assert BUSY. The closest bursts of this run were 1,706
crossings (42.7 us) apart.

## 5 Not Checked

The run has no ECR, no drop, no readout reset, no change of BUSY_MARKS and
no domain reset or clock loss; the CI cases readout_burst and readout_full
cover the first four. The primitive models have zero delay, and the PHY
model's clocks are ideal apart from their rate offsets. Events accepted
before the PHY link is up, about 160 us after the start, never leave the
board, and the Specification does not say what happens to them, so every
readout case starts its accepts after that time. Flag bit 3 and the BUSY
pin check were seen to fail on this run with injected faults (flag bit 3
flipped in the last packet, a BUSY pulse of one crossing). The other
checks were seen to fail on the CI runs (tb/top/run_readout_breaks.sh).
