#!/bin/bash
# ============================================================================
# xcheck.sh : four-state check of the control outputs after reset
# ============================================================================
# xcheck.sh WORK FILE...
# The design files come in the simulator's order, the bench is added. Runs
# once with the data inputs at 0 and once with them at X.

set -uo pipefail
project=$(cd "$(dirname "$0")/.." && pwd)
bench=$project/tests/unit/vrf_xcheck_tb.sv
work=$1
shift

if [ $# -eq 0 ]; then
    echo "XCHECK FAIL: no design files"
    exit 1
fi
for file in "$@" "$bench"; do
    if [ ! -f "$file" ]; then
        echo "XCHECK FAIL: no file $file"
        exit 1
    fi
done
mkdir -p "$work"
realpath "$@" "$bench" > "$work/files.f"

status=0
for inputs in zero x; do
    plusargs=()
    if [ $inputs = x ]; then
        plusargs=(+x_inputs)
    fi
    start=$SECONDS
    "$project/tools/xcheck_sim.sh" "$work/$inputs" vrf_xcheck_tb "$work/files.f" "${plusargs[@]}"
    exit_code=$?
    log=$work/$inputs/vrf_xcheck_tb.log
    result=$(grep -E '^XCHECK (PASS|FAIL)' "$log" 2>/dev/null | tail -1)
    if [ $exit_code -ne 0 ] || [[ $result != "XCHECK PASS"* ]]; then
        grep -E ' ns: ' "$log" 2>/dev/null | head -5
        if [[ $result != "XCHECK FAIL"* ]]; then
            result="XCHECK FAIL: no result"
        fi
        echo "$result (exit $exit_code, see $log)"
        status=1
    else
        echo "$result ($((SECONDS - start)) s)"
    fi
done
exit $status
