#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# ooc.sh  Out-of-context place and route of the protocol engine
# ----------------------------------------------------------------------------
# Usage: tb/unit/regproto/ooc.sh [SEED...]
set -euo pipefail
cd "$(dirname "$0")/../../.."
source <(sed -n 's/^\([A-Z_]*\) *:= *\(.*\)$/\1="\2"/p' flow/settings.mk)

seeds=${*:-1 2}
out=${REGPROTO_BUILD:-${BUILD:-build}/regproto}/ooc
mhz=167
mkdir -p "$out"

for tool in yosys nextpnr-ecp5 python3; do
    command -v "$tool" > /dev/null || { echo "ooc: $tool not found"; exit 1; }
done

# Synthesis
yosys -q -l "$out/synth.log" -p "
    read_slang rtl/mmtp_pkg.sv rtl/mmtp_regproto_counters.sv rtl/mmtp_regproto.sv --top mmtp_regproto
    synth_ecp5 $SYNTH_FLAGS -top mmtp_regproto -json $out/mmtp_regproto.json
    tee -o $out/stat.txt stat
"

# Place and route, one seed per process
for seed in $seeds; do
    nextpnr-ecp5 $DEVICE_FLAGS --json "$out/mmtp_regproto.json" --out-of-context \
        --placer "$PNR_PLACER" --freq "$mhz" --seed "$seed" \
        --report "$out/report-$seed.json" --log "$out/pnr-$seed.log" --quiet &
done
wait

reports=""
for seed in $seeds; do
    grep -q "Max frequency for clock" "$out/pnr-$seed.log" \
        || { echo "ooc: no Fmax in $out/pnr-$seed.log"; exit 1; }
    reports="$reports $out/report-$seed.json"
done
grep -E "LUT4|CCU2C|TRELLIS_FF|DP16KD|DPR16X4" "$out/stat.txt"
python3 tb/unit/fitter/ooc_paths.py $reports

# Every seed must meet the clock
for seed in $seeds; do
    python3 - "$out/report-$seed.json" "$mhz" <<'PY' || exit 1
import json, sys
report = json.load(open(sys.argv[1]))
achieved = min(values["achieved"] for values in report["fmax"].values())
if achieved < float(sys.argv[2]):
    sys.exit(f"ooc: {sys.argv[1]} reaches {achieved:.2f} MHz, below {sys.argv[2]} MHz")
PY
done
