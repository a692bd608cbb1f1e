#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run_smoke.sh  Smoke runs, RTL in Icarus and netlist in Verilator
# ----------------------------------------------------------------------------
# Usage: tb/top/run_smoke.sh [SYNTH_DIR]
#   Without an argument only the RTL run; with one also the netlist run of
#   SYNTH_DIR/mmtp_top_netlist.v. An empty argument counts as a failure.
#   TB_BUILD       build folder, default build/tb
#   SMOKE_TIMEOUT  time-out per tool run in seconds, default 7200
set -uo pipefail
cd "$(dirname "$0")/../.."
root=$PWD
export PYTHONPATH=$root/model

netlist_wanted=$#
synth=${1:-}
out=${TB_BUILD:-build/tb}/smoke
timeout_s=${SMOKE_TIMEOUT:-7200}
crossings=300
preroll=400
idle_pair="000000000000af 000000000000af"
plusargs=(+stim=stim.txt +settings=settings.txt +out=. +xcheck +EHXPLLL_LOCK_NS=2000)

passed=0
failed=0
pass() { echo "PASS $1"; passed=$((passed + 1)); }
fail() { echo "FAIL $1"; failed=$((failed + 1)); }

# ----------------------------------------------------------------------------
# Steps of one run, in RUN=build folder of the run
# ----------------------------------------------------------------------------
# prepare CROSSINGS PREROLL
prepare() {
    rm -rf "$run/sim"
    mkdir -p "$run/sim"
    python3 tb/top/prepare_case.py tracks --out "$run/sim" --crossings "$1" \
        --preroll "$2" > "$run/prepare.log" 2>&1
}

# simulate NAME COMMAND...: runs in the case folder, then judges the result.
# No plane can align in 400 crossings of training, so every captured word
# must be the idle word once the transmitter runs.
simulate() {
    local name=$1
    shift
    local start=$SECONDS
    ( cd "$run/sim" && timeout "$timeout_s" "$@" "${plusargs[@]}" ) > "$run/sim.log" 2>&1
    local status=$?
    local simulated=$((SECONDS - start))
    if [ $status -ne 0 ]; then
        fail "$name: simulation exit $status, see $run/sim.log"
        tail -n3 "$run/sim.log" | sed 's/^/    /'
        return
    fi

    python3 tb/top/check_top.py tracks --run "$run/sim" --smoke > "$run/check.log" 2>&1
    local line
    line=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$run/check.log")
    if [ -z "$line" ] || ! echo "$line" | grep -q ' 0 failed$'; then
        fail "$name: ${line:-no checker summary}, see $run/check.log"
        grep '^FAIL' "$run/check.log" | sed 's/^/    /'
        return
    fi

    local words other
    words=$(grep -c '^W ' "$run/sim/words.txt" 2>/dev/null)
    other=$(grep '^W ' "$run/sim/words.txt" 2>/dev/null | grep -v " $idle_pair\$" | head -n1)
    if [ "${words:-0}" -ne $crossings ] || [ -n "$other" ]; then
        fail "$name: ${words:-0} word pairs captured, not all idle${other:+, first other: $other}"
        return
    fi

    pass "$name: $line, $(grep 'control outputs' "$run/check.log" | sed 's/^PASS //'), $words idle word pairs, build ${built} s, simulation ${simulated} s"
}

# simulate_netlist BINARY: runs the netlist and compares its words with the
# model once every plane is unmasked
simulate_netlist() {
    local start=$SECONDS
    ( cd "$run/sim" && timeout "$timeout_s" "$1" "${plusargs[@]}" ) > "$run/sim.log" 2>&1
    local status=$?
    local simulated=$((SECONDS - start))
    if [ $status -ne 0 ]; then
        fail "netlist: simulation exit $status, see $run/sim.log"
        tail -n3 "$run/sim.log" | sed 's/^/    /'
        return
    fi
    python3 tb/top/check_top.py tracks --run "$run/sim" --netlist > "$run/check.log" 2>&1
    local line
    line=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$run/check.log")
    if [ -z "$line" ] || ! echo "$line" | grep -q ' 0 failed$'; then
        fail "netlist: ${line:-no checker summary}, see $run/check.log"
        grep '^FAIL' "$run/check.log" | sed 's/^/    /'
        return
    fi
    pass "netlist (two-state): $line, $(grep 'words equal the model' "$run/check.log" | sed 's/^PASS //'), build ${built} s, simulation ${simulated} s"
}

mkdir -p "$out"

