#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run.sh  Receiver and translator unit tests
# ----------------------------------------------------------------------------
# Usage: tb/unit/rx/run.sh [--break]
#   BUILD  build folder, default build/rx
#   --break  runs every testbench with a wrong expectation; each must fail
set -u
cd "$(dirname "$0")/../../.."

build=${BUILD:-build/rx}
break_args=""
if [ "${1:-}" = "--break" ]; then
    break_args="+break=1"
fi

passed=0
failed=0
listed_misses=0

# Known failures, each listed with its reason in tb/unit/rx/known_misses.txt
# and in the known issues of README.md; a line may end in * to match a prefix
misses_file=tb/unit/rx/known_misses.txt
listed() {
    local name=$1 pattern
    [ -f "$misses_file" ] || return 1
    while IFS=$'\t' read -r pattern _; do
        case "$pattern" in
            ''|'#'*) continue ;;
            *'*')    [[ "$name" == "${pattern%\*}"* ]] && return 0 ;;
            *)       [ "$name" = "$pattern" ] && return 0 ;;
        esac
    done < "$misses_file"
    return 1
}

fail() {
    echo "FAIL $1"
    failed=$((failed + 1))
}

for tool in verilator python3 timeout; do
    if ! command -v "$tool" >/dev/null 2>&1; then
        fail "tool $tool not found"
    fi
done
if [ "$failed" -ne 0 ]; then
    echo "rx: $passed passed, $failed failed"
    exit 1
fi

mkdir -p "$build/logs" "$build/tables" "$build/sim"
tables=$(cd "$build/tables" && pwd)

# ----------------------------------------------------------------------------
# Table images
# ----------------------------------------------------------------------------
if PYTHONPATH=model python3 -m mmtp_model tables --out "$build/tables" > "$build/logs/tables.log" 2>&1; then
    passed=$((passed + 1))
else
    fail "table images"
fi

# ----------------------------------------------------------------------------
# Lint
# ----------------------------------------------------------------------------
models="sim/ecp5/EHXPLLL.v sim/ecp5/ECLKSYNCB.v sim/ecp5/CLKDIVF.v sim/ecp5/DELAYF.v sim/ecp5/IDDRX2F.v"
receiver="rtl/mmtp_rx_buffer.sv rtl/mmtp_link_monitor.sv rtl/mmtp_plane_rx.sv"

lint() {
    local top=$1
    shift
    if verilator --lint-only -Wall --timescale 1ps/1ps tb/unit/rx/lint.vlt rtl/mmtp_pkg.sv "$@" \
            --top-module "$top" > "$build/logs/lint_$top.log" 2>&1; then
        passed=$((passed + 1))
    else
        fail "lint of $top, see $build/logs/lint_$top.log"
    fi
}

lint mmtp_plane_rx sim/ecp5/DELAYF.v sim/ecp5/IDDRX2F.v $receiver
lint mmtp_hit_translator rtl/mmtp_hit_translator.sv

# ----------------------------------------------------------------------------
# Testbench builds
# ----------------------------------------------------------------------------
compile() {
    local name=$1 top=$2
    shift 2
    if verilator --binary --timing -j 0 --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style \
            -CFLAGS -O1 --Mdir "$build/sim/$name" --top-module "$top" -o "$name" \
            tb/unit/rx/lint.vlt rtl/mmtp_pkg.sv "$@" > "$build/logs/build_$name.log" 2>&1; then
        passed=$((passed + 1))
    else
        fail "build of $name, see $build/logs/build_$name.log"
    fi
}

compile tb_plane_rx tb_plane_rx $models $receiver tb/unit/rx/tb_plane_rx.sv
compile tb_rx_buffer tb_rx_buffer rtl/mmtp_rx_buffer.sv tb/unit/rx/tb_rx_buffer.sv
for plane in 1 8; do
    compile "tb_hit_translator_p$plane" tb_hit_translator -GPLANE=$plane \
        -GTABLE_FILE="\"$tables/trans_p$plane.hex\"" \
        rtl/mmtp_hit_translator.sv tb/unit/rx/tb_hit_translator.sv
done

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------
# A run passes on its own closing line with no failed check; a missing
# binary, a crash, a time-out or a missing closing line fails it
run() {
    local name=$1 binary=$2
    shift 2
    local log="$build/logs/$name.log"
    if [ ! -x "$build/sim/$binary/$binary" ]; then
        fail "$name: no binary"
        return
    fi
    timeout 1800 "$build/sim/$binary/$binary" "$@" $break_args > "$log" 2>&1
    local status=$?
    local line
    line=$(grep -E '^tb_[a-z_]+: [0-9]+ passed, [0-9]+ failed$' "$log" | tail -n 1)
    if [ $status -ne 0 ] || [ -z "$line" ]; then
        fail "$name: exit $status, see $log"
    elif echo "$line" | grep -qE ' [1-9][0-9]* failed$' || echo "$line" | grep -qE ': 0 passed'; then
        if listed "$name"; then
            echo "LISTED $name: $line"
            listed_misses=$((listed_misses + 1))
        else
            fail "$name: $line"
        fi
    else
        echo "PASS $name: $line"
        listed "$name" && echo "$name: listed as a known miss but passes; take it off the list"
        passed=$((passed + 1))
    fi
}

