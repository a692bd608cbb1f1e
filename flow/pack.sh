#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# pack.sh  Pack the synthesized design with its pins and check the ports
# ----------------------------------------------------------------------------
set -euo pipefail
synth=$1
source <(sed -n 's/^\([A-Z_]*\) *:= *\(.*\)$/\1="\2"/p' flow/settings.mk)

python3 scripts/check_pins.py --lpf constr/mmtp.lpf --netlist "$synth/mmtp_top.json"

# A table image that does not load lets synthesis remove the datapath
# without an error, so the cell counts are checked against the design.
python3 - "$synth/stat.txt" <<'EOP'
import re, sys
text = open(sys.argv[1]).read()
minimum = {"LUT4": 40000, "TRELLIS_FF": 40000, "DP16KD": 44, "MULT18X18D": 28, "IDDRX2F": 32, "ODDRX2F": 8}
faults = []
for cell, least in minimum.items():
    found = re.findall(r"^\s+(\d+)\s+" + cell + r"\s*$", text, re.M)
    count = int(found[-1]) if found else 0
    if count < least:
        faults.append(f"{cell}: {count}, expected at least {least}")
for fault in faults:
    print(f"pack.sh: synthesized design too small, {fault}")
sys.exit(1 if faults else 0)
EOP
nextpnr-ecp5 $DEVICE_FLAGS --json "$synth/mmtp_top.json" --lpf constr/mmtp.lpf \
    --pack-only --write "$synth/packed.json" --log "$synth/pack.log" --quiet
grep -q "Info: Packing" "$synth/pack.log" || { echo "pack.sh: no packing in the log"; exit 1; }
python3 scripts/check_eclk.py "$synth/packed.json"
echo "pack.sh: packed with every port placed"
