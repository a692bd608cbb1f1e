#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run_breaks.sh  Show every check of the top-level checker failing
# ----------------------------------------------------------------------------
# Usage: tb/top/run_breaks.sh
#   Runs the checker on finished case runs with one injected fault at a
#   time, and the testbench once with its capture moved by 900 ps. Each
#   must make its named check fail. Needs the runs of tb/top/run_all.sh.
set -uo pipefail
cd "$(dirname "$0")/../.."
export PYTHONPATH=$PWD/model
out=${TB_BUILD:-build/tb}

passed=0
failed=0

# case, injection, text of the check that must fail
breaks=(
    "trains         expect-bit        words equal the model"
    "trains         extra-candidate   no valid bit with a bad check field"
    "trains         present-hole      planes accepted outside their allowed windows"
    "trains         present-early     no plane accepted before crossing"
    "r6_single_bad  must-absent       planes 3 absent in crossings 1000"
    "trains         probe-stray       probes map to crossings"
    "trains         frame-bit         accepted frames equal the frames sent"
    "core_reset     idle-break        idle words in crossings"
    "eth_reset      timing-step       output timing unchanged across events"
    "r7_clock_loss  loss-edge         clock loss after crossing"
    "core_reset     live-late         first live crossing after the core reset"
    "r6_single_bad  count-twice       malformed frame at crossing 1000 counted once"
    "trains         decoder-no-check  decoder self-test"
    "trains         tb-error          testbench ran to the end without errors"
    "trains         missing-word      every crossing captured"
    "trains         bad-present       model expectation"
    "core_reset     either-break      idle or model words in crossings"
    "r7_clock_loss  loss-candidate    no candidate outside the model in loss crossings"
)

# ----------------------------------------------------------------------------
# Whole words and monitoring registers, check_cut.py and check_mon.py
# ----------------------------------------------------------------------------
breaks+=(
    "trains         cut-word          every output word leaves whole"
    "tx_reset_words late-start        every output word leaves whole"
    "trains         grid-slip         every output word leaves whole"
    "mon_counters   mon-count         monitor counters equal the counts"
    "mon_counters   mon-strip         strip occupancy bins equal the accepted hits"
    "mon_counters   mon-dt            delta-theta bins equal the candidates sent"
    "mon_counters   mon-clear         clear restarts every count and empties the histograms"
    "mon_counters   mon-quiet         clear and snapshot commands reach the bus in quiet rows"
    "mon_counters   mon-status        MON_STATUS counts one clear and one snapshot pass"
)

# ----------------------------------------------------------------------------
# Random start state, start_check.py
# ----------------------------------------------------------------------------
breaks+=(
    "start_random_1 start-zero        run from a random start state"
    "start_random_1 start-rtl         no RTL check failed in the simulation"
    "start_random_1 start-align       every plane aligned within 100 us"
    "start_random_1 start-busy        BUSY low from the end of the first core reset"
    "start_random_1 start-level       readout words after configuration show no event"
)

# ----------------------------------------------------------------------------
# Late transmit marker and readout across an Ethernet reset
# ----------------------------------------------------------------------------
breaks+=(
    "tx_marker_late_t1 marker-unforced transmit marker 4900 ps and count 3400 ps late"
    "tx_marker_count marker-count-next count taken at every detection of the late marker"
    "readout_relink relink-uncut      osc25_clk stopped while an event packet is on the wire"
    "readout_relink relink-lost       every event sent once in full"
)

for entry in "${breaks[@]}"; do
    read -r name inject text <<< "$entry"
    run=$out/$name
    if [ ! -f "$run/tb.log" ]; then
        echo "FAIL $inject: no run of $name in $run"
        failed=$((failed + 1))
        continue
    fi
    log=$out/breaks/$name-$inject.log
    mkdir -p "$out/breaks"
    # The injected check runs on a copy, so the case's own results stay
    rm -rf "$out/breaks/$name"
    cp -r "$run" "$out/breaks/$name"
    python3 tb/top/check_top.py "$name" --run "$out/breaks/$name" --inject "$inject" > "$log" 2>&1
    status=$?
    line=$(grep -F "FAIL $text" "$log" | head -n1)
    if [ $status -ne 0 ] && [ -n "$line" ]; then
        echo "PASS $inject on $name: ${line:0:150}"
        passed=$((passed + 1))
    else
        echo "FAIL $inject on $name: check '$text' did not fail, see $log"
        failed=$((failed + 1))
    fi
done

