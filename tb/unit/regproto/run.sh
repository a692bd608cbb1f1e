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

# Each bench check must see a planted fault: NAME FILE FIND REPLACE STIM PATTERN,
# where PATTERN is a log line to find or an expectation the log must miss
planted() {
    local name=$1 file=$2 find=$3 replace=$4 stim=$5 pattern=$6
    local dir="$out/planted-$name"
    mkdir -p "$dir"
    cp rtl/mmtp_pkg.sv rtl/mmtp_regproto_counters.sv rtl/mmtp_regproto.sv "$dir/"
    python3 - "$dir/$file" "$find" "$replace" <<'PY' || { echo "regproto: planted $name did not apply"; status=1; return; }
import sys
path, find, replace = sys.argv[1:]
text = open(path).read()
if text.count(find) != 1:
    sys.exit(1)
open(path, "w").write(text.replace(find, replace))
PY
    verilator --binary --timing -j 2 --timescale 1ns/1ps -Wno-fatal \
        $here/lint.vlt "$dir/mmtp_pkg.sv" "$dir/mmtp_regproto_counters.sv" "$dir/mmtp_regproto.sv" \
        $here/tb_regproto.sv --top-module tb_regproto -Mdir "$dir/obj" -o tb_regproto > "$dir/verilate.log"
    "$dir/obj/tb_regproto" +stim="$stim" +log="$dir/run.log" > "$dir/run.sim"
    if [ -f "$pattern" ]; then
        if python3 $here/regproto_vectors.py check --expect "$pattern" --log "$dir/run.log" > "$dir/run.check"; then
            echo "regproto: the comparison missed the planted $name"
            status=1
        else
            echo "planted $name: $(grep -E '^[0-9]+ passed' "$dir/run.check"), as it must fail"
        fi
    elif grep -q "$pattern" "$dir/run.log"; then
        echo "planted $name: $(grep -c "$pattern" "$dir/run.log") faults flagged as they must be"
    else
        echo "regproto: the bench missed the planted $name"
        status=1
    fi
}

for delay in $(seq 0 15); do echo "Z $delay"; done > "$out/snapshot_reads.stim"
echo Q >> "$out/snapshot_reads.stim"
"$out/obj/tb_regproto" +stim="$out/snapshot_reads.stim" +log="$out/snapshot_reads.log" > "$out/snapshot_reads.sim"
if grep -q "^fail" "$out/snapshot_reads.log"; then
    echo "regproto: reads during a snapshot failed"
    status=1
fi

planted spacing mmtp_regproto.sv "CONFIG_GAP  = 10;" "CONFIG_GAP  = 1;" \
    "$out/config_spacing.stim" "after a configuration write"
planted counter_collision mmtp_regproto_counters.sv \
    "|| (state == C_COPY_WRITE || state == C_CLEAR) && !target_wanted;" \
    "|| state == C_COPY_WRITE || state == C_CLEAR;" \
    "$out/snapshot_reads.stim" "counter memory"
planted reply_collision mmtp_regproto.sv \
    "reply_raddr <= {slot, START_AREA};" "reply_raddr <= {slot, FIELD_AREA + 9'd4};" \
    "$out/eviction.stim" "reply memory"
planted reset_wait mmtp_regproto.sv "RESET_WAIT_CYCLES = 1088;" "RESET_WAIT_CYCLES = 100;" \
    "$out/reset_in_progress.stim" "while one is outstanding"
planted reset_clear mmtp_regproto_counters.sv \
    "if (clear_toggle != clear_seen && !rst)" "if (clear_toggle != clear_seen)" \
    "$out/reset_keeps_counter.stim" "$out/reset_keeps_counter.expect"

echo "regproto: $passed passed, $failed failed"
exit $status
