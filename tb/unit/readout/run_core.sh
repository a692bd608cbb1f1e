#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run_core.sh  Readout schedule check against the real core taps
# ----------------------------------------------------------------------------
# Usage: tb/unit/readout/run_core.sh [CASE...]
#   BUILD  build folder, default build/readout
# Builds the top-level testbench with the readout bound into mmtp_top and
# runs top-level cases. A case passes when the simulation ends normally, the
# readout reports no row written to the wrong crossing, and rows were
# checked.
set -u
cd "$(dirname "$0")/../../.."
export PYTHONPATH=$PWD/model

build=${BUILD:-build/readout}/core
cases=${*:-r1_three_roads core_reset}
obj=$build/obj
mkdir -p "$obj"

for tool in verilator python3 timeout; do
    command -v "$tool" >/dev/null 2>&1 || { echo "run_core: $tool not found"; exit 1; }
done

sources="$(cat sim/ecp5/files.f) $(cat rtl/files.f) rtl/mmtp_readout_ram.sv rtl/mmtp_readout_send.sv
         rtl/mmtp_readout.sv tb/unit/readout/bind_top.sv tb/top/tb_top.sv"
if ! verilator --binary --timing --timescale 1ps/1ps -j 2 -Wno-fatal -Wno-lint -Wno-style \
        -Wno-ZERODLY -CFLAGS -O2 -Irtl -Itb/top $sources --top-module tb_top \
        -Mdir "$obj" -o tb_top > "$build/verilate.log" 2>&1; then
    echo "run_core: FAIL build, see $build/verilate.log"
    exit 1
fi

status=0
for name in $cases; do
    run=$build/$name
    rm -rf "$run"
    mkdir -p "$run"
    if ! python3 tb/top/prepare_case.py "$name" --out "$run" > "$run/prepare.log" 2>&1; then
        echo "$name: FAIL preparation, see $run/prepare.log"
        status=1
        continue
    fi
    mapfile -t case_args < "$run/plusargs.txt"
    ( cd "$run" && timeout 1800 "$PWD/../obj/tb_top" +stim=stim.txt +settings=settings.txt +out=. \
        +EHXPLLL_LOCK_NS=2000 "${case_args[@]}" ) > "$run/sim.log" 2>&1
    code=$?
    rows=$(sed -n 's/^mmtp_readout: \([0-9]*\) rows checked.*/\1/p' "$run/sim.log" | tail -n 1)
    if [ $code -ne 0 ] || grep -q "mmtp_readout: .* written to the row" "$run/sim.log" \
            || [ -z "$rows" ] || [ "$rows" -eq 0 ]; then
        echo "$name: FAIL exit $code, rows checked ${rows:-none}, see $run/sim.log"
        status=1
    else
        echo "$name: PASS, $rows rows checked"
    fi
done
exit $status
