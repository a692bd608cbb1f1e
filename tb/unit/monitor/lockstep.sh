#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# lockstep.sh  Monitor run in lockstep with the monitor of an older commit
# ----------------------------------------------------------------------------
# Usage: lockstep.sh [COMMIT]
set -euo pipefail
cd "$(dirname "$0")/../../.."
here=tb/unit/monitor
reference=${1:-3927e23}
out=${BUILD:-build/unit/monitor-lockstep}
mkdir -p "$out/ref" "$out/bad"

rtl="rtl/mmtp_pkg.sv rtl/mmtp_sync.sv rtl/mmtp_monitor_ram.sv rtl/mmtp_monitor_hist.sv rtl/mmtp_monitor_slots.sv rtl/mmtp_monitor_plane.sv rtl/mmtp_monitor_count.sv rtl/mmtp_monitor.sv"
model=sim/ecp5/DP16KD.v

# Reference monitor, renamed, and a copy with one fault
names='s/\bmmtp_monitor_count\b/mmtp_monitor_count_ref/g; s/\bmmtp_monitor_hist\b/mmtp_monitor_hist_ref/g; s/^module mmtp_monitor$/module mmtp_monitor_ref/'
for file in mmtp_monitor_hist mmtp_monitor_count mmtp_monitor; do
    git show "$reference:rtl/$file.sv" | sed -e "$names" > "$out/ref/$file.sv"
done
cp "$out/ref/"*.sv "$out/bad/"
sed -i "s/clear_we   <= clear_wait == 3'd5;/clear_we   <= clear_wait == 3'd4;/" "$out/bad/mmtp_monitor.sv"
cmp -s "$out/ref/mmtp_monitor.sv" "$out/bad/mmtp_monitor.sv" && { echo "lockstep: the fault was not planted"; exit 1; }

# Testbench with the reference beside the unit, random commands and resets
python3 - "$here/tb_monitor.sv" "$out/tb_lockstep.sv" <<'EOF'
import sys
text = open(sys.argv[1]).read()
start = text.index("    mmtp_monitor dut (")
end = text.index(");", start) + 2
reference = text[start:end].replace("mmtp_monitor dut (", "mmtp_monitor_ref reference (")
reference = reference.replace(".bus_rsp         (bus_rsp)", ".bus_rsp         (reference_rsp)")
added = """

    bus_rsp_t reference_rsp;

""" + reference + """

    int mismatches = 0;
    int responses  = 0;
    int commands   = 0;
    int resets     = 0;

    always @(negedge clk) begin
        if (bus_rsp !== reference_rsp) begin
            mismatches++;
            if (mismatches <= 10)
                $display("MISMATCH at %0t: unit %h, reference %h", $time, bus_rsp, reference_rsp);
        end
        if (bus_rsp.done)
            responses++;
    end

    initial begin
        int gap;
        if ($test$plusargs("storm")) begin
            repeat (2400) @(posedge clk);
            forever begin
                gap = $urandom_range(3, 900);
                repeat (gap) @(posedge clk);
                @(negedge clk);
                commands++;
                if ($urandom_range(0, 2) == 0)
                    clear_toggle = !clear_toggle;
                else
                    snapshot_toggle = !snapshot_toggle;
            end
        end
    end

    initial begin
        int gap;
        int width;
        if ($test$plusargs("resets")) begin
            repeat (3000) @(posedge clk);
            forever begin
                gap   = $urandom_range(50, 4000);
                width = $urandom_range(1, 12);
                repeat (gap) @(posedge clk);
                @(negedge clk);
                rst = 1'b1;
                resets++;
                repeat (width) @(negedge clk);
                rst = 1'b0;
            end
        end
    end

    final
        $display("lockstep: %0d responses, %0d mismatches, %0d commands, %0d resets",
                 responses, mismatches, commands, resets);
"""
open(sys.argv[2], "w").write(text[:end] + added + text[end:])
EOF

build() {
    verilator --binary --timing -j 2 --timescale 1ns/1ps -Wno-fatal -Wno-lint \
        $here/lint.vlt $model $rtl "$out/$1/mmtp_monitor_hist.sv" "$out/$1/mmtp_monitor_count.sv" \
        "$out/$1/mmtp_monitor.sv" "$out/tb_lockstep.sv" --top-module tb_monitor \
        -Mdir "$out/obj_$1" -o tb_lockstep > "$out/verilate_$1.log"
}
build ref
build bad

# Cases. The testbench checks are not counted, because random commands and
# resets leave its model behind; only the lockstep line decides.
status=0
run_case() {
    local name=$1 build=$2
    shift 2
    "$out/obj_$build/tb_lockstep" "$@" > "$out/$name.log" 2>&1 || true
    local line
    line=$(grep -E '^lockstep: [0-9]+ responses, [0-9]+ mismatches' "$out/$name.log" | tail -n 1) \
        || { echo "$name: no lockstep line in $out/$name.log"; status=1; MISMATCHES=-1; return; }
    echo "$name: ${line#lockstep: }"
    MISMATCHES=$(echo "$line" | sed -E 's/.* ([0-9]+) mismatches.*/\1/')
    if grep -q '%Error' "$out/$name.log"; then
        grep -m 2 '%Error' "$out/$name.log"
        status=1
    fi
}

for args in "seed1 +seed=1 +crossings=3000" \
            "commands +seed=2 +crossings=12000 +saturate=0 +storm" \
            "resets +seed=3 +crossings=12000 +saturate=0 +storm +resets"; do
    read -r -a words <<< "$args"
    run_case "${words[0]}" ref "${words[@]:1}"
    [ "$MISMATCHES" -eq 0 ] || status=1
done

# The planted fault in the reference must be seen
run_case fault bad +seed=4 +crossings=3000 +saturate=0
if [ "$MISMATCHES" -le 0 ]; then
    echo "fault: the planted fault was not seen"
    status=1
fi

[ "$status" -eq 0 ] && echo "lockstep: passed" || echo "lockstep: failed"
exit $status
