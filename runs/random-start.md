# Run Record: Power-Up from Random Start State

## 1 Run

The random start cases of the top-level testbench (Top-Level Testbench,
section 13) were run on the RTL of commit 8729a42, in the build made with
`--x-initial unique --x-assign unique`, three at a time.

    TB_JOBS=3 tb/top/run_all.sh start_random_1 start_random_2 start_random_3
    tb/top/run_case.sh tests/cases/top/release/start_random_4.cfg

The same cases were also run with `+verilator+rand+reset+0` added to the
command line, which starts every such variable at zero, as the device's
configuration does.

## 2 Results

Every case fails. The results are given in the following table, with the
time of each case while one or two others ran beside it.

| Case | Checks | Time | Failures that show the start state |
|---|---|---:|---|
| start_random_1 | 16 passed, 11 failed | 66 s | no ARP reply and no register reply, 69 RTL check lines, no plane aligned at the end, no plane accepted after the first BCR |
| start_random_2 | 17 passed, 10 failed | 74 s | no ARP reply and no register reply, 67 RTL check lines, word E003800E003800 at 6.818 us, planes 1, 2, 6 and 8 never accepted |
| start_random_3 | 18 passed, 9 failed | 66 s | no ARP reply and no register reply, 52 RTL check lines, six planes never accepted |
| release/start_random_4 | 16 passed, 11 failed | 176 s | as seed 1 |
| release/start_random_5 | 18 passed, 9 failed | 175 s | no ARP reply, 69 RTL check lines, 541 crossings differ from the model |
| release/start_random_6 | 22 passed, 7 failed | 182 s | CONTROL read as 0 after configuration, readout words L1A_ACCEPTS 1, EVENTS_FLUSHED 1, BUSY_ASSERTS 1 and QUEUE_LEVEL 0x530000 with no accept, word 80020008002000 at 6.821 us, 77 RTL check lines |
| release/start_random_7 | 17 passed, 10 failed | 172 s | as seed 2, and no plane aligned at the end |
| release/start_random_8 | 17 passed, 10 failed | 200 s | ARP reply from MAC D3A64D545001, so no register reply, word C003000C003000 at 6.820 us, 76 RTL check lines, no plane aligned at the end |

Some lines of the reports:

    FAIL ARP requests answered: 1 requests, 1 failures (first: line 0 for 192.168.1.10 not answered)
    FAIL register replies equal the reference: 40 replies, 0 requests dropped, 1 failures (first: line 2 (configuration block after configuration) result 0 word 2: 00000000, expected 00000001)
    FAIL readout words after configuration show no event: L1A_ACCEPTS 0x1, EVENTS_FLUSHED 0x1, BUSY_ASSERTS 0x1, QUEUE_LEVEL 0x530000
    FAIL no RTL check failed in the simulation: 77 failed, rtl/mmtp_core.sv:694 5 times, rtl/mmtp_core.sv:697 42 times, ...

The RTL check lines are the copy checks of mmtp_core (hit, road and fit
phase, plane and hold copies) and of mmtp_monitor (count enable copies),
which fail on the first core clock edge. The check of BUSY passed on every
seed, because no seed raised BUSY after the core reset.

In the CI set (`TB_JOBS=3 make -j2 lint unit-test tb`, 446 s) the three CI
seeds are the only failures of the top-level cases (31 passed, 3 failed,
401 s), and test_start.py passes its 22 tests beside test_eth.py.

With the zero start, start_random_1 to 3 pass all 29 checks in 64 to 65 s
and release/start_random_4 in 173 s, every table word read equal to its
image.

## 3 Trial With the Register Store Defined

As a trial of what the cases see once the Ethernet port answers, the store
strobe and the write data of mmtp_regs were given an initial value of zero
in a scratch build, which was not committed. The CI seeds then fail as
given in the following table.

| Case | Checks | Failures |
|---|---|---|
| start_random_1 | 26 passed, 3 failed | 107 crossings differ from the model, RTL check lines, ECR_COUNT 1, BUSY_ASSERTS 1, QUEUE_LEVEL 0xB40000, NEXT_EVENT 0x1000000 |
| start_random_2 | 25 passed, 4 failed | 249 crossings differ, the word at 6.818 us, RTL check lines, BUSY_ASSERTS 1, QUEUE_LEVEL 0xFE0000 |
| start_random_3 | 26 passed, 3 failed | 233 crossings differ, RTL check lines, BUSY_ASSERTS 1, QUEUE_LEVEL 0x980000 |

Every configuration register then reads its reset value, and the third of
the table words that each seed reads equals the image, so the differing
words come from the fitters' own tables or from other state.

## 4 Four-State Smoke Run

`tb/top/run_smoke.sh` without a netlist passes on the same RTL: 320 control
output checks, 0 unknown after reset, 300 idle word pairs, 47 s of
simulation. The four-state RTL run therefore does not show the undefined
start, because an unknown strobe is taken as false.

## 5 Not Checked

The netlist was not run four-state from unknown state, because its Icarus
build takes about 40 minutes. No seed showed a changed translation or
region entry through the port, because the board answered only on seed 6
(every table word equal to its image there) and in the trial. TX_TIMING
was never read changed, so the output timing check was not seen to fail
from a start state.

## 6 Mended RTL

With every flip-flop given an initial value (runs/start-state.md), the same
eight cases pass on the RTL of f300262: start_random_1 to 3 in the CI set
(29 checks each, 64 to 72 s with three jobs) and release/start_random_4 to
8 (29 checks each, 173 to 181 s), which read every table word back equal to
its image.

| Seed | 8729a42 | f300262 |
|---|---|---|
| 1 | 16 passed, 11 failed | 29 passed |
| 2 | 17 passed, 10 failed | 29 passed |
| 3 | 18 passed, 9 failed | 29 passed |
| 4 | 16 passed, 11 failed | 29 passed |
| 5 | 18 passed, 9 failed | 29 passed |
| 6 | 22 passed, 7 failed | 29 passed |
| 7 | 17 passed, 10 failed | 29 passed |
| 8 | 17 passed, 10 failed | 29 passed |
