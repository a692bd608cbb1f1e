#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run_all.sh  Unit testbenches of every unit
# ----------------------------------------------------------------------------
set -u
cd "$(dirname "$0")/../.."
out=${BUILD:-build}/unit
mkdir -p "$out"

units=(finder fitter rx bus readout eth regproto monitor link_monitor)
# UNITS narrows the set, as the planted-bug runs do for the unit of a fault
if [ -n "${UNITS:-}" ]; then
    read -r -a units <<< "$UNITS"
fi
export FINDER_BUILD=$out/finder FITTER_BUILD=$out/fitter
for unit in "${units[@]}"; do
    ( BUILD=$out/$unit tb/unit/$unit/run.sh > "$out/$unit.log" 2>&1; echo $? > "$out/$unit.exit" ) &
done
wait

passed=0
failed=0
for unit in "${units[@]}"; do
    code=$(cat "$out/$unit.exit" 2>/dev/null || echo missing)
    tail -n 1 "$out/$unit.log"
    if [ "$code" = "0" ]; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
        echo "run_all: unit $unit failed (exit $code), log $out/$unit.log"
        tail -n 20 "$out/$unit.log"
    fi
done
echo "units: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
