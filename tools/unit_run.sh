#!/bin/bash
# ============================================================================
# unit_run.sh : one unit testbench in the simulator
# ============================================================================
# unit_run.sh WORK TOP FILE...
# Passes only on a zero exit and a PASS line with no FAIL line in the log.

set -uo pipefail
work=$1
top=$2
shift 2

mkdir -p "$work"
realpath "$@" > "$work/$top.f"
poppy sim -f "$work/$top.f" --top "$top" --seed 1 --threads 4 --build-threads 4 \
    --cache "$work/cache_$top" > "$work/$top.log" 2>&1
status=$?

if [ $status -ne 0 ]; then
    echo "$top FAIL: simulator exit $status, see $work/$top.log"
    exit 1
fi
if grep -Eq '^(UNIT|TEST|FORWARD) FAIL' "$work/$top.log"; then
    echo "$top FAIL: $(grep -Em1 '^(UNIT|TEST|FORWARD) FAIL' "$work/$top.log")"
    exit 1
fi
if ! grep -Eq '^(UNIT|TEST|FORWARD) PASS' "$work/$top.log"; then
    echo "$top FAIL: no result line, see $work/$top.log"
    exit 1
fi
echo "$top PASS: $(grep -Em1 '^(UNIT|TEST|FORWARD) PASS' "$work/$top.log")"
