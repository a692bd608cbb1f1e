#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run_readout_breaks.sh  Injected faults on finished readout runs
# ----------------------------------------------------------------------------
# Usage: tb/top/run_readout_breaks.sh [RUN_DIR...]
#   Runs the checker on finished readout runs (default: every readout case
#   in build/tb, or TB_BUILD) once per fault of readout_check, and requires
#   the named check to fail each time.
set -uo pipefail
cd "$(dirname "$0")/../.."
export PYTHONPATH=$PWD/model

out=${TB_BUILD:-build/tb}
if [ $# -gt 0 ]; then
    runs=("$@")
else
    mapfile -t runs < <(ls tests/cases/top/readout_*.cfg | xargs -n1 basename | sed "s|\.cfg$||; s|^|$out/|")
fi

passed=0
failed=0
for run in "${runs[@]}"; do
    name=$(basename "$run")
    case_file=tests/cases/top/$name.cfg
    [ -f "$case_file" ] || case_file=tests/cases/top/rate/$name.cfg
    if [ ! -f "$run/readout_plan.json" ] || [ ! -f "$case_file" ]; then
        echo "FAIL $name: no finished readout run in $run"
        failed=$((failed + 1))
        continue
    fi
    rm -rf "$run/breaks"
    mkdir -p "$run/breaks"
    python3 tb/top/check_top.py "$case_file" --run "$run" > "$run/breaks/clean.log" 2>&1
    while IFS='|' read -r kind check; do
        # A fault counts only where its check passes on the clean run
        if ! grep -qxF "PASS $check" <(sed 's/: .*//' "$run/breaks/clean.log"); then
            continue
        fi
        log=$run/breaks/$kind.log
        [ -f "$log" ] || python3 tb/top/check_top.py "$case_file" --run "$run" --readout-inject "$kind" \
            > "$log" 2>&1
        if ! grep -q "^  injected:" "$log"; then
            echo "SKIP $name $kind: nothing to change in this run"
        elif grep -q "^FAIL $check" "$log"; then
            echo "PASS $name $kind fails '$check'"
            passed=$((passed + 1))
        else
            echo "FAIL $name $kind leaves '$check' passing"
            failed=$((failed + 1))
        fi
    done < <(python3 -c "
import sys; sys.path.insert(0, 'tb/top')
import readout_check
for kind, (names, _) in readout_check.READOUT_INJECTIONS.items():
    for name in names:
        print('%s|%s' % (kind, name))")
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
