#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# synth.sh  Synthesize the whole design for the LFE5U-85F
# ----------------------------------------------------------------------------
set -euo pipefail
tables=$(realpath "$1")
out=${STAGE:?STAGE not set}
source <(sed -n 's/^\([A-Z_]*\) *:= *\(.*\)$/\1="\2"/p' flow/settings.mk)
cells=$(yosys-config --datdir)/ecp5/cells_bb.v

# The ECP5 primitives are read by slang as a library for their parameters.
# The hierarchy is kept where a unit asks for it (keep_hierarchy), because
# a flat read lets ABC9 deepen the road finder again. Adders and comparisons
# up to SYNTH_LUT_ALU bits are built in LUTs, because a carry chain that
# short costs as many cells and ties its cells to one column. Synchronous
# sets and resets are built in the LUTs, and only the asynchronous ones use
# the LSR input, because nextpnr-ecp5 puts only flip-flops of one LSR net in
# a logic tile. With 76% of the flip-flop sites in use, the hundreds of LSR
# groups left the placer's legalisation too few tiles for each, and the
# image did not route.
cat > "$out/synth.ys" <<EOS
read_slang --best-effort-hierarchy -v $cells -G TABLE_DIR="$tables" $(tr '\n' ' ' < rtl/files.f) --top mmtp_top
hierarchy -check -top mmtp_top
synth_ecp5 $SYNTH_FLAGS -top mmtp_top -run begin:map_gates
techmap -map +/techmap.v t:\$alu r:Y_WIDTH<=$SYNTH_LUT_ALU %i
synth_ecp5 $SYNTH_FLAGS -top mmtp_top -run map_gates:map_ffs
select t:\$_DFF_?_ t:\$_DFFE_??_ %u t:\$_DLATCH_?_ %u %x:+[Q]
write_json -selected $out/start_state.json
select -clear
dfflegalize -cell \$_DFF_?_ 01 -cell \$_DFF_?P?_ r -cell \$_DFFE_??_ 01 -cell \$_DFFE_?P??_ r -cell \$_DLATCH_?_ x
synth_ecp5 $SYNTH_FLAGS -top mmtp_top -run map_ffs: -json $out/mmtp_synth.json
tee -o $out/stat.txt stat
EOS

yosys -q -l "$out/synth.log" -s "$out/synth.ys"
test -s "$out/mmtp_synth.json"

# Every flip-flop without a set or reset must start from an initial value.
# They are listed after gate mapping, so flip-flops made from small memories
# or by FSM recoding are checked as well, and unused bits are gone.
python3 scripts/check_start.py "$out/start_state.json" > "$out/start_state.txt" || { cat "$out/start_state.txt" >&2; exit 1; }

# nextpnr-ecp5 adds a feed-in and a feed-out CCU2C to every chain whose ends
# are connected, which Yosys always does; the chains are rebuilt without
# them, and the netlist for simulation is written from the rebuilt design.
python3 scripts/carry_chains.py "$out/mmtp_synth.json" "$out/mmtp_top.json" --report "$out/carry.txt" \
    --sim-json "$out/mmtp_sim.json"
yosys -q -p "read_json $out/mmtp_sim.json; write_verilog -noattr $out/mmtp_top_netlist.v"
test -s "$out/mmtp_top_netlist.v"
