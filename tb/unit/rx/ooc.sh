#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# ooc.sh  Out-of-context timing of the receiver and translator
# ----------------------------------------------------------------------------
# Usage: tb/unit/rx/ooc.sh [SEED...]
#   BUILD  build folder, default build/rx
#   JOBS   most nextpnr runs at a time, default all
#   RX_SYNTH_FLAGS  synth_ecp5 options, default SYNTH_FLAGS of the flow
# Fails when seed 1 misses a clock or when no other seed meets them all.
set -u
cd "$(dirname "$0")/../../.."

root=$PWD
source <(sed -n 's/^\([A-Z_]*\) *:= *\(.*\)$/\1="\2"/p' flow/settings.mk)
flags=${RX_SYNTH_FLAGS-$SYNTH_FLAGS}
build=${BUILD:-build/rx}/ooc
seeds=${*:-1 2 3 4}
cells=/usr/local/share/yosys/ecp5/cells_bb.v
mkdir -p "$build"

for tool in yosys nextpnr-ecp5 python3; do
    command -v "$tool" >/dev/null 2>&1 || { echo "ooc: $tool not found"; exit 1; }
done
[ -f "$cells" ] || { echo "ooc: $cells not found"; exit 1; }

PYTHONPATH=model python3 -m mmtp_model tables --out "$build/tables" > /dev/null || exit 1

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
yosys -q -l "$build/plane_synth.log" -p "
    read_slang -v $cells rtl/mmtp_pkg.sv rtl/mmtp_rx_buffer.sv rtl/mmtp_link_monitor.sv \
        rtl/mmtp_plane_rx.sv --top mmtp_plane_rx -G IO_CELLS=0
    synth_ecp5 $flags -top mmtp_plane_rx -json $build/plane.json
    tee -o $build/plane_stat.txt stat" || exit 1

yosys -q -l "$build/trans_synth.log" -p "
    read_slang rtl/mmtp_pkg.sv rtl/mmtp_hit_translator.sv --top mmtp_hit_translator \
        -G TABLE_FILE=\"$root/$build/tables/trans_p1.hex\"
    synth_ecp5 $flags -top mmtp_hit_translator -json $build/trans.json
    tee -o $build/trans_stat.txt stat" || exit 1

# Logic that synthesis finds constant is removed without a warning, so an
# output of the receiver tied to a constant fails the run
python3 - "$build/plane.json" <<'EOP' || exit 1
import json, sys
ports = json.load(open(sys.argv[1]))["modules"]["mmtp_plane_rx"]["ports"]
tied = [f"{name}[{i}]" for name, port in ports.items() if port["direction"] == "output"
        for i, bit in enumerate(port["bits"]) if isinstance(bit, str)]
if tied:
    print(f"ooc: {len(tied)} receiver outputs are constant after synthesis: {' '.join(tied[:8])}")
sys.exit(1 if tied else 0)
EOP

# ----------------------------------------------------------------------------
# Place and route, seeds side by side
# ----------------------------------------------------------------------------
jobs=${JOBS:-0}
for seed in $seeds; do
    for unit in plane trans; do
        if [ "$jobs" -gt 0 ]; then
            while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
                wait -n
            done
        fi
        clocks=tb/unit/rx/ooc_plane_rx_clocks.py
        [ "$unit" = trans ] && clocks=tb/unit/rx/ooc_translator_clocks.py
        nextpnr-ecp5 --85k --package CABGA554 --speed 8 --json "$build/$unit.json" \
            --pre-pack "$clocks" --out-of-context --placer static --seed "$seed" \
            --report "$build/${unit}_s$seed.json" > "$build/${unit}_s$seed.log" 2>&1 &
    done
done
wait

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------
# The last report of each clock is the routed one; a log without it fails
status=0
others_ok=0
summary="$build/summary.txt"
printf '%-6s %-5s %-6s %10s %10s %s\n' unit seed clock fmax target result > "$summary"
for seed in $seeds; do
    seed_ok=1
    for unit in plane trans; do
        log="$build/${unit}_s$seed.log"
        clocks="clk"
        [ "$unit" = plane ] && clocks="sclk clk"
        for clock in $clocks; do
            line=$(grep -E "Max frequency for clock +'$clock'" "$log" | tail -n 1)
            if [ -z "$line" ]; then
                printf '%-6s %-5s %-6s %10s %10s %s\n' "$unit" "$seed" "$clock" - - "no report" >> "$summary"
                seed_ok=0
                continue
            fi
            fmax=$(echo "$line" | sed -E 's/.*: ([0-9.]+) MHz.*/\1/')
            target=$(echo "$line" | sed -E 's/.*at ([0-9.]+) MHz.*/\1/')
            result=$(echo "$line" | grep -q PASS && echo PASS || echo FAIL)
            [ "$result" = PASS ] || seed_ok=0
            printf '%-6s %-5s %-6s %10s %10s %s\n' "$unit" "$seed" "$clock" "$fmax" "$target" "$result" >> "$summary"
        done
    done
    if [ "$seed" = 1 ] && [ $seed_ok -eq 0 ]; then
        status=1
    elif [ "$seed" != 1 ] && [ $seed_ok -eq 1 ]; then
        others_ok=1
    fi
done
[ $others_ok -eq 1 ] || status=1

cat "$summary"
for unit in plane trans; do
    echo "-- $unit, seed $(echo $seeds | cut -d' ' -f1)"
    grep -E "Total LUT4s|logic LUTs|carry LUTs|RAM LUTs|RAMW LUTs|Total DFFs|DP16KD:" \
        "$build/${unit}_s$(echo $seeds | cut -d' ' -f1).log" | head -8
done
exit $status
