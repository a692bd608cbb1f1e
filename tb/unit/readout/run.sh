#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run.sh  Readout unit testbench
# ----------------------------------------------------------------------------
# Usage: tb/unit/readout/run.sh
#   BUILD  build folder, default build/readout
# The last runs drive wrong expectations, a late word tap and faults planted
# in copies of the RTL, and each must fail.
set -u
cd "$(dirname "$0")/../../.."

build=${BUILD:-build/readout}
here=tb/unit/readout
rtl="rtl/mmtp_pkg.sv rtl/mmtp_sync.sv rtl/mmtp_readout_ram.sv rtl/mmtp_readout_send.sv rtl/mmtp_readout.sv"
mkdir -p "$build/logs"

passed=0
failed=0

fail() {
    echo "FAIL $1"
    failed=$((failed + 1))
}

for tool in verilator timeout; do
    command -v "$tool" >/dev/null 2>&1 || fail "tool $tool not found"
done
if [ "$failed" -ne 0 ]; then
    echo "readout: $passed passed, $failed failed"
    exit 1
fi

# ----------------------------------------------------------------------------
# Lint and build
# ----------------------------------------------------------------------------
if verilator --lint-only -Wall $here/lint.vlt $rtl --top-module mmtp_readout \
        > "$build/logs/lint.log" 2>&1; then
    passed=$((passed + 1))
else
    fail "lint, see $build/logs/lint.log"
fi

if verilator --binary --timing -j 2 --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style \
        -CFLAGS -O1 --Mdir "$build/sim" --top-module tb_readout -o tb_readout \
        $here/lint.vlt $rtl $here/tb_readout.sv > "$build/logs/build.log" 2>&1; then
    passed=$((passed + 1))
else
    fail "build, see $build/logs/build.log"
fi

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------
# A run passes on its closing line with no failed check; a missing binary,
# a crash, a time-out or a missing closing line fails it
binary=$build/sim/tb_readout

run() {
    local name=$1
    shift
    local log="$build/logs/$name.log"
    if [ ! -x "$binary" ]; then
        fail "$name: no binary"
        return 1
    fi
    timeout 900 "$binary" "$@" > "$log" 2>&1
    local status=$?
    local line
    line=$(grep -E '^tb_readout: [0-9]+ passed, [0-9]+ failed$' "$log" | tail -n 1)
    if [ $status -ne 0 ] || [ -z "$line" ]; then
        echo "$name: exit $status, see $log"
        return 1
    elif echo "$line" | grep -qE ' [1-9][0-9]* failed$' || echo "$line" | grep -qE ': 0 passed'; then
        echo "$name: $line"
        return 1
    fi
    echo "$name: $line"
    return 0
}

# Cases reached by a run, from its closing count lines
reached() {
    grep -E '^(discards|Ethernet resets)' "$build/logs/$1.log" | sed "s/^/$1: /"
}

expect_pass() {
    if run "$@"; then
        passed=$((passed + 1))
    else
        fail "$1"
    fi
}

expect_pass random_s1        +scenario=random +seed=1
expect_pass random_s2_eth77  +scenario=random +seed=2 +eth_half=3850
expect_pass random_s3_eth86  +scenario=random +seed=3 +eth_half=4300 +orbit=3564
expect_pass full             +scenario=full +seed=4
expect_pass full_marks_5_2   +scenario=full +seed=5 +high=5 +low=2
expect_pass full_marks_equal +scenario=full +seed=6 +high=10 +low=10
expect_pass reset            +scenario=reset +seed=7
expect_pass resets           +scenario=resets +seed=8
expect_pass busy_rise        +scenario=busy_rise +seed=9
expect_pass busy_rise_eth86  +scenario=busy_rise +seed=10 +eth_half=4300
expect_pass held             +scenario=held +seed=11
expect_pass held_eth77       +scenario=held +seed=12 +eth_half=3850
expect_pass core_hold        +scenario=core_hold +seed=13
expect_pass link             +scenario=link +seed=14
expect_pass flush_drops      +scenario=flush_drops +seed=15
expect_pass flush_drops_eth77 +scenario=flush_drops +seed=16 +eth_half=3850
expect_pass discard          +scenario=discard +seed=17
expect_pass discard_eth77    +scenario=discard +seed=18 +eth_half=3850 +other=10
expect_pass reset_discard    +scenario=reset_discard +seed=19
expect_pass reset_eth        +scenario=reset_eth +seed=22
expect_pass reset_eth_eth77  +scenario=reset_eth +seed=23 +eth_half=3850 +other=10
expect_pass pending          +scenario=pending +seed=20 +other=10
expect_pass pending_eth86    +scenario=pending +seed=21 +other=20 +eth_half=4300
for name in discard discard_eth77 reset_discard reset_eth reset_eth_eth77 pending pending_eth86; do
    reached $name
