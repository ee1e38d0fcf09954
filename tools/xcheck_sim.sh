#!/bin/bash
# ============================================================================
# xcheck_sim.sh : four-state run of a bench in the simulator
# ============================================================================
# xcheck_sim.sh WORK TOP FILES PLUSARG...
# Exits with the simulator's status. Its report goes to WORK/TOP.log.

set -euo pipefail
work=$1
top=$2
files=$3
shift 3

mkdir -p "$work"
poppy sim -f "$files" --top "$top" --seed 1 --threads 4 --build-threads 4 \
    --cache "$work/cache" "$@" > "$work/$top.log" 2>&1
