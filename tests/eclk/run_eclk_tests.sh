#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run_eclk_tests.sh  Edge clock checker on a good and a bad packing
# ----------------------------------------------------------------------------
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/eclk}
cases=$root/tests/cases/eclk
source <(sed -n 's/^\([A-Z_]*\) *:= *\(.*\)$/\1="\2"/p' "$root/flow/settings.mk")
passed=0
failed=0
mkdir -p "$build"

# expect CASE pass|fail
expect() {
    local name=$1 want=$2 status
    if ! yosys -q -l "$build/$name.yosys.log" -p "synth_ecp5 -top eclk_case -json $build/$name.json" \
            "$cases/$name.v" > /dev/null 2>&1 ||
       ! nextpnr-ecp5 $DEVICE_FLAGS --json "$build/$name.json" --lpf "$cases/right.lpf" \
            --lpf-allow-unconstrained --pack-only --write "$build/$name.packed.json" \
            --log "$build/$name.pack.log" --quiet > /dev/null 2>&1; then
        echo "FAIL  $name: synthesis or packing failed (see $build/$name.pack.log)"
        failed=$((failed + 1))
        return
    fi
    python3 "$root/scripts/check_eclk.py" "$build/$name.packed.json" > "$build/$name.check" 2>&1
    status=$?
    if [[ $want == pass && $status -eq 0 ]] || [[ $want == fail && $status -eq 1 ]]; then
        echo "ok    $name: $(tail -n 1 "$build/$name.check")"
        passed=$((passed + 1))
    else
        echo "FAIL  $name: exit status $status, expected $want"
        sed 's/^/      /' "$build/$name.check"
        failed=$((failed + 1))
    fi
}

expect bridge pass
expect second_sync fail

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