# ----------------------------------------------------------------------------
# Receive buffer checks, check_rx.py
# ----------------------------------------------------------------------------
# The stand-in keeps every plane aligned and unmasked and replays the
# model's words, so each check must pass on its stand-in run first
mkdir -p "$out/breaks"
rx_breaks=(
    "rx_orbit_89  candidate-gap  a candidate in every crossing but the BCR crossings"
    "rx_training  training-bad   training frames outside the BCR crossing"
    "rx_training  training-mask  training frames outside the BCR crossing"
)
for entry in "${rx_breaks[@]}"; do
    read -r name inject text <<< "$entry"
    run=$out/${name}_standin
    if [ ! -f "$run/check.log" ]; then
        tb/top/run_case.sh --standin --as "${name}_standin" "$name" > "$out/breaks/${name}_standin.log" 2>&1
    fi
    if ! grep -qF "PASS $text" "$run/check.log" 2>/dev/null; then
        echo "FAIL $inject: '$text' does not pass on the stand-in run of $name, see $run/check.log"
        failed=$((failed + 1))
        continue
    fi
    log=$out/breaks/$name-$inject.log
    python3 tb/top/check_top.py "$name" --run "$run" --inject "$inject" > "$log" 2>&1
    status=$?
    line=$(grep -F "FAIL $text" "$log" | head -n1)
    if [ $status -ne 0 ] && [ -n "$line" ]; then
        echo "PASS $inject on the stand-in run of $name: ${line:0:150}"
        passed=$((passed + 1))
    else
        echo "FAIL $inject on the stand-in run of $name: check '$text' did not fail, see $log"
        failed=$((failed + 1))
    fi
done

# Smoke checker with an unknown output, on whichever smoke run exists
smoke=$out/smoke/rtl/sim
if [ ! -f "$smoke/tb.log" ]; then
    smoke=$out/smoke/netlist/sim
fi
if [ -f "$smoke/tb.log" ]; then
    python3 tb/top/check_top.py tracks --run "$smoke" --smoke --inject unknown-output > "$out/breaks/smoke.log" 2>&1
    if [ $? -ne 0 ] && grep -q "FAIL control outputs known after reset" "$out/breaks/smoke.log"; then
        echo "PASS unknown-output on the smoke run"
        passed=$((passed + 1))
    else
        echo "FAIL unknown-output on the smoke run did not fail"
        failed=$((failed + 1))
    fi
else
    echo "FAIL unknown-output: no smoke run in $smoke"
    failed=$((failed + 1))
fi

# Testbench capture 900 ps late, about half a UI: the timing check fails
TB_TIMEOUT=900 tb/top/run_case.sh --no-build --as trains_late trains +capture_shift_ps=900 \
    > "$out/breaks/trains_late.log" 2>&1
if grep -q "FAIL output timing within half a UI" "$out/trains_late/check.log" 2>/dev/null; then
    echo "PASS capture 900 ps late: $(grep 'FAIL output timing within' "$out/trains_late/check.log" | cut -c1-120)"
    passed=$((passed + 1))
else
    echo "FAIL capture 900 ps late did not fail the timing check"
    failed=$((failed + 1))
fi

# More transmit resets in mid-word of a candidate asked for than were made
python3 tb/top/check_cut.py --run "$out/tx_reset_words" --stops 9 > "$out/breaks/tx_stops.log" 2>&1
if [ $? -ne 0 ] && grep -q "FAIL transmit reset commands stop the pairs" "$out/breaks/tx_stops.log"; then
    echo "PASS nine transmit resets in mid-word asked of tx_reset_words"
    passed=$((passed + 1))
else
    echo "FAIL nine transmit resets in mid-word asked of tx_reset_words did not fail"
    failed=$((failed + 1))
fi

# Transmit hold forced in mid-word: the whole-word check fails
tb/top/run_case.sh --no-build tests/cases/top/breaks/tx_hold_cut.cfg > "$out/breaks/tx_hold_cut.log" 2>&1
if grep -q "FAIL every output word leaves whole" "$out/tx_hold_cut/check.log" 2>/dev/null; then
    echo "PASS forced transmit hold: $(grep 'FAIL every output word' "$out/tx_hold_cut/check.log" | cut -c1-120)"
    passed=$((passed + 1))
else
    echo "FAIL forced transmit hold in mid-word did not fail the whole-word check"
    failed=$((failed + 1))
fi

# Offsets of two runs that disagree
python3 tb/top/check_top.py summary "$out/trains" "$out/trains_late" > "$out/breaks/summary.log" 2>&1
if [ $? -ne 0 ] && grep -q "FAIL output timing equal in every case" "$out/breaks/summary.log"; then
    echo "PASS offsets of trains and trains_late disagree"
    passed=$((passed + 1))
else
    echo "FAIL summary of disagreeing offsets did not fail"
    failed=$((failed + 1))
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
