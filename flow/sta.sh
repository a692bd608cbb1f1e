#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# sta.sh  OpenSTA setup, hold and crossing check of one routed seed
# ----------------------------------------------------------------------------
set -euo pipefail
seed_dir=$1
out=${2:-$seed_dir/sta}
source <(sed -n 's/^\([A-Z_]*\) *:= *\(.*\)$/\1="\2"/p' flow/settings.mk)
mkdir -p "$out"
rm -f "$out/sta.log" "$out/sta.exit" "$out/crossings.rpt"

# Routed delays
# A seed routed before the SDF was written gets one from its routed netlist.
# nextpnr loads the placement and routing and neither places nor routes, but
# it then times the upper half of every CCU2C like the lower half.
sdf=$seed_dir/routed.sdf
echo "SDF written by the place and route run" > "$out/sdf_source.txt"
if [ ! -f "$sdf" ]; then
    nextpnr-ecp5 $DEVICE_FLAGS --json "$seed_dir/routed.json" --lpf "${STA_LPF:-constr/mmtp.lpf}" \
        --no-pack --no-place --no-route --sdf "$out/nextpnr.sdf" \
        --log "$out/retime.log" --quiet
    sdf=$out/nextpnr.sdf
    echo "SDF written again from the routed netlist, carry arcs of the upper CCU2C halves differ" > "$out/sdf_source.txt"
fi

# Cells, netlist and bounds
python3 scripts/sta_cells.py "$seed_dir/routed.json" "$sdf" "$out" > "$out/cells.txt" ||
    { cat "$out/cells.txt"; exit 1; }
python3 scripts/sta_report.py bounds "${STA_DOC:-doc/clocks_resets.rst}" > "$out/bounds.tcl"

# Analysis
set +e
STA_OUT=$out STA_SDC=${STA_SDC:-constr/mmtp.sdc} STA_BOUNDS=$out/bounds.tcl \
STA_TOP=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["top"])' "$out/pins.json") \
    sta -no_init -no_splash -exit flow/sta.tcl > "$out/sta.log" 2>&1
echo $? > "$out/sta.exit"
set -e

# Summary
timed=${STA_TIMED:-"bc_clk osc40_clk rgmii_rxc core_clk rxl_sclk rxr_sclk tx_sclk eth_clk"}
python3 scripts/sta_report.py summary "$out" "${STA_DOC:-doc/clocks_resets.rst}" --timed "$timed" \
    --title "$(basename "$seed_dir")" | tee "$out/summary.md"
