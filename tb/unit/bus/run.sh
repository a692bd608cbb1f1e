#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run.sh  Register bus unit test with target and core models
# ----------------------------------------------------------------------------
# Usage: tb/unit/bus/run.sh
#   BUILD  build folder, default build/bus
set -u
cd "$(dirname "$0")/../../.."

build=${BUILD:-build/bus}
passed=0
failed=0

fail() {
    echo "FAIL $1"
    failed=$((failed + 1))
}

for tool in verilator python3 timeout; do
    if ! command -v "$tool" >/dev/null 2>&1; then
        fail "tool $tool not found"
    fi
done
if [ "$failed" -ne 0 ]; then
    echo "bus: $passed passed, $failed failed"
    exit 1
fi

mkdir -p "$build/logs" "$build/tables" "$build/sim"
tables=$(cd "$build/tables" && pwd)

rtl="rtl/mmtp_pkg.sv rtl/mmtp_sync.sv rtl/mmtp_regs.sv rtl/mmtp_hit_translator.sv
     rtl/mmtp_bus_fabric.sv rtl/mmtp_bus_bridge.sv rtl/mmtp_bus_core.sv
     rtl/mmtp_bus_align.sv rtl/mmtp_bus_tx_status.sv"

# ----------------------------------------------------------------------------
# Lint
# ----------------------------------------------------------------------------
for top in mmtp_bus_fabric mmtp_bus_bridge mmtp_core_bus mmtp_bus_align mmtp_bus_tx_status \
           mmtp_regs mmtp_hit_translator; do
    if verilator --lint-only -Wall tb/unit/bus/lint.vlt $rtl --top-module $top \
            > "$build/logs/lint_$top.log" 2>&1; then
        passed=$((passed + 1))
    else
        fail "lint of $top, see $build/logs/lint_$top.log"
    fi
done

# ----------------------------------------------------------------------------
# Table images, random 29-bit entries
# ----------------------------------------------------------------------------
python3 - "$tables" <<'PY'
import random, sys
for plane, seed in ((1, 11), (8, 18)):
    rng = random.Random(seed)
    with open("%s/trans_p%d.hex" % (sys.argv[1], plane), "w") as out:
        for _ in range(1024):
            out.write("%08x\n" % rng.getrandbits(29))
PY

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------
if verilator --binary --timing -j 2 --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style \
        -CFLAGS -O1 --Mdir "$build/sim" --top-module tb_bus -o tb_bus \
        -GTABLE_P1="\"$tables/trans_p1.hex\"" -GTABLE_P8="\"$tables/trans_p8.hex\"" \
        tb/unit/bus/lint.vlt $rtl tb/unit/bus/tb_bus.sv > "$build/logs/build.log" 2>&1; then
    passed=$((passed + 1))
else
    fail "build, see $build/logs/build.log"
fi

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------
# A run passes on its closing line with no failed check. The broken run
# expects a wrong ID and must end with failed checks.
result() {
    local log=$1
    grep -E '^tb_bus: [0-9]+ passed, [0-9]+ failed$' "$log" | tail -n 1
}

run() {
    local name=$1
    shift
    local log="$build/logs/$name.log"
    if [ ! -x "$build/sim/tb_bus" ]; then
        fail "$name: no binary"
        return 1
    fi
    timeout 600 "$build/sim/tb_bus" "$@" > "$log" 2>&1
    echo $? > "$build/logs/$name.exit"
}

run normal +verilator+seed+1
line=$(result "$build/logs/normal.log")
if [ "$(cat "$build/logs/normal.exit" 2>/dev/null)" != 0 ] || [ -z "$line" ]; then
    fail "normal run: exit $(cat "$build/logs/normal.exit" 2>/dev/null), see $build/logs/normal.log"
elif echo "$line" | grep -qE ' [1-9][0-9]* failed$|: 0 passed'; then
    fail "normal run: $line"
    grep -m 10 '^FAIL' "$build/logs/normal.log"
else
    echo "PASS normal: $line"
    grep -E '^(requests|core resets)' "$build/logs/normal.log"
    passed=$((passed + 1))
fi

run broken +break=1
line=$(result "$build/logs/broken.log")
if [ -n "$line" ] && echo "$line" | grep -qE ' [1-9][0-9]* failed$'; then
    echo "PASS broken run fails as it must: $line"
    grep -m 2 '^FAIL' "$build/logs/broken.log"
    passed=$((passed + 1))
else
    fail "broken run did not fail: ${line:-no closing line}"
fi

echo "bus: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
