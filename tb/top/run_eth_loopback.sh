#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run_eth_loopback.sh  PHY model looped back on itself
# ----------------------------------------------------------------------------
# Usage: tb/top/run_eth_loopback.sh
#   TB_BUILD  build folder, default build/tb
set -uo pipefail
cd "$(dirname "$0")/../.."
export PYTHONPATH=$PWD/model

out=${TB_BUILD:-build/tb}
obj=$out/obj_loopback
run=$out/eth_loopback
rm -rf "$run"
mkdir -p "$obj" "$run"

# ----------------------------------------------------------------------------
# Build and run
# ----------------------------------------------------------------------------
if ! verilator --binary --timing --timescale 1ps/1ps -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY \
        -CFLAGS -O2 -Itb/top tb/top/tb_rgmii_phy.sv tb/top/tb_eth_loopback.sv \
        --top-module tb_eth_loopback -Mdir "$obj" -o tb_eth_loopback > "$run/verilate.log" 2>&1; then
    echo "eth_loopback: FAIL build, see $run/verilate.log"
    echo "0 passed, 1 failed"
    exit 1
fi
if ! python3 -c "import sys; sys.path.insert(0, 'tb/top'); import eth_cases; eth_cases.loopback('$run')"; then
    echo "eth_loopback: FAIL schedule"
    echo "0 passed, 1 failed"
    exit 1
fi
binary=$(cd "$obj" && pwd)/tb_eth_loopback
if ! (cd "$run" && timeout 120 "$binary" +eth_schedule=eth_schedule.txt +out=. > sim.log 2>&1); then
    echo "eth_loopback: FAIL simulation, see $run/sim.log"
    echo "0 passed, 1 failed"
    exit 1
fi

# ----------------------------------------------------------------------------
# Checks, then the same checks on a changed capture, which must fail
# ----------------------------------------------------------------------------
python3 tb/top/eth_check.py --loopback "$run" | tee "$run/check.log"
status=${PIPESTATUS[0]}
if python3 tb/top/eth_check.py --loopback "$run" --inject reply-data > "$run/inject.log" 2>&1; then
    echo "FAIL changed capture passes the loopback checks"
    status=1
else
    echo "PASS changed capture fails the loopback checks"
fi
exit $status