# ----------------------------------------------------------------------------
# RTL in Icarus, four-state, with the primitive models
# ----------------------------------------------------------------------------
rtl_run() {
    run=$out/rtl
    mkdir -p "$run"
    local tool
    for tool in iverilog vvp; do
        if ! command -v "$tool" >/dev/null 2>&1; then
            fail "rtl: tool $tool not found"
            return
        fi
    done
    if ! prepare $crossings $preroll; then
        fail "rtl: preparation, see $run/prepare.log"
        return
    fi

    local start=$SECONDS
    timeout "$timeout_s" iverilog -g2012 -s tb_top -o "$run/tb.vvp" -I tb/top -I rtl \
        $(cat sim/ecp5/files.f) $(cat rtl/files.f) tb/top/tb_rgmii_phy.sv tb/top/tb_top.sv > "$run/build.log" 2>&1
    local status=$?
    built=$((SECONDS - start))
    if [ $status -ne 0 ]; then
        fail "rtl: Icarus cannot build it (exit $status), see $run/build.log"
        grep -E "error|sorry|syntax|assert" "$run/build.log" | grep -v "constant selects" \
            | sort -u | head -n8 | sed 's/^/    /'
        return
    fi

    simulate rtl vvp -n "$root/$run/tb.vvp"
}

# ----------------------------------------------------------------------------
# Netlist in Verilator, with Yosys's ECP5 cell models in place
# ----------------------------------------------------------------------------
# Icarus needs more than half an hour to build the netlist, so it runs in
# Verilator, two-state, and cannot show unknown values. The logic cells come
# from Yosys's library without its I/O wrappers, and the I/O, clock and
# block RAM primitives from sim/ecp5 as in the RTL run. The planes train for
# netlist_preroll crossings, enough for every receiver to align, and then
# carry tracks on background, whose candidates are compared with the model.
netlist_crossings=${SMOKE_NETLIST_CROSSINGS:-600}
netlist_preroll=${SMOKE_NETLIST_PREROLL:-3600}

netlist_run() {
    run=$out/netlist
    rm -rf "$run"
    mkdir -p "$run"
    if ! command -v verilator >/dev/null 2>&1; then
        fail "netlist: tool verilator not found"
        return
    fi
    local library
    library=$(yosys-config --datdir 2>/dev/null)
    local file
    for file in "$synth/mmtp_top_netlist.v" "$library/ecp5/cells_sim.v" "$library/simcells.v"; do
        if [ ! -s "$file" ]; then
            fail "netlist: $file missing"
            return
        fi
    done
    if ! prepare $netlist_crossings $netlist_preroll; then
        fail "netlist: preparation, see $run/prepare.log"
        return
    fi
    # The netlist holds the table images it was synthesized with, which have
    # no alignment constants, so the model takes the same tables
    if ! grep -q '^# offsets ' "$run/sim/stim.txt"; then
        fail "netlist: no offsets line in the stimulus"
        return
    fi
    sed -i 's/^# offsets .*/# offsets 0.0,0.0,0.0,0.0,0.0,0.0,0.0,0.0/' "$run/sim/stim.txt"
    if ! python3 tb/top/mult_model.py "$run/MULT18X18D.v" > /dev/null; then
        fail "netlist: no MULT18X18D model"
        return
    fi

    # Yosys's gate library for cells that synthesis left generic, such as
    # the MDIO tri-state buffer
    local generic=()
    if grep -q '\\\$_' "$synth/mmtp_top_netlist.v"; then
        generic=("$library/simcells.v")
    fi

    local start=$SECONDS
    timeout "$timeout_s" verilator --binary --timing --timescale 1ps/1ps -j "$(nproc)" \
        -DNETLIST -DNO_INCLUDES -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY -fno-dfg \
        -CFLAGS -O0 -Itb/top -I"$library/ecp5" $(cat sim/ecp5/files.f) \
        "$run/MULT18X18D.v" "$library/ecp5/cells_sim.v" "${generic[@]}" "$synth/mmtp_top_netlist.v" \
        tb/top/tb_rgmii_phy.sv tb/top/tb_top.sv --top-module tb_top -Mdir "$run/obj" -o tb_top > "$run/build.log" 2>&1
    local status=$?
    built=$((SECONDS - start))
    if [ $status -ne 0 ] || [ ! -x "$run/obj/tb_top" ]; then
        fail "netlist: Verilator cannot build it (exit $status), see $run/build.log"
        grep -m5 "%Error" "$run/build.log" | sed 's/^/    /'
        return
    fi

    simulate_netlist "$root/$run/obj/tb_top"
}

if ! command -v python3 >/dev/null 2>&1 || ! command -v timeout >/dev/null 2>&1; then
    fail "tools python3 and timeout needed"
else
    rtl_run
    if [ "$netlist_wanted" -eq 0 ]; then
        echo "netlist: not run, no synthesis folder given"
    elif [ -z "$synth" ]; then
        fail "netlist: empty synthesis folder argument"
    else
        netlist_run
    fi
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