done

# Wrong expectation of the crossing number in every header
if run break_header +scenario=full +seed=4 +break=1; then
    fail "break_header passed with a wrong expectation"
else
    echo "PASS break_header failed as it must"
    passed=$((passed + 1))
fi

# Words of each crossing one crossing late, which the unit's own schedule
# check must report
run break_schedule +scenario=full +seed=4 +word_late=1 > /dev/null
if grep -q "words of crossing .* written to the row of crossing" "$build/logs/break_schedule.log"; then
    echo "PASS break_schedule reported by the schedule check"
    passed=$((passed + 1))
else
    fail "break_schedule not reported"
fi

# Words two ticks after the crossing strobe instead of one
run break_word_tick +scenario=full +seed=4 +word_tick=2 > /dev/null
if grep -q "word tap outside the tick after the crossing strobe" "$build/logs/break_word_tick.log"; then
    echo "PASS break_word_tick reported by the tick check"
    passed=$((passed + 1))
else
    fail "break_word_tick not reported"
fi

# A run that must fail with the given message in its log
expect_fail() {
    local name=$1
    local message=$2
    shift 2
    if run "$name" "$@"; then
        fail "$name passed"
    elif grep -q -- "$message" "$build/logs/$name.log"; then
        echo "PASS $name failed on: $message"
        passed=$((passed + 1))
    else
        fail "$name failed without: $message"
    fi
}

# Dropped count expected one packet late, flag bit 3 expected inverted, the
# event behind a discarded one expected first, a port that takes bytes
# while its frame is pending, and a port that fills in the cycle of its
# discard pulse
expect_fail break_drops "byte 7: got" +scenario=held +seed=11 +break=2
expect_fail break_flag "flag bit 3 is" +scenario=busy_rise +seed=9 +break=3
expect_fail break_resend "datagram after a discard starts with event" \
    +scenario=discard +seed=17 +break=4
expect_fail break_pending "no byte handed over while a frame is pending" \
    +scenario=discard +seed=17 +break=5
expect_fail break_hold "datagram after a discard starts with event" \
    +scenario=discard +seed=17 +break=6

