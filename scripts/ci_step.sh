#!/usr/bin/env bash
# ============================================================================
# ci_step.sh : one timed and logged step of continuous integration
# ============================================================================
# ci_step.sh LOG_DIR NAME COMMAND..
set -uo pipefail

log_dir=$1
name=$2
shift 2
mkdir -p "$log_dir"

echo "ci: $name: $*"
start=$(date +%s)
"$@" 2>&1 | tee "$log_dir/$name.log"
status=${PIPESTATUS[0]}
elapsed=$(( $(date +%s) - start ))

if [[ $status -eq 0 ]]; then
    result=pass
else
    result="FAIL (exit $status)"
fi
printf '%-14s %6d s  %s\n' "$name" "$elapsed" "$result" >> "$log_dir/times.txt"
echo "ci: $name: $result after $elapsed s"
exit "$status"
