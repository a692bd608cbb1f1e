#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# ooc_timing.sh  Out-of-context place and route of the monitor
# ----------------------------------------------------------------------------
# Usage: ooc_timing.sh [SEED...]
set -euo pipefail
cd "$(dirname "$0")/../../.."
source <(sed -n 's/^\([A-Z_]*\) *:= *\(.*\)$/\1="\2"/p' flow/settings.mk)

seeds=${*:-1 2}
out=${MONITOR_BUILD:-build/monitor}/ooc
mkdir -p "$out"

# Synthesis
rtl="rtl/mmtp_pkg.sv rtl/mmtp_sync.sv rtl/mmtp_monitor_ram.sv rtl/mmtp_monitor_hist.sv rtl/mmtp_monitor_slots.sv rtl/mmtp_monitor_plane.sv rtl/mmtp_monitor_count.sv rtl/mmtp_monitor.sv"
yosys -q -l "$out/synth.log" -p "
    read_slang $rtl --top mmtp_monitor
    synth_ecp5 $SYNTH_FLAGS -top mmtp_monitor -json $out/mmtp_monitor.json
    tee -o $out/stat.txt stat
"

# Place and route, one seed per process
for seed in $seeds; do
    nextpnr-ecp5 $DEVICE_FLAGS --json "$out/mmtp_monitor.json" --out-of-context \
        --placer "$PNR_PLACER" --freq "$OOC_CORE_MHZ" --seed "$seed" \
        --report "$out/report-$seed.json" --log "$out/pnr-$seed.log" --quiet &
done
wait

reports=""
for seed in $seeds; do
    grep -q "Max frequency for clock" "$out/pnr-$seed.log" \
        || { echo "ooc_timing: no Fmax in $out/pnr-$seed.log"; exit 1; }
    reports="$reports $out/report-$seed.json"
done
python3 tb/unit/fitter/ooc_paths.py $reports
