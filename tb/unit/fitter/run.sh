#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run.sh  Fitter chain unit test against the model
# ----------------------------------------------------------------------------
set -euo pipefail
cd "$(dirname "$0")/../../.."
root=$PWD
here=tb/unit/fitter
out=${FITTER_BUILD:-build/fitter}
export PYTHONPATH=$root/model
mkdir -p "$out"

rtl="rtl/mmtp_pkg.sv rtl/mmtp_hit_store.sv rtl/mmtp_fit_select.sv rtl/mmtp_track_fitter.sv rtl/mmtp_cand_select.sv"

# Lint
verilator --lint-only -Wall $here/lint.vlt $rtl --top-module mmtp_track_fitter
verilator --lint-only -Wall $here/lint.vlt $rtl --top-module mmtp_hit_store
verilator --lint-only -Wall $here/lint.vlt $rtl --top-module mmtp_cand_select

# Tables
python3 -m mmtp_model tables --out "$out/tables" > /dev/null
tables=$(realpath "$out/tables")

# Testbench, one build per road delay, so that the hit store is checked at
# each of its three alignments
build_tb() {
    verilator --binary --timing -j "$(nproc)" --timescale 1ns/1ps -Wno-fatal \
        $here/lint.vlt $rtl $here/tb_fitter.sv --top-module tb_fitter \
        -GROAD_DELAY="$1" \
        -GCOEF_INIT="\"$tables/coef.hex\"" -GKT_INIT="\"$tables/kt.hex\"" -GROI_INIT="\"$tables/roi.hex\"" \
        -Mdir "$out/obj-$1" -o tb_fitter > "$out/verilate-$1.log"
}
for delay in 12 13 14; do
    build_tb $delay
done

# Cases: configuration, table writes and reads and a reset in mid-run
status=0
passed=0
failed=0
run_case() {
    local name=$1 delay=$2
    shift 2
    python3 $here/fitter_vectors.py gen --tables "$tables" \
        --stim "$out/$name.stim" --expect "$out/$name.expect" "$@"
    "$out/obj-$delay/tb_fitter" +stim="$out/$name.stim" +log="$out/$name.log" > "$out/$name.sim"
    python3 $here/fitter_vectors.py check --expect "$out/$name.expect" --log "$out/$name.log" \
        > "$out/$name.check" || status=1
    cat "$out/$name.check"
    local line
    line=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$out/$name.check") || { status=1; return; }
    passed=$((passed + ${line%% *}))
    line=${line#*, }
    failed=$((failed + ${line%% *}))
}

run_case default 12 --seed 1 --crossings 3000 --write-every 400 --reset-at 1500 --read-every 1
run_case narrow  12 --seed 2 --crossings 1500 --w-prec 0 --w-stereo 0 --dt-limit 600
run_case wide    12 --seed 3 --crossings 1500 --w-prec 3 --w-stereo 15 --dt-limit 4095
run_case cut     12 --seed 4 --crossings 1500 --w-prec 1 --w-stereo 4 --dt-limit 150 --write-every 300 --read-every 1
run_case late13  13 --seed 5 --crossings 1000 --write-every 250 --read-every 1
run_case late14  14 --seed 6 --crossings 1000 --reset-at 400 --read-every 1

echo "fitter: $passed passed, $failed failed"
exit $status
