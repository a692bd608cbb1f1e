#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# ooc.sh  Out-of-context timing of the readout
# ----------------------------------------------------------------------------
# Usage: tb/unit/readout/ooc.sh [SEED...]
#   BUILD  build folder, default build/readout
# Fails when a seed misses a clock or leaves no routed report.
set -u
cd "$(dirname "$0")/../../.."

build=${BUILD:-build/readout}/ooc
seeds=${*:-1 2}
mkdir -p "$build"

for tool in yosys nextpnr-ecp5; do
    command -v "$tool" >/dev/null 2>&1 || { echo "ooc: $tool not found"; exit 1; }
done
source <(sed -n 's/^\([A-Z_]*\) *:= *\(.*\)$/\1="\2"/p' flow/settings.mk)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
yosys -q -l "$build/synth.log" -p "
    read_slang rtl/mmtp_pkg.sv rtl/mmtp_sync.sv rtl/mmtp_readout_ram.sv \
        rtl/mmtp_readout_send.sv rtl/mmtp_readout.sv --top mmtp_readout
    synth_ecp5 $SYNTH_FLAGS -top mmtp_readout -json $build/readout.json
    tee -o $build/stat.txt stat" || { echo "ooc: synthesis failed"; exit 1; }

# ----------------------------------------------------------------------------
# Place and route, seeds side by side
# ----------------------------------------------------------------------------
for seed in $seeds; do
    nextpnr-ecp5 $DEVICE_FLAGS --json "$build/readout.json" \
        --pre-pack tb/unit/readout/ooc_clocks.py --out-of-context --placer "$PNR_PLACER" \
        --seed "$seed" --report "$build/report_s$seed.json" > "$build/pnr_s$seed.log" 2>&1 &
done
wait

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------
# The last figure of each clock is the routed one
status=0
summary="$build/summary.txt"
printf '%-5s %-9s %10s %10s %s\n' seed clock fmax target result > "$summary"
for seed in $seeds; do
    log="$build/pnr_s$seed.log"
    for clock in core_clk eth_clk; do
        line=$(grep -E "Max frequency for clock +'$clock'" "$log" | tail -n 1)
        if [ -z "$line" ]; then
            printf '%-5s %-9s %10s %10s %s\n' "$seed" "$clock" - - "no report" >> "$summary"
            status=1
            continue
        fi
        fmax=$(echo "$line" | sed -E 's/.*: ([0-9.]+) MHz.*/\1/')
        target=$(echo "$line" | sed -E 's/.*at ([0-9.]+) MHz.*/\1/')
        result=$(echo "$line" | grep -q PASS && echo PASS || echo FAIL)
        [ "$result" = PASS ] || status=1
        printf '%-5s %-9s %10s %10s %s\n' "$seed" "$clock" "$fmax" "$target" "$result" >> "$summary"
    done
done
cat "$summary"
grep -E 'TRELLIS_COMB|TRELLIS_FF|DP16KD|PDPW16KD|LUT4 ' "$build/stat.txt" | sort -u
exit $status
