#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# ooc_timing.sh  Out-of-context place and route of the register bus
# ----------------------------------------------------------------------------
# Usage: tb/unit/bus/ooc_timing.sh [SEED...]
#   BUILD  build folder, default build/bus
# Fails when a seed misses a clock or leaves no routed report.
set -euo pipefail
cd "$(dirname "$0")/../../.."
source <(sed -n 's/^\([A-Z_]*\) *:= *\(.*\)$/\1="\2"/p' flow/settings.mk)

seeds=${*:-1 2}
out=${BUILD:-build/bus}/ooc
mkdir -p "$out"

# Synthesis
rtl="rtl/mmtp_pkg.sv rtl/mmtp_sync.sv rtl/mmtp_regs.sv rtl/mmtp_bus_fabric.sv rtl/mmtp_bus_bridge.sv"
rtl="$rtl rtl/mmtp_bus_core.sv rtl/mmtp_bus_align.sv rtl/mmtp_bus_tx_status.sv tb/unit/bus/mmtp_bus_ooc.sv"
yosys -q -l "$out/synth.log" -p "
    read_slang $rtl --top mmtp_bus_ooc
    synth_ecp5 $SYNTH_FLAGS -top mmtp_bus_ooc -json $out/mmtp_bus_ooc.json
    tee -o $out/stat.txt stat
"

# Place and route, one seed per process
for seed in $seeds; do
    nextpnr-ecp5 $DEVICE_FLAGS --json "$out/mmtp_bus_ooc.json" --out-of-context \
        --pre-pack tb/unit/bus/ooc_clocks.py --placer "$PNR_PLACER" --seed "$seed" \
        --report "$out/report-$seed.json" --log "$out/pnr-$seed.log" --quiet &
done
wait

# Summary, the last report of each clock is the routed one
status=0
for seed in $seeds; do
    log=$out/pnr-$seed.log
    for clock in eth_clk core_clk tx_clk; do
        line=$(grep -E "Max frequency for clock +'$clock'" "$log" | tail -n 1 || true)
        if [ -z "$line" ]; then
            echo "seed $seed $clock: no routed report"
            status=1
            continue
        fi
        echo "seed $seed $clock: ${line#*: }"
        echo "$line" | grep -q PASS || status=1
    done
done
python3 tb/unit/fitter/ooc_paths.py $(for seed in $seeds; do echo "$out/report-$seed.json"; done)
exit $status
