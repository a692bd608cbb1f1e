#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run_all.sh  Run every top-level case in parallel
# ----------------------------------------------------------------------------
# Usage: tb/top/run_all.sh [--long] [--jobs N] [CASE...]
#   Builds once, runs the cases of tests/cases/top (or the named ones),
#   compares the output timing of all runs and prints one line per case,
#   then 'N passed, N failed'. Exits non-zero on any failure.
set -uo pipefail
cd "$(dirname "$0")/../.."
export PYTHONPATH=$PWD/model

long=""
jobs=${TB_JOBS:-8}
while [ $# -gt 0 ]; do
    case "$1" in
        --long) long="--long"; shift ;;
        --jobs) jobs=$2; shift 2 ;;
        *)      break ;;
    esac
done

out=${TB_BUILD:-build/tb}
if [ $# -gt 0 ]; then
    cases=("$@")
else
    mapfile -t cases < <(ls tests/cases/top/*.cfg 2>/dev/null | xargs -n1 basename | sed 's/\.cfg$//')
fi
if [ ${#cases[@]} -eq 0 ]; then
    echo "no cases in tests/cases/top"
    echo "0 passed, 1 failed"
    exit 1
fi

start=$(date +%s)
if ! tb/top/run_case.sh --build-only; then
    echo "0 passed, ${#cases[@]} failed"
    exit 1
fi
# Cases from a random start state have a build of their own
for name in "${cases[@]}"; do
    file=$name
    [ -f "$file" ] || file=tests/cases/top/$name.cfg
    if grep -qE '^[[:space:]]*random_start[[:space:]]' "$file" 2>/dev/null; then
        if ! tb/top/run_case.sh --build-only --random; then
            echo "0 passed, ${#cases[@]} failed"
            exit 1
        fi
        break
    fi
done

# Cases in parallel, each leaves its status in its own folder
results=$out/${long:+long/}results
rm -rf "$results"
mkdir -p "$results"
export long results
printf '%s\n' "${cases[@]}" | xargs -P "$jobs" -I{} sh -c \
    'tb/top/run_case.sh --no-build $long {} > "$results/{}.txt" 2>&1; echo $? > "$results/{}.status"'

# Known failures, each listed with its reason in tests/cases/top/known_misses.txt
# and in the known issues of README.md
misses_file=tests/cases/top/known_misses.txt
listed() { [ -f "$misses_file" ] && grep -q "^$1[[:space:]]" "$misses_file"; }

passed=0
failed=0
misses=0
runs=()
for name in "${cases[@]}"; do
    cat "$results/$name.txt" 2>/dev/null || echo "$name: FAIL no result"
    status=$(cat "$results/$name.status" 2>/dev/null || echo 1)
    if [ "$status" = 0 ]; then
        passed=$((passed + 1))
        listed "$name" && echo "$name: listed as a known miss but passes; take it off the list"
    elif listed "$name"; then
        misses=$((misses + 1))
        echo "$name: listed miss ($(grep "^$name[[:space:]]" "$misses_file" | cut -f2-))"
        continue
    else
        failed=$((failed + 1))
    fi
    runs+=("$out/${long:+long/}$name")
done

# Ethernet client, checker and PHY model on their own, full runs only
if [ $# -eq 0 ] && [ -z "$long" ]; then
    if python3 -m pytest -q tb/top/test_eth.py tb/top/test_start.py > "$results/test_eth.txt" 2>&1; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
        echo "test_eth: FAIL, see $results/test_eth.txt"
    fi
    tail -n1 "$results/test_eth.txt" | sed 's/^/test_eth: /'
    if tb/top/run_eth_loopback.sh > "$results/eth_loopback.txt" 2>&1; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
        echo "eth_loopback: FAIL, see $results/eth_loopback.txt"
    fi
    grep -E '^[0-9]+ passed' "$results/eth_loopback.txt" | sed 's/^/eth_loopback: /'
fi

# Output timing of every run against the others, listed misses left out
if python3 tb/top/check_top.py summary "${runs[@]}" > "$results/summary.txt" 2>&1; then
    passed=$((passed + 1))
else
    failed=$((failed + 1))
fi
grep -v '^[0-9]* passed' "$results/summary.txt"

echo "wall time $(( $(date +%s) - start )) s"
echo "listed misses: $misses"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
