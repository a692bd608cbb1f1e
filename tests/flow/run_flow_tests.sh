#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run_flow_tests.sh  Flow settings check on good and bad copies
# ----------------------------------------------------------------------------
set -u
cd "$(dirname "$0")/../.."
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
passed=0
failed=0

expect() {
    local name=$1 want=$2 root=$3
    if python3 scripts/check_flow.py --root "$root" >"$work/$name.log" 2>&1; then got=pass; else got=fail; fi
    if [ "$got" = "$want" ]; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
        echo "run_flow_tests: $name: expected $want, got $got"
        cat "$work/$name.log"
    fi
}

copy() {
    mkdir -p "$work/$1/flow" "$work/$1/constr"
    cp flow/* "$work/$1/flow/"
    cp constr/mmtp.lpf "$work/$1/constr/"
    cp Makefile "$work/$1/"
}

expect good pass .

copy speed
sed -i 's/--speed 8/--speed 6/' "$work/speed/flow/settings.mk"
expect speed_grade fail "$work/speed"

copy freq
sed -i 's/"bc_clk"     40.000/"bc_clk"     20.000/' "$work/freq/constr/mmtp.lpf"
expect bc_clk_frequency fail "$work/freq"

copy allow
echo 'EXTRA := --timing-allow-fail' >> "$work/allow/flow/settings.mk"
expect allow_fail fail "$work/allow"

copy ooc
sed -i 's/OOC_CORE_MHZ   := 160/OOC_CORE_MHZ   := 120/' "$work/ooc/flow/settings.mk"
expect ooc_margin fail "$work/ooc"

# Start state check on the flip-flops of a small design, as flow/synth.sh
# lists them
start_case() {
    local name=$1 want=$2 source=$3 top=$4
    if ! yosys -q -l "$work/$name.yosys.log" -p "read_slang $source --top $top
            synth_ecp5 -top $top -run begin:map_ffs
            select t:\$_DFF_?_ t:\$_DFFE_??_ %u t:\$_DLATCH_?_ %u %x:+[Q]
            write_json -selected $work/$name.json" >/dev/null 2>&1; then
        failed=$((failed + 1))
        echo "run_flow_tests: $name: synthesis failed, see $work/$name.yosys.log"
        tail -n3 "$work/$name.yosys.log"
        return
    fi
    start_report "$name" "$want" "$work/$name.json"
}

start_report() {
    local name=$1 want=$2 report=$3
    if python3 scripts/check_start.py "$report" >"$work/$name.log" 2>&1; then got=pass; else got=fail; fi
    if [ "$got" = "$want" ]; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
        echo "run_flow_tests: $name: expected $want, got $got"
        cat "$work/$name.log"
    fi
}

start_case defined_start pass tests/cases/start/defined_start.sv defined_start
start_case no_start fail tests/cases/start/no_start.sv no_start
if ! grep -q "no_start: strobe\[0\] (\$_DFF_P_) has neither" "$work/no_start.log"; then
    failed=$((failed + 1))
    echo "run_flow_tests: no_start: the strobe is not named"
    cat "$work/no_start.log"
fi
start_case ram_read_first fail tests/cases/start/ram_read_first.sv ram_read_first
if ! grep -q "emulate_transparency.*\\[0\\] (" "$work/ram_read_first.log" \
        || grep -q "emulate_.*\\[[0-9]*:0\\] (" "$work/ram_read_first.log"; then
    failed=$((failed + 1))
    echo "run_flow_tests: ram_read_first: expected only the one-bit write flag to be named"
    cat "$work/ram_read_first.log"
fi
start_report start_missing fail "$work/missing.json"
echo '{"modules": {"m": {"cells": {"c": {"type": "$_DFF_P_"}}}}}' > "$work/unparsed.json"
start_report start_unparsed fail "$work/unparsed.json"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
