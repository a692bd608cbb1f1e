#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run_eth_breaks.sh  Injected faults on finished Ethernet runs
# ----------------------------------------------------------------------------
# Usage: tb/top/run_eth_breaks.sh [CASE...]
#   Runs the checker on finished runs in build/tb (TB_BUILD) once per fault
#   of eth_check.ETH_BREAKS, and requires the named check to fail each time
#   the fault could be applied. A fault with nothing to change in a run,
#   such as an ARP fault in a run without ARP, is listed as skipped.
set -uo pipefail
cd "$(dirname "$0")/../.."
export PYTHONPATH=$PWD/model

out=${TB_BUILD:-build/tb}
if [ $# -gt 0 ]; then
    cases=("$@")
else
    mapfile -t cases < <(ls tests/cases/top/eth_*.cfg | xargs -n1 basename | sed 's/\.cfg$//')
fi
mkdir -p "$out/eth_breaks"

# Whether a line of the file starts with the text, which may hold colons
starts() { awk -v text="$1" 'index($0, text) == 1 { found = 1 } END { exit !found }' "$2"; }

passed=0
failed=0
for name in "${cases[@]}"; do
    if [ ! -f "$out/$name/eth_phy.txt" ]; then
        echo "FAIL $name: no finished run in $out/$name"
        failed=$((failed + 1))
        continue
    fi
    python3 tb/top/check_top.py "$name" --run "$out/$name" > "$out/eth_breaks/$name.clean" 2>&1
    while read -r kind check; do
        # A fault counts only where its check passes on the clean run
        starts "PASS $check" "$out/eth_breaks/$name.clean" || continue
        log=$out/eth_breaks/$name.$kind.log
        python3 tb/top/check_top.py "$name" --run "$out/$name" --eth-inject "$kind" > "$log" 2>&1
        if ! grep -q "injected:" "$log"; then
            echo "SKIP $name $kind: nothing in this run to change"
        elif starts "FAIL $check" "$log"; then
            echo "PASS $name $kind fails '$check'"
            passed=$((passed + 1))
        else
            echo "FAIL $name $kind leaves '$check' passing"
            failed=$((failed + 1))
        fi
    done < <(python3 -c "
import sys; sys.path.insert(0, 'tb/top')
import eth_check
for kind, check in eth_check.ETH_BREAKS.items():
    print(kind, check)")
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