# ----------------------------------------------------------------------------
# Planted faults
# ----------------------------------------------------------------------------
# Each replaces one line of a copy of the RTL, which must hold it exactly once
plant() {
    local name=$1
    local file=$2
    local original=$3
    local planted=$4
    local copy="$build/planted/$name"
    local text
    rm -rf "$copy"
    mkdir -p "$copy/rtl"
    cp $rtl "$copy/rtl/"
    text=$(cat "$file")
    if [ "$(grep -cF -- "$original" "$file")" != 1 ]; then
        fail "$name: line not found once in $file"
        return 1
    fi
    printf '%s\n' "${text/"$original"/"$planted"}" > "$copy/$file"

    local sources=${rtl//rtl\//$copy/rtl/}
    if ! verilator --binary --timing -j 2 --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style \
            -CFLAGS -O1 --Mdir "$copy/sim" --top-module tb_readout -o tb_readout \
            $here/lint.vlt $sources $here/tb_readout.sv > "$build/logs/$name.build.log" 2>&1; then
        fail "$name: build, see $build/logs/$name.build.log"
        return 1
    fi
    binary=$copy/sim/tb_readout
}

# Flag bit 3 from BUSY at the accept instead of the edge that took ttc_l1a
if plant planted_flag rtl/mmtp_readout.sv \
        "head_busy   <= busy_history[3];" "head_busy   <= busy_q;"; then
    expect_fail planted_flag "flag bit 3 is" +scenario=busy_rise +seed=9
fi

# Dropped count taken before the first byte instead of at header byte 5
if plant planted_drops_early rtl/mmtp_readout_send.sv \
        "|| (state == SEND && part == 2'd0 && index < 7'd6);" ";"; then
    expect_fail planted_drops_early "dropped count" +scenario=full +seed=4
fi

# Dropped count taken through the whole packet
if plant planted_drops_late rtl/mmtp_readout_send.sv \
        "|| (state == SEND && part == 2'd0 && index < 7'd6);" "|| state == SEND;"; then
    expect_fail planted_drops_late "dropped count" +scenario=held +seed=11
fi

# Row pointer stepped by the TTC tap, which stops in a core reset
if plant planted_row_pointer rtl/mmtp_readout.sv \
        "cross_stb_q <= tap_cross_stb;" "cross_stb_q <= tap_ttc_stb;"; then
    expect_fail planted_row_pointer "content," +scenario=core_hold +seed=13
fi

# Packets started while the link is down
if plant planted_link rtl/mmtp_readout_send.sv \
        "&& (owed || (link_seen && (kept != '0 || !flush_wait)));" \
        "&& (owed || kept != '0 || !flush_wait);"; then
    expect_fail planted_link "link down:" +scenario=link +seed=14
fi

# Dropped count restarted from the total seen with the reset answer
if plant planted_restart_base rtl/mmtp_readout_send.sv \
        "drop_base  <= flush_drops;" "drop_base  <= drop_now;"; then
    expect_fail planted_restart_base "dropped count" +scenario=flush_drops +seed=15
fi

# A unit that saw the withdrawn byte left waiting for the link
if plant planted_owed rtl/mmtp_readout_send.sv \
        "owed    <= utx_valid;" "owed    <= 1'b0;"; then
    expect_fail planted_owed "port filled on a withdrawn byte" +scenario=discard +seed=17
fi

# Bytes replaced on the port before they are taken
if plant planted_hold rtl/mmtp_readout_send.sv \
        "end else if (!utx_valid || utx_ready) begin" "end else if (1'b1) begin"; then
    expect_fail planted_hold "byte held on the port until taken" +scenario=discard +seed=17
fi

# Read pointer not stepped by the sent pulse, so an event is sent again
if plant planted_resent rtl/mmtp_readout_send.sv \
        "assign read_step   = sent || flush_step;" "assign read_step   = flush_step;"; then
    expect_fail planted_resent "sent once and in order" +scenario=discard +seed=17
fi

# Drops of a discarded packet not given back to the packet sent again
if plant planted_drops_back rtl/mmtp_readout_send.sv \
        "drop_base  <= drop_saved;" "drop_base  <= drop_base;"; then
    expect_fail planted_drops_back "dropped count" +scenario=discard +seed=17
fi

# The event presented behind a discarded or cut one not kept for a readout
# reset
if plant planted_kept rtl/mmtp_readout_send.sv \
        "assign presented  = state != IDLE && (utx_valid || keeping);" \
        "assign presented  = 1'b0;"; then
    expect_fail planted_kept "kept by the readout reset" +scenario=discard +seed=17
fi

# Discard pulse acted on in its own cycle, so the byte presented behind the
# discarded packet is withdrawn while the port may still take it
if plant planted_unregistered rtl/mmtp_readout_send.sv \
        "assign withdraw   = pending && discard_seen;" \
        "assign withdraw   = pending && utx_discarded;"; then
    expect_fail planted_unregistered "byte held on the port until taken" +scenario=discard +seed=17
fi

# Kept events forgotten by an Ethernet reset
if plant planted_kept_reset rtl/mmtp_readout_send.sv \
        "kept <= kept + 2'(pending) + 2'(presented) - 2'(kept_taken);" \
        "kept <= rst ? 2'd0 : kept + 2'(pending) + 2'(presented) - 2'(kept_taken);"; then
    expect_fail planted_kept_reset "kept by the readout reset, never sent" +scenario=reset_eth +seed=22
fi
binary=$build/sim/tb_readout

echo "readout: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
