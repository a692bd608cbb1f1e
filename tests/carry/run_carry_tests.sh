#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run_carry_tests.sh  Carry chain re-packer on a good and a faulty netlist
# ----------------------------------------------------------------------------
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/carry}
source <(sed -n 's/^\([A-Z_]*\) *:= *\(.*\)$/\1="\2"/p' "$root/flow/settings.mk")
library=$(yosys-config --datdir)
passed=0
failed=0
rm -rf "$build"
mkdir -p "$build"
cd "$build"

result() {
    if [ "$1" -eq 0 ]; then
        echo "ok    $2"
        passed=$((passed + 1))
    else
        echo "FAIL  $2"
        failed=$((failed + 1))
    fi
}

# Synthesis of the adders and comparisons
if ! yosys -q -l synth.log -p "synth_ecp5 $SYNTH_FLAGS -top carry_case -json raw.json" \
        "$root/tests/cases/carry/arith.v" > /dev/null 2>&1; then
    echo "FAIL  synthesis of tests/cases/carry/arith.v, see $build/synth.log"
    echo "0 passed, 1 failed"
    exit 1
fi

# Re-packed netlist, its own comparison passing
python3 "$root/scripts/carry_chains.py" raw.json good.json > good.txt 2>&1
status=$?
rebuilt=$(sed -n 's/^chains rebuilt: //p' good.txt)
[ $status -eq 0 ] && [ "${rebuilt:-0}" -ge 7 ]
result $? "re-packed, $(head -n 1 good.txt)"

# A wrong generator is found by the script's own comparison
python3 "$root/scripts/carry_chains.py" raw.json bad.json --plant-fault > planted.txt 2>&1
[ $? -eq 1 ] && grep -q "differs" planted.txt
result $? "planted generator fault refused: $(tail -n 1 planted.txt)"

# Simulation of both netlists against the RTL with the cell models of Yosys
python3 "$root/scripts/carry_chains.py" raw.json bad.json --plant-fault --no-check > /dev/null 2>&1
simulate() {
    local name=$1 netlist=$2
    python3 "$root/tests/carry/pair_netlists.py" raw.json "$netlist" carry_case "pair_$name.json" &&
    yosys -q -p "read_json pair_$name.json; write_verilog -noattr pair_$name.v" > /dev/null 2>&1 &&
    timeout 600 verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -I"$library/ecp5" \
        "$library/ecp5/cells_sim.v" "$root/tests/carry/tb_carry.v" "$root/tests/cases/carry/arith.v" \
        "pair_$name.v" --top-module tb_carry -Mdir "obj_$name" -o tb > "build_$name.log" 2>&1 &&
    "./obj_$name/tb" > "sim_$name.log" 2>&1
}
simulate good good.json
grep -q "^PASS" sim_good.log
result $? "simulation of the re-packed netlist: $(grep -m1 -E '^(PASS|FAIL)' sim_good.log || echo 'no result')"
simulate bad bad.json
grep -q "^FAIL" sim_bad.log
result $? "simulation of the faulty netlist fails: $(grep -m1 -E '^(PASS|FAIL)' sim_bad.log || echo 'no result')"

# Packing adds no feed-in or feed-out cell to the re-packed chains
pack() {
    nextpnr-ecp5 $DEVICE_FLAGS --json "$1.json" --lpf-allow-unconstrained --pack-only \
        --write "$1.packed.json" --log "$1.pack.log" --quiet > /dev/null 2>&1
}
if pack raw && pack good; then
    before=$(sed -n 's/.*TRELLIS_COMB: *\([0-9]*\)\/.*/\1/p' raw.pack.log)
    after=$(sed -n 's/.*TRELLIS_COMB: *\([0-9]*\)\/.*/\1/p' good.pack.log)
    feeds=$(grep -c '"\$nextpnr_CCU2C' good.packed.json)
    [ -n "$before" ] && [ -n "$after" ] && [ "$after" -lt "$before" ] && [ "$feeds" -eq 0 ]
    result $? "packed logic cells $before before, $after after, $feeds feed cells"
else
    result 1 "packing, see $build/raw.pack.log and $build/good.pack.log"
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
