#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run_sta_tests.sh  Routed timing check on a good and planted SDFs
# ----------------------------------------------------------------------------
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
tests=tests/sta
build=${BUILD_DIR:-$root/build/sta_tests}
passed=0
failed=0
source <(sed -n 's/^\([A-Z_]*\) *:= *\(.*\)$/\1="\2"/p' flow/settings.mk)

rm -rf "$build"
mkdir -p "$build/base"

# Test design
if ! yosys -q -l "$build/synth.log" -p "read_verilog -sv $tests/sta_case.sv; synth_ecp5 -top sta_case -json $build/case.json" ||
   ! nextpnr-ecp5 $DEVICE_FLAGS --json "$build/case.json" --lpf $tests/sta_case.lpf --seed 1 \
        --write "$build/base/routed.json" --sdf "$build/base/routed.sdf" --log "$build/pnr.log" --quiet; then
    echo "FAIL  the test design did not synthesize, place and route (see $build)"
    echo "0 passed, 1 failed"
    exit 1
fi

# copy NAME: a copy of the routed seed
copy() {
    mkdir -p "$build/$1"
    ln -sf "$build/base/routed.json" "$build/$1/routed.json"
    cp "$build/base/routed.sdf" "$build/$1/routed.sdf"
}

# plant NAME SED_SCRIPT: a copy of the routed seed with one SDF edit
plant() {
    local name=$1 script=$2
    copy "$name"
    sed -i "$script" "$build/$name/routed.sdf"
    if cmp -s "$build/base/routed.sdf" "$build/$name/routed.sdf"; then
        echo "FAIL  $name: the SDF edit matched nothing"
        failed=$((failed + 1))
        return 1
    fi
}

# expect NAME pass|fail TEXT [VAR=VALUE...]: run flow/sta.sh on build/NAME
expect() {
    local name=$1 want=$2 text=$3
    shift 3
    local output status got
    output=$(env STA_SDC=$tests/sta_case.sdc STA_DOC=$tests/bounds.rst STA_TIMED="clk_a clk_b" \
        STA_LPF=$tests/sta_case.lpf "$@" flow/sta.sh "$build/$name" "$build/$name/sta" 2>&1)
    status=$?
    got=$([ $status -eq 0 ] && echo pass || echo fail)
    if [ "$got" != "$want" ] || ! grep -qF -- "$text" <<< "$output"; then
        echo "FAIL  $name: got $got (exit $status), expected $want with '$text'"
        tail -n 20 <<< "$output" | sed 's/^/      /'
        failed=$((failed + 1))
    else
        echo "ok    $name: $got, '$text'"
        passed=$((passed + 1))
    fi
}

# As routed
expect base pass "sta_report: base: PASS"

# Clock skew longer than the data path: the second shift stage gets its
# clock 2 ns late, after the next value has already arrived.
plant hold 's#\(INTERCONNECT \\$gbuf\\$clk_a\\$TRELLIS_IO_IN/CLKO shift_a_TRELLIS_FF_Q_2/CLK\) ([^)]*) ([^)]*)#\1 (2000:2000:2000) (2000:2000:2000)#' &&
    expect hold fail "FAIL: clk_a hold slack"

# Long data path inside clock A (the LUT input is the router's choice)
plant setup 's#\(INTERCONNECT shift_a_TRELLIS_FF_Q_1/Q parity_a_TRELLIS_FF_Q_DI_LUT4_Z/[A-D]\) ([^)]*) ([^)]*)#\1 (12000:12000:12000) (12000:12000:12000)#' &&
    expect setup fail "FAIL: clk_a setup slack"

# Crossing longer than its bound, into the first synchronizer stage
plant crossing 's#\(INTERCONNECT parity_a_TRELLIS_FF_Q/Q sync_b_TRELLIS_FF_Q[_0-9]*/M\) ([^)]*) ([^)]*)#\1 (6000:6000:6000) (6000:6000:6000)#' &&
    expect crossing fail "FAIL: crossing clk_a to clk_b"

# Path group above its own bound and within the bound of its pair
plant group 's#\(INTERCONNECT u_sample.mark_TRELLIS_FF_Q/Q u_sample.sample_TRELLIS_FF_Q/M\) ([^)]*) ([^)]*)#\1 (3000:3000:3000) (3000:3000:3000)#' &&
    expect group fail "FAIL: crossing clk_a to clk_b group sample is"

# Path group whose capture register is not in the netlist
copy no_register
expect no_register fail "group lost: no flip-flop of u_sample.lost" STA_DOC=tests/cases/sta/bounds_no_register.rst

# Path group that no path reaches
copy no_path
expect no_path fail "group back has no path" STA_DOC=tests/cases/sta/bounds_no_path.rst

# Crossing without a bound
copy unbounded
expect unbounded fail "has no bound" STA_DOC=$tests/bounds_other.rst

# LUT input with no arc: no instance has it, so the Liberty cell lacks it
plant no_arc '/(INSTANCE parity_a_TRELLIS_FF_Q_DI_LUT4_Z)/,/^    )$/{/IOPATH A F/d}' &&
    expect no_arc fail "parity_a_TRELLIS_FF_Q_DI_LUT4_Z/A (TRELLIS_COMB) has no arc and no check"

# Clock-to-output arc left out for one register: its output has no arc of
# its own in the SDF
plant no_clock_to_q '/(INSTANCE shift_a_TRELLIS_FF_Q_2)/,/^    )$/{/IOPATH CLK Q/d}' &&
    expect no_clock_to_q fail "output shift_a_TRELLIS_FF_Q_2/Q (TRELLIS_FF) has no arc in the SDF"

# One arc of a carry cell left out, where the cell's other arcs keep both
# pins timed: the cell of its configuration has the arc from the other
# carry cells, so OpenSTA leaves it unannotated
plant unannotated '/(INSTANCE u_ram36.write_addr_TRELLIS_FF_Q_DI_CCU2C_S1\\$CCU2_COMB0)/,/^    )$/{/IOPATH B F /d}' &&
    expect unannotated fail 'delay arc u_ram36.write_addr_TRELLIS_FF_Q_DI_CCU2C_S1$CCU2_COMB0/B -> u_ram36.write_addr_TRELLIS_FF_Q_DI_CCU2C_S1$CCU2_COMB0/F has no SDF value'

# Read arc of the only 36-bit block RAM left out: no instance of its
# configuration gives the arc, so only the check of every output finds it
plant no_ram_clock_to_q '/(INSTANCE u_ram36.mem.0.0)/,/^    )$/{/IOPATH CLKB DOA0 /d}' &&
    expect no_ram_clock_to_q fail "output u_ram36.mem.0.0/DOA0 (DP16KD) has no arc in the SDF"

# SDF construct the generator does not read
plant unparsed 's#^\(        (IOPATH A F .*\)$#\1\n        (COND A (IOPATH B F (1:1:1) (1:1:1)))#' &&
    expect unparsed fail "unparsed line"

# Clock on a missing pin: its registers have no clock
copy bad_pin
expect bad_pin fail "register clock pin shift_a_TRELLIS_FF_Q/CLK has no clock" STA_SDC=$tests/bad_pin.sdc

# Constraint file OpenSTA cannot read: it stops and the sections are missing
copy broken
expect broken fail "section design missing" STA_SDC=$tests/broken.sdc

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
