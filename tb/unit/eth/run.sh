#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run.sh  Ethernet unit lint, testbench, self-test and planted fault
# ----------------------------------------------------------------------------
# Usage: tb/unit/eth/run.sh
#   BUILD  build folder, default build/eth
set -u
cd "$(dirname "$0")/../../.."

here=tb/unit/eth
build=${BUILD:-build/eth}
passed=0
failed=0

fail() {
    echo "FAIL $1"
    failed=$((failed + 1))
}

for tool in verilator iverilog vvp python3 timeout; do
    command -v "$tool" >/dev/null 2>&1 || fail "tool $tool not found"
done
if [ "$failed" -ne 0 ]; then
    echo "eth: $passed passed, $failed failed"
    exit 1
fi

mkdir -p "$build/logs" "$build/sim"
rtl="rtl/mmtp_pkg.sv rtl/mmtp_sync.sv rtl/mmtp_eth_pkg.sv rtl/mmtp_eth_cross.sv rtl/mmtp_eth_rx.sv
     rtl/mmtp_eth_parse.sv rtl/mmtp_eth_tx.sv rtl/mmtp_eth_mdio.sv rtl/mmtp_eth.sv"
models="sim/ecp5/IDDRX1F.v sim/ecp5/ODDRX1F.v"

# ----------------------------------------------------------------------------
# Lint
# ----------------------------------------------------------------------------
if verilator --lint-only -Wall --timescale 1ps/1ps $here/lint.vlt $rtl $models \
        --top-module mmtp_eth > "$build/logs/lint.log" 2>&1; then
    passed=$((passed + 1))
else
    fail "lint, see $build/logs/lint.log"
fi

# ----------------------------------------------------------------------------
# Testbench build
# ----------------------------------------------------------------------------
binary=$build/sim/tb_eth/tb_eth
rm -rf "$build/sim/tb_eth"
if ! verilator --binary --timing -j 2 --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style \
        -CFLAGS -O1 --Mdir "$build/sim/tb_eth" --top-module tb_eth -o tb_eth \
        $here/lint.vlt $rtl $models $here/tb_eth.sv > "$build/logs/build.log" 2>&1; then
    fail "testbench build, see $build/logs/build.log"
fi

# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------
# A case passes on the checker's closing line with no failed check; a missing
# binary, a crash, a time-out or a missing closing line fails it
run_case() {
    local name=$1 seed=$2
    shift 2
    local stim=$build/$name.stim expect=$build/$name.json log=$build/$name.log
    if ! python3 $here/eth_cases.py gen --seed "$seed" --reset-cycles 200 \
            --stim "$stim" --expect "$expect" > "$build/logs/$name.gen" 2>&1; then
        fail "$name: case generation"
        return
    fi
    if [ ! -x "$binary" ]; then
        fail "$name: no binary"
        return
    fi
    rm -f "$log"
    timeout 600 "$binary" +stim="$stim" +log="$log" +verilator+seed+"$seed" "$@" > "$build/logs/$name.sim" 2>&1
    local status=$?
    python3 $here/eth_cases.py check --expect "$expect" --log "$log" > "$build/logs/$name.check" 2>&1
    local line
    line=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$build/logs/$name.check" | tail -n 1)
    if [ $status -ne 0 ] || [ -z "$line" ] || ! echo "$line" | grep -q ' 0 failed$'; then
        grep '^FAIL' "$build/logs/$name.check" | head -n 10
        fail "$name: exit $status, ${line:-no closing line}"
    else
        echo "PASS $name: $line"
        passed=$((passed + 1))
    fi
}

# The receive clock is 0.1 % fast on seeds 1 and 2 and 0.1 % slow on seed 3
run_case seed1 1
run_case seed2 2
run_case seed3 3 +rxc_half=4004