# Lane 3 trails lane 0 by 5.3 ns, so arrival -9.3 ns and 23.7 ns put the
# last lane on the window edges of -4.0 ns and 29.0 ns
run plane_full          tb_plane_rx +scenario=full

# Orbits of 1 and 2 crossings modulo 4, where the last crossings of the
# orbit and the first after the BCR fall on the same low number bits
run plane_orbit89       tb_plane_rx +scenario=full +orbit=89
run plane_orbit130      tb_plane_rx +scenario=full +orbit=130
run plane_edge_early    tb_plane_rx +scenario=window +arrival=-9300 +drift=0
run plane_edge_late     tb_plane_rx +scenario=window +arrival=23700 +drift=0
run plane_divider_odd   tb_plane_rx +scenario=window +arrival=23700 +drift=0 +CLKDIVF_PHASE=1
run plane_reject_early  tb_plane_rx +scenario=window +arrival=-40000 +accept=0
run plane_reject_late   tb_plane_rx +scenario=window +arrival=60000 +accept=0

# Window sweep: the last lane from -3.45 ns to 28.45 ns in steps of 1.45 ns,
# drifting by 300 ps and jittered by 250 ps, on both divider phases
for phase in 0 1; do
    for step in $(seq 0 22); do
        last=$((-3450 + 1450 * step))
        run "plane_window_p${phase}_${last}" tb_plane_rx +scenario=window \
            +arrival=$((last - 5300)) +drift=300 +CLKDIVF_PHASE=$phase +verilator+seed+$((step + 1))
    done
done

# Lane skew of 6 UI (10.714 ns) and 5.5 UI on lane 3, last lane on the
# window edges, on both divider phases
for phase in 0 1; do
    for skew in 10714 9821; do
        for last in -4000 29000; do
            run "plane_skew${skew}_p${phase}_${last}" tb_plane_rx +scenario=window \
                +skew3=$skew +arrival=$((last - skew)) +drift=0 +CLKDIVF_PHASE=$phase
        done
    done
done
run plane_full_skew6    tb_plane_rx +scenario=full +skew3=10714 +arrival=5000

# Receive reset asserted 1.5 ns to 24 ns after an sclk edge, across one
# crossing, so that the aligned flag falls in a frame tick whose buffer
# flags were taken before the reset
for after in $(seq 1500 1500 24000); do
    run "plane_full_reset$after" tb_plane_rx +scenario=full +reset_after=$after
done

# Receive buffer at its ports. The latest lane arrives on the window edges
# and in its middle, stored 57.1 ns after it at the early edge and up to
# 67.5 ns after it at the late edge, with sclk on both divider phases and a
# seed of its own for every point. The missing runs draw missing frames
# alone, in crossings 0 to 3 of orbits whose crossings 128 to 131 are also
# stored in the entries of crossings 0 to 3.
seed=0
for point in early:-4000:57100:3150 middle:12500:58700:1000 late:29000:60350:3586; do
    IFS=: read -r where arrival store offset <<< "$point"
    for phase in 0 1; do
        seed=$((seed + 1))
        timing="+arrival=$arrival +store=$store +sclk_offset=$offset +sclk_phase=$phase +seed=$seed"
        for scenario in changes lengths long short restart double; do
            run "buffer_${scenario}_${where}_p$phase" tb_rx_buffer +scenario=$scenario $timing
        done
        for orbit in 3564 4096 128 7; do
            run "buffer_steady${orbit}_${where}_p$phase" tb_rx_buffer +scenario=steady +orbit=$orbit $timing
        done
        for orbit in 100 128; do
            run "buffer_training${orbit}_${where}_p$phase" tb_rx_buffer +scenario=training +orbit=$orbit $timing
        done
        for orbit in 128 129 130 131 256; do
            run "buffer_missing${orbit}_${where}_p$phase" tb_rx_buffer +scenario=steady +orbit=$orbit +kinds=800 $timing
        done
    done
done
run buffer_missing_changes tb_rx_buffer +scenario=changes +kinds=800
for orbit in 4 5 6 256 3584 4095; do
    run "buffer_steady$orbit" tb_rx_buffer +scenario=steady +orbit=$orbit
done

run translator_p1       tb_hit_translator_p1
run translator_p8       tb_hit_translator_p8

echo "rx: $passed passed, $failed failed, $listed_misses listed misses"
[ "$failed" -eq 0 ]
