#!/bin/bash
# ============================================================================
# run.sh : build and run the Murphi models and their variants
# ============================================================================

set -u

here=$(cd "$(dirname "$0")" && pwd)
out=${MODEL_OUT:-$here/../build/model}
limit=${MODEL_LIMIT:-300}
threads=${MODEL_THREADS:-4}
only=${1:-}

mkdir -p "$out" || exit 1
for tool in rumur gcc timeout; do
  if ! command -v $tool > /dev/null; then
    echo "MODEL FAIL: $tool not found"
    exit 1
  fi
done

# ============================================================================
# Runs
# ============================================================================

# name | model | constant settings | depth bound (0: none) | expected result
# Several expected errors are separated by semicolons, since threads find them in any order.
data="CMD_BUDGET=2 VL_STEP=2 SEGMENTS=false"
control="TRACK_DATA=false LANES=false SEGMENTS=false GATHER_ONLY=true PASS_DEPTH=1 WRITE_DEPTH=2 CAND_DEPTH=1"
fair="$control VL_MIN=4 FREE_LIMIT=2 FAST_PASS=true STARVE_CHECK=true"
single="READ_PORTS=1 WRITE_PORTS=1 AGE_MAX=8 READ_WAIT=8"
lanes="PERMUTES=false AGE_MAX=8 READ_WAIT=8"
three="READ_PORTS=3 WRITE_PORTS=1 AGE_MAX=8 READ_WAIT=2"
runs=(
  "permute_rev_b|permute|$data|0|pass"
  "permute_rev_a|permute|$data RETRY_FIRST=false|0|pass"
  "permute_fair|permute|$fair|20|pass"
  "permute_slot_ties|permute|$fair AGE_ORDER=false|20|retried slot waits a bounded number of passes"
  "permute_no_waw|permute|$data RETRY_FIRST=false HOLD_WAW=false|0|element written before the same element of an older command"
  "permute_no_war|permute|$data HOLD_WAR=false|0|destination element differs from the permute result at done"
  "permute_no_fence|permute|$data FENCE=false|0|destination element differs from the permute result at done;lane read returns a value other than the ordering rule gives"
  "permute_contexts|permute|$control VL_STEP=2 ISSUE_WAITS=false|0|broadcast reaches a slice with every command context busy"
  "permute_write_entries|permute|$control VL_STEP=2 WRITE_DEPTH=1|0|pass entry pushed into a slice whose write entries are all held"
  "lane_reads|lane_pipeline|$lanes WRITE_PORTS=1|0|pass"
  "lane_admission|lane_pipeline|$three|0|pass"
  "lane_no_admission|lane_pipeline|$three PERMUTES=false READ_ADMISSION=false|0|lane read waits longer than the latency bound"
  "lane_write_backs|lane_pipeline|$lanes READ_PORTS=1|0|pass"
  "lane_permute|lane_pipeline|$single READ_WAIT=2|0|pass"
  "lane_reset|lane_pipeline|$single RESETS=true|0|pass"
  "lane_no_interlock|lane_pipeline|$lanes WRITE_PORTS=1 INTERLOCKS=false|0|lane read returns a value other than the ordering rule gives"
  "lane_no_marks|lane_pipeline|$single MARKS=false|0|permute read misses a lane write accepted before the command"
  "lane_no_hold|lane_pipeline|$single READY_HOLD=false|0|permute read waits without bound;index read waits without bound"
  "lane_read_latency|lane_pipeline|$single READ_WAIT=2 WRITE_GAP=false WRITE_BOUND=false PERMUTES=false|0|pass"
  "lane_no_forward|lane_pipeline|$single READ_WAIT=2 WRITE_GAP=false WRITE_BOUND=false PERMUTES=false FORWARD=false|0|lane read waits longer than the latency bound"
  "lane_back_to_back|lane_pipeline|$single WRITE_GAP=false|0|lane write-back waits without bound"
)

# ============================================================================
# Build, run and judge
# ============================================================================

failed=0
matched=0
printf "%-24s %-10s %12s %8s  %s\n" run result states seconds detail
for entry in "${runs[@]}"; do
  IFS='|' read -r name model settings bound expect <<< "$entry"
  if [ -n "$only" ] && [ "$only" != "$name" ]; then
    continue
  fi
  matched=1

  source_file=$out/$name.m
  cp "$here/$model.m" "$source_file" || exit 1
  for setting in $settings; do
    key=${setting%%=*}
    value=${setting#*=}
    sed -i -E "s/^(  $key +: ).*;/\1$value;/" "$source_file"
    if ! grep -q -E "^  $key +: $value;" "$source_file"; then
      echo "MODEL FAIL: $name sets $key, which $model.m does not declare"
      exit 1
    fi
  done

  # A run with a bound is exhaustive up to that many rule firings from reset.
  if ! rumur --threads "$threads" --bound "$bound" --deadlock-detection stuck --counterexample-trace full \
         --output "$out/$name.c" "$source_file" > "$out/$name.rumur.log" 2>&1; then
    printf "%-24s %-10s\n" "$name" "NO MODEL"
    failed=1
    continue
  fi
  if ! gcc -O2 -mcx16 -std=c11 -o "$out/$name" "$out/$name.c" -lpthread > "$out/$name.gcc.log" 2>&1; then
    printf "%-24s %-10s\n" "$name" "NO BUILD"
    failed=1
    continue
  fi

  start=$(date +%s)
  timeout "$limit" "$out/$name" > "$out/$name.log" 2>&1
  status=$?
  seconds=$(( $(date +%s) - start ))
  states=$(sed -n -E 's/^\s*([0-9]+) states, [0-9]+ rules fired.*/\1/p' "$out/$name.log" | tail -1)

  if [ $status -eq 124 ]; then
    result=TIMEOUT
    detail="stopped after $limit s"
  elif grep -q "No error found" "$out/$name.log" && [ $status -eq 0 ]; then
    result=pass
    detail="no error"
    [ "$bound" = 0 ] || detail="no error to depth $bound"
  elif grep -q "error trace for the error" "$out/$name.log"; then
    result=error
    detail=$(sed -n '/error trace for the error/{n;n;p;q}' "$out/$name.log" | sed -E 's/^\s+//')
  else
    result=CRASH
    detail="exit status $status, no verdict in $name.log"
  fi

  verdict=ok
  if [ "$expect" = pass ]; then
    [ "$result" = pass ] || verdict=MISMATCH
  else
    verdict=MISMATCH
    IFS=';' read -r -a choices <<< "$expect"
    for choice in "${choices[@]}"; do
      [ "$result" = error ] && [[ "$detail" == *"$choice"* ]] && verdict=ok
    done
  fi
  [ "$verdict" = ok ] || failed=1
  printf "%-24s %-10s %12s %8s  %s%s\n" "$name" "$result" "${states:--}" "$seconds" "$detail" \
    "$([ "$verdict" = ok ] || echo " (expected: $expect)")"
done

if [ $matched -eq 0 ]; then
  echo "MODEL FAIL: no run named $only"
  exit 1
fi
if [ $failed -ne 0 ]; then
  echo "MODEL FAIL"
  exit 1
fi
echo "MODEL PASS"