# ----------------------------------------------------------------------------
# Four-state run under Icarus
# ----------------------------------------------------------------------------
# Registers without a reset start unknown here, so an unknown that reaches a
# frame, a datagram or a register read fails the check
mkdir -p "$build/icarus"
if iverilog -g2012 -s tb_eth -o "$build/icarus/tb.vvp" $rtl $models $here/tb_eth.sv \
        > "$build/logs/icarus_build.log" 2>&1; then
    python3 $here/eth_cases.py gen --seed 4 --reset-cycles 200 \
        --stim "$build/icarus.stim" --expect "$build/icarus.json" > /dev/null 2>&1
    rm -f "$build/icarus.log"
    timeout 900 vvp -n "$build/icarus/tb.vvp" +stim="$build/icarus.stim" +log="$build/icarus.log" \
        > "$build/logs/icarus.sim" 2>&1
    status=$?
    python3 $here/eth_cases.py check --expect "$build/icarus.json" --log "$build/icarus.log" \
        > "$build/logs/icarus.check" 2>&1
    line=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$build/logs/icarus.check" | tail -n 1)
    if [ $status -ne 0 ] || [ -z "$line" ] || ! echo "$line" | grep -q ' 0 failed$'; then
        grep '^FAIL' "$build/logs/icarus.check" | head -n 10
        fail "icarus: exit $status, ${line:-no closing line}"
    else
        echo "PASS icarus: $line"
        passed=$((passed + 1))
    fi
else
    fail "icarus build, see $build/logs/icarus_build.log"
fi

# ----------------------------------------------------------------------------
# Checker self-test
# ----------------------------------------------------------------------------
# One byte of the first frame sent is changed in a copy of the log, and the
# checker must then fail
log=$build/seed1.log
broken=$build/seed1-broken.log
if [ -f "$log" ]; then
    python3 - "$log" "$broken" <<'PYTHON'
import sys
lines = open(sys.argv[1]).read().splitlines()
for index, line in enumerate(lines):
    if line.startswith("T "):
        fields = line.split()
        data = bytearray.fromhex(fields[2])
        data[20] ^= 0x40
        lines[index] = "T %s %s" % (fields[1], data.hex())
        break
open(sys.argv[2], "w").write("\n".join(lines) + "\n")
PYTHON
    if python3 $here/eth_cases.py check --expect "$build/seed1.json" --log "$broken" \
            > "$build/logs/broken.check" 2>&1; then
        fail "checker passed a log with a changed frame byte"
    else
        echo "PASS checker self-test: $(grep -m1 '^FAIL' "$build/logs/broken.check")"
        passed=$((passed + 1))
    fi
else
    fail "checker self-test: no log"
fi

# ----------------------------------------------------------------------------
# Planted fault
# ----------------------------------------------------------------------------
# Port 1 taken in the cycle of its discard pulse, in a copy of the RTL that
# must hold the line exactly once; seed 1 must then fail on that rule
planted=$build/planted
original="end else if (utx1_valid && !utx1_discarded) begin"
rm -rf "$planted"
mkdir -p "$planted/rtl"
cp $rtl "$planted/rtl/"
if [ "$(grep -cF -- "$original" rtl/mmtp_eth_tx.sv)" != 1 ]; then
    fail "planted_hold: line not found once"
else
    sed -i "s/utx1_valid \&\& !utx1_discarded/utx1_valid/" "$planted/rtl/mmtp_eth_tx.sv"
    if ! verilator --binary --timing -j 2 --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style \
            -CFLAGS -O1 --Mdir "$planted/sim" --top-module tb_eth -o tb_eth \
            $here/lint.vlt ${rtl//rtl\//$planted/rtl/} $models $here/tb_eth.sv \
            > "$build/logs/planted_build.log" 2>&1; then
        fail "planted_hold: build, see $build/logs/planted_build.log"
    else
        rm -f "$build/planted.log"
        timeout 600 "$planted/sim/tb_eth" +stim="$build/seed1.stim" +log="$build/planted.log" \
            +verilator+seed+1 > "$build/logs/planted.sim" 2>&1
        python3 $here/eth_cases.py check --expect "$build/seed1.json" --log "$build/planted.log" \
            > "$build/logs/planted.check" 2>&1
        if grep -q "port 1 ready in the cycle after its discard pulse" "$build/logs/planted.check"; then
            echo "PASS planted_hold failed on: port 1 ready in the cycle after its discard pulse"
            passed=$((passed + 1))
        else
            fail "planted_hold not reported, see $build/logs/planted.check"
        fi
    fi
fi

echo "eth: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
