#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run_case.sh  Build the top-level testbench and run one case
# ----------------------------------------------------------------------------
# Usage: tb/top/run_case.sh [--long] [--no-build] [--standin] [--as LABEL] CASE [+plusarg...]
#        tb/top/run_case.sh --build-only [--standin] [--random]
#   TB_BUILD    build folder, default build/tb
#   TB_TIMEOUT  simulation time-out in seconds, default 900
set -uo pipefail
cd "$(dirname "$0")/../.."
root=$PWD
export PYTHONPATH=$root/model

long=""
build=1
build_only=""
standin=""
random=""
label=""
while [ $# -gt 0 ]; do
    case "$1" in
        --long)       long="--long"; shift ;;
        --no-build)   build=0; shift ;;
        --build-only) build_only=1; shift ;;
        --standin)    standin=1; shift ;;
        --random)     random=1; shift ;;
        --as)         label=$2; shift 2 ;;
        *)            break ;;
    esac
done
if [ -n "$build_only" ]; then
    set -- build
fi
if [ $# -lt 1 ]; then
    echo "usage: tb/top/run_case.sh [--long] [--no-build] [--standin] CASE [+plusarg...]" >&2
    exit 2
fi
name=$1
shift
# A case may be given as the path of a case file
label=${label:-$(basename "$name" .cfg)}

# A case with random_start runs on the build whose state starts at random
case_file=$name
[ -f "$case_file" ] || case_file=tests/cases/top/$name.cfg
if [ -f "$case_file" ] && grep -qE '^[[:space:]]*random_start[[:space:]]' "$case_file"; then
    random=1
fi

out=${TB_BUILD:-build/tb}
timeout_s=${TB_TIMEOUT:-900}
lock_ns=2000

for tool in verilator python3 timeout; do
    if ! command -v "$tool" >/dev/null 2>&1; then
        echo "$name: FAIL tool $tool not found"
        exit 1
    fi
done

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------
if [ -n "$standin" ]; then
    obj=$out/obj_standin
    sources="tb/top/tb_standin_top.sv tb/top/tb_rgmii_phy.sv tb/top/tb_top.sv"
    defines="-DSTANDIN"
else
    obj=$out/obj
    sources="$(cat sim/ecp5/files.f) $(cat rtl/files.f) tb/top/tb_rgmii_phy.sv tb/top/tb_top.sv"
    defines=""
fi

# Every variable without an initial value starts from +verilator+rand+reset,
# and every X the RTL assigns is drawn at random as well. A failed RTL check
# is logged there and the run goes on (random_stop.cpp).
if [ -n "$random" ]; then
    obj=${obj}_random
    sources="$sources tb/top/random_stop.cpp"
    defines="$defines --x-initial unique --x-assign unique -CFLAGS -DVL_USER_STOP"
fi

# Line coverage, for make coverage; each run then writes coverage.dat
if [ -n "${TB_COVERAGE:-}" ]; then
    obj=${obj}_coverage
    defines="$defines --coverage-line"
fi

if [ "$build" = 1 ]; then
    mkdir -p "$obj"
    stamp=$obj/sources.sha
    digest=$( (cat $sources tb/top/tb_paths.svh tb/top/run_case.sh; echo "$defines") | sha256sum | cut -c1-16)
    if [ ! -x "$obj/tb_top" ] || [ "$(cat "$stamp" 2>/dev/null)" != "$digest" ]; then
        echo "building $obj"
        # Models first, then the RTL, which has no timescale of its own. The
        # -O2 of CFLAGS comes last on the compiler line and wins over -Os.
        if ! verilator --binary --timing --timescale 1ps/1ps -j 8 $defines \
                -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY \
                -CFLAGS -O2 \
                -Irtl -Itb/top $sources --top-module tb_top \
                -Mdir "$obj" -o tb_top > "$obj/verilate.log" 2>&1; then
            echo "$name: FAIL build, see $obj/verilate.log"
            grep -m5 "%Error" "$obj/verilate.log"
            exit 1
        fi
        echo "$digest" > "$stamp"
    fi
fi
if [ ! -x "$obj/tb_top" ]; then
    echo "$name: FAIL no testbench binary in $obj"
    exit 1
fi
if [ -n "$build_only" ]; then
    exit 0
fi

# ----------------------------------------------------------------------------
# Case
# ----------------------------------------------------------------------------
run=$out/${long:+long/}$label
rm -rf "$run"
mkdir -p "$run"
echo "$obj" > "$run/build.txt"
if ! python3 tb/top/prepare_case.py "$name" --out "$run" $long > "$run/prepare.log" 2>&1; then
    echo "$name: FAIL preparation, see $run/prepare.log"
    tail -n3 "$run/prepare.log"
    exit 1
fi

extra=()
if [ -n "$standin" ]; then
    # The stand-in replays the model's words for all planes present
    python3 - "$run" <<'EOF'
import sys
run = sys.argv[1]
rows = [line.split() for line in open(run + "/stim.txt") if line.startswith("F ")]
first = next(int(f[1]) for f in rows if f[2] == "1")
with open(run + "/standin_present.txt", "w") as handle:
    for f in rows:
        row = int(f[1])
        on = row >= first + 65 and f[2] == "0"
        handle.write("P %d %s\n" % (row, "11111111" if on else "00000000"))
EOF
    python3 -m mmtp_model expect --stim "$run/stim.txt" --present "$run/standin_present.txt" \
        --out "$run/standin_expect.txt" > /dev/null || { echo "$name: FAIL stand-in words"; exit 1; }
    extra+=("+standin_expect=standin_expect.txt")
fi

mapfile -t case_args < "$run/plusargs.txt"
start=$(date +%s)
(
    cd "$run" && timeout "$timeout_s" "$(case $obj in /*) echo "$obj" ;; *) echo "$root/$obj" ;; esac)/tb_top" +stim=stim.txt +settings=settings.txt +out=. \
        +EHXPLLL_LOCK_NS=$lock_ns "${case_args[@]}" "${extra[@]}" "$@"
) > "$run/sim.log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
if [ $status -ne 0 ]; then
    if [ $status -eq 124 ]; then
        echo "$name: FAIL simulation timed out after ${timeout_s} s, see $run/sim.log"
    else
        echo "$name: FAIL simulation exit $status, see $run/sim.log"
    fi
    tail -n3 "$run/sim.log"
    exit 1
fi

# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------
python3 tb/top/check_top.py "$name" --run "$run" > "$run/check.log" 2>&1
status=$?
line=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$run/check.log" | tail -n1)
offset=$(sed -n 's/^offset_ps //p' "$run/offset.txt" 2>/dev/null)
if [ -z "$line" ]; then
    echo "$name: FAIL checker gave no summary, see $run/check.log"
    tail -n5 "$run/check.log"
    exit 1
fi
printf '%-16s %s, %4d s, offset %s ps\n' "$label" "$line" "$seconds" "${offset:-none}"
grep '^FAIL' "$run/check.log" | sed 's/^/    /'
exit $status
