#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run.sh  Monitor unit test against counts of the stimulus
# ----------------------------------------------------------------------------
set -euo pipefail
cd "$(dirname "$0")/../../.."
here=tb/unit/monitor
out=${BUILD:-build/unit/monitor}
mkdir -p "$out"

rtl="rtl/mmtp_pkg.sv rtl/mmtp_sync.sv rtl/mmtp_monitor_ram.sv rtl/mmtp_monitor_hist.sv rtl/mmtp_monitor_slots.sv rtl/mmtp_monitor_plane.sv rtl/mmtp_monitor_count.sv rtl/mmtp_monitor.sv"
model=sim/ecp5/DP16KD.v

# Lint
verilator --lint-only -Wall --timescale 1ns/1ps $here/lint.vlt $model $rtl --top-module mmtp_monitor

# Testbench
verilator --binary --timing -j 2 --timescale 1ns/1ps -Wno-fatal \
    $here/lint.vlt $model $rtl $here/tb_monitor.sv --top-module tb_monitor \
    -Mdir "$out/obj" -o tb_monitor > "$out/verilate.log"

# Cases, each ending in one summary line
status=0
passed=0
failed=0
run_case() {
    local name=$1
    shift
    "$out/obj/tb_monitor" "$@" > "$out/$name.log" 2>&1 || true
    local line
    line=$(grep -E '^monitor: [0-9]+ passed, [0-9]+ failed$' "$out/$name.log" | tail -n 1) \
        || { echo "$name: no summary line in $out/$name.log"; status=1; return; }
    echo "$name: ${line#monitor: }"
    line=${line#monitor: }
    CASE_PASSED=${line%% *}
    line=${line#*, }
    CASE_FAILED=${line%% *}
}

run_case seed1 +seed=1 +crossings=3000
passed=$((passed + CASE_PASSED)); failed=$((failed + CASE_FAILED))
run_case seed2 +seed=2 +crossings=6000 +saturate=0
passed=$((passed + CASE_PASSED)); failed=$((failed + CASE_FAILED))

# One hit that the model does not see must fail its bin and hit count
CASE_FAILED=0
run_case bad +seed=3 +crossings=1000 +saturate=0 +bad=1
if [ "$CASE_FAILED" -eq 0 ]; then
    echo "bad: the extra hit was not caught"
    status=1
else
    grep -m 4 '^FAIL' "$out/bad.log"
    passed=$((passed + 1))
fi

[ "$failed" -eq 0 ] || status=1
echo "monitor: $passed passed, $failed failed"
exit $status
