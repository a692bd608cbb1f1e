#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run.sh  Protocol engine unit test against the reference
# ----------------------------------------------------------------------------
set -euo pipefail
cd "$(dirname "$0")/../../.."
root=$PWD
here=tb/unit/regproto
out=${REGPROTO_BUILD:-${BUILD:-build}/regproto}
export PYTHONPATH=$root/model
mkdir -p "$out"

rtl="rtl/mmtp_pkg.sv rtl/mmtp_regproto_counters.sv rtl/mmtp_regproto.sv"

# Lint
verilator --lint-only -Wall $here/lint.vlt $rtl --top-module mmtp_regproto

# Testbench
verilator --binary --timing -j 2 --timescale 1ns/1ps -Wno-fatal --x-initial unique --x-assign unique \
    $here/lint.vlt $rtl $here/tb_regproto.sv --top-module tb_regproto \
    -Mdir "$out/obj" -o tb_regproto > "$out/verilate.log"

# Cases
status=0
passed=0
failed=0
run_case() {
    local name=$1
    shift
    python3 $here/regproto_vectors.py gen --stim "$out/$name.stim" --expect "$out/$name.expect" "$@"
    "$out/obj/tb_regproto" +verilator+rand+reset+2 +verilator+seed+7 +stim="$out/$name.stim" +log="$out/$name.log" > "$out/$name.sim"
    python3 $here/regproto_vectors.py check --expect "$out/$name.expect" --log "$out/$name.log" \
        > "$out/$name.check" || status=1
    local line
    line=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$out/$name.check") || { status=1; echo "$name: no result"; return; }
    echo "$name: $line"
    grep -v -E '^[0-9]+ passed' "$out/$name.check" || true
    passed=$((passed + ${line%% *}))
    line=${line#*, }
    failed=$((failed + ${line%% *}))
}

cases=$(ls tests/cases/regproto/*.txt tests/cases/regproto_rtl/*.txt)
[ -n "$cases" ] || { echo "regproto: no case files"; exit 1; }
for path in $cases; do
    run_case "$(basename "$path" .txt)" --case "$path"
done
run_case random1 --random 1 --count 3000
run_case random2 --random 2 --count 3000

# The comparison must see one wrong byte
python3 - "$out/duplicate_request.expect" "$out/corrupt.expect" <<'PY'
import sys
lines = open(sys.argv[1]).read().splitlines()
index = next(i for i, line in enumerate(lines) if line.startswith("reply"))
fields = lines[index].split()
fields[-1] = f"{int(fields[-1], 16) ^ 1:02x}"
lines[index] = " ".join(fields)
open(sys.argv[2], "w").write("\n".join(lines) + "\n")
PY
if python3 $here/regproto_vectors.py check --expect "$out/corrupt.expect" \
        --log "$out/duplicate_request.log" > "$out/corrupt.check"; then
    echo "regproto: a corrupted expectation passed the comparison"
    status=1
else
    echo "corrupted expectation: rejected as it must be"
fi

# The spacing check must see a planted engine that spaces too little
sed 's/localparam int          CONFIG_GAP  = 10;/localparam int          CONFIG_GAP  = 1;/' \
    rtl/mmtp_regproto.sv > "$out/mmtp_regproto_planted.sv"
if cmp -s rtl/mmtp_regproto.sv "$out/mmtp_regproto_planted.sv"; then
    echo "regproto: planted spacing change did not apply"
    status=1
else
    verilator --binary --timing -j 2 --timescale 1ns/1ps -Wno-fatal \
        $here/lint.vlt rtl/mmtp_pkg.sv rtl/mmtp_regproto_counters.sv "$out/mmtp_regproto_planted.sv" \
        $here/tb_regproto.sv --top-module tb_regproto \
        -Mdir "$out/obj-planted" -o tb_regproto > "$out/verilate-planted.log"
    "$out/obj-planted/tb_regproto" +stim="$out/config_spacing.stim" +log="$out/planted.log" > "$out/planted.sim"
    if grep -q "after a configuration write" "$out/planted.log"; then
        echo "planted spacing: $(grep -c 'after a configuration write' "$out/planted.log") accesses flagged as they must be"
    else
        echo "regproto: the spacing check missed the planted engine"
        status=1
    fi
fi

echo "regproto: $passed passed, $failed failed"
exit $status
