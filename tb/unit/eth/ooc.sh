#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# ooc.sh  Out-of-context timing of the Ethernet unit
# ----------------------------------------------------------------------------
# Usage: tb/unit/eth/ooc.sh [SEED...]
#   BUILD  build folder, default build/eth
# Fails when any seed run misses a clock or gives no routed figure.
set -u
cd "$(dirname "$0")/../../.."

build=${BUILD:-build/eth}/ooc
seeds=${*:-1 2}
cells=/usr/local/share/yosys/ecp5/cells_bb.v
mkdir -p "$build"

for tool in yosys nextpnr-ecp5 python3; do
    command -v "$tool" >/dev/null 2>&1 || { echo "ooc: $tool not found"; exit 1; }
done
[ -f "$cells" ] || { echo "ooc: $cells not found"; exit 1; }
source <(sed -n 's/^\([A-Z_]*\) *:= *\(.*\)$/\1="\2"/p' flow/settings.mk)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
rtl="rtl/mmtp_pkg.sv rtl/mmtp_sync.sv rtl/mmtp_eth_pkg.sv rtl/mmtp_eth_cross.sv rtl/mmtp_eth_rx.sv"
rtl="$rtl rtl/mmtp_eth_parse.sv rtl/mmtp_eth_tx.sv rtl/mmtp_eth_mdio.sv rtl/mmtp_eth.sv"

yosys -q -l "$build/synth.log" -p "
    read_slang -v $cells $rtl --top mmtp_eth -G IO_CELLS=0
    synth_ecp5 $SYNTH_FLAGS -top mmtp_eth -json $build/eth.json
    tee -o $build/stat.txt stat" || exit 1

# ----------------------------------------------------------------------------
# Place and route, seeds side by side
# ----------------------------------------------------------------------------
for seed in $seeds; do
    nextpnr-ecp5 $DEVICE_FLAGS --json "$build/eth.json" --pre-pack tb/unit/eth/ooc_clocks.py \
        --out-of-context --placer "$PNR_PLACER" --seed "$seed" \
        --report "$build/eth_s$seed.json" > "$build/eth_s$seed.log" 2>&1 &
done
wait

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------
# The last report of each clock is the routed one; a log without it fails
status=0
summary="$build/summary.txt"
printf '%-5s %-10s %10s %10s %s\n' seed clock fmax target result > "$summary"
for seed in $seeds; do
    log="$build/eth_s$seed.log"
    for clock in eth_clk rgmii_rxc; do
        line=$(grep -E "Max frequency for clock +'$clock'" "$log" | tail -n 1)
        if [ -z "$line" ]; then
            printf '%-5s %-10s %10s %10s %s\n' "$seed" "$clock" - - "no report" >> "$summary"
            status=1
            continue
        fi
        fmax=$(echo "$line" | sed -E 's/.*: ([0-9.]+) MHz.*/\1/')
        target=$(echo "$line" | sed -E 's/.*at ([0-9.]+) MHz.*/\1/')
        result=$(echo "$line" | grep -q PASS && echo PASS || echo FAIL)
        [ "$result" = PASS ] || status=1
        printf '%-5s %-10s %10s %10s %s\n' "$seed" "$clock" "$fmax" "$target" "$result" >> "$summary"
    done
done

cat "$summary"
echo "-- synthesis"
grep -E "^ +[0-9]+ +(LUT4|CCU2C|TRELLIS_FF|DP16KD|DPR16X4|TRELLIS_DPR16X4)$" "$build/stat.txt"
first=$(echo $seeds | cut -d' ' -f1)
echo "-- packed, seed $first"
grep -E "Total LUT4s|logic LUTs|carry LUTs|RAM LUTs|RAMW LUTs|Total DFFs|DP16KD:" "$build/eth_s$first.log" | head -8
exit $status
