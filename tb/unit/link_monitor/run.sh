#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run.sh  Link monitor alignment capture unit test
# ----------------------------------------------------------------------------
# Usage: tb/unit/link_monitor/run.sh
#   BUILD  build folder, default build/link_monitor
set -u
cd "$(dirname "$0")/../../.."

build=${BUILD:-build/link_monitor}
here=tb/unit/link_monitor
rtl="rtl/mmtp_pkg.sv rtl/mmtp_link_monitor.sv"
passed=0
failed=0

fail() {
    echo "FAIL $1"
    failed=$((failed + 1))
}

for tool in verilator timeout; do
    if ! command -v "$tool" >/dev/null 2>&1; then
        fail "tool $tool not found"
    fi
done
if [ "$failed" -ne 0 ]; then
    echo "link_monitor: $passed passed, $failed failed"
    exit 1
fi

mkdir -p "$build/logs" "$build/sim"

# ----------------------------------------------------------------------------
# Lint and build
# ----------------------------------------------------------------------------
if verilator --lint-only -Wall $here/lint.vlt $rtl --top-module mmtp_link_monitor \
        > "$build/logs/lint.log" 2>&1; then
    passed=$((passed + 1))
else
    fail "lint of mmtp_link_monitor, see $build/logs/lint.log"
fi

if verilator --binary --timing -j 2 --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style \
        -CFLAGS -O1 --Mdir "$build/sim" --top-module tb_link_monitor -o tb_link_monitor \
        $here/lint.vlt $rtl $here/tb_link_monitor.sv > "$build/logs/build.log" 2>&1; then
    passed=$((passed + 1))
else
    fail "build, see $build/logs/build.log"
fi

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------
# A run passes on its closing line with no failed check. The broken run
# expects the commit a cycle early and must end with failed checks.
run() {
    local name=$1
    shift
    local log="$build/logs/$name.log"
    if [ ! -x "$build/sim/tb_link_monitor" ]; then
        echo "no binary" > "$log"
        return
    fi
    timeout 300 "$build/sim/tb_link_monitor" "$@" > "$log" 2>&1
    echo $? > "$build/logs/$name.exit"
}

result() {
    grep -E '^tb_link_monitor: [0-9]+ passed, [0-9]+ failed$' "$1" | tail -n 1
}

for seed in 1 2; do
    name=seed$seed
    run $name +seed=$seed
    line=$(result "$build/logs/$name.log")
    if [ "$(cat "$build/logs/$name.exit" 2>/dev/null)" != 0 ] || [ -z "$line" ]; then
        fail "$name: exit $(cat "$build/logs/$name.exit" 2>/dev/null), see $build/logs/$name.log"
    elif echo "$line" | grep -qE ' [1-9][0-9]* failed$|: 0 passed'; then
        fail "$name: $line"
        grep -m 10 '^FAIL' "$build/logs/$name.log"
    else
        echo "PASS $name: $line"
        grep -E '^(scenarios|normal capture)' "$build/logs/$name.log"
        passed=$((passed + 1))
    fi
done

run broken +seed=1 +break=1
line=$(result "$build/logs/broken.log")
if [ -n "$line" ] && echo "$line" | grep -qE ' [1-9][0-9]* failed$'; then
    echo "PASS broken run fails as it must: $line"
    grep -m 2 '^FAIL' "$build/logs/broken.log"
    passed=$((passed + 1))
else
    fail "broken run did not fail: ${line:-no closing line}"
fi

echo "link_monitor: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
