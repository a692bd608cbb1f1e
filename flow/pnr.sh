#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# pnr.sh  Place and route the whole design on several seeds
# ----------------------------------------------------------------------------
set -euo pipefail
synth=$1
shift
seeds=("$@")
source <(sed -n 's/^\([A-Z_]*\) *:= *\(.*\)$/\1="\2"/p' flow/settings.mk)

stage=$(python3 scripts/keyed.py pnr --in "$synth/mmtp_top.json" constr/mmtp.lpf flow/settings.mk flow/pnr.sh flow/floorplan.py -- \
    bash -c '
        source <(sed -n "s/^\([A-Z_]*\) *:= *\(.*\)$/\1=\"\2\"/p" flow/settings.mk)
        for seed in '"${seeds[*]}"'; do
            mkdir -p "$STAGE/seed$seed"
            ( nextpnr-ecp5 $DEVICE_FLAGS --json '"$synth"'/mmtp_top.json --lpf constr/mmtp.lpf \
                  --placer $PNR_PLACER --seed $seed --pre-place flow/floorplan.py \
                  --report "$STAGE/seed$seed/report.json" \
                  --sdf "$STAGE/seed$seed/routed.sdf" \
                  --write "$STAGE/seed$seed/routed.json" \
                  --textcfg "$STAGE/seed$seed/mmtp_top.config" \
                  --log "$STAGE/seed$seed/pnr.log" --quiet
              echo $? > "$STAGE/seed$seed/exit" ) &
        done
        wait
        exit 0
    ' | tail -n1)

python3 scripts/pnr_summary.py "$stage" "${seeds[@]}" | tee "$stage/summary.md"

# Setup, hold and crossings of every seed, and its reference path
sta_status=0
for seed in "${seeds[@]}"; do
    flow/sta.sh "$stage/seed$seed" || sta_status=1
    python3 scripts/ref_path.py "$stage/seed$seed/routed.sdf" > "$stage/seed$seed/ref_path.txt" || sta_status=1
done
cat "$stage"/seed*/sta/summary.md > "$stage/sta.md" || sta_status=1

if [ -f "$stage/seed$PNR_SEED/mmtp_top.config" ]; then
    ecppack --compress "$stage/seed$PNR_SEED/mmtp_top.config" "$stage/mmtp_top.bit"
    echo "pnr.sh: bitstream $stage/mmtp_top.bit"
fi
echo "$stage"
exit $sta_status
