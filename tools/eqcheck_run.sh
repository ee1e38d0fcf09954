#!/usr/bin/env bash
# ============================================================================
# eqcheck_run.sh : eqcheck of a placed netlist against the RTL
# ============================================================================
# eqcheck_run.sh WORK TOP JOB PLACED_DB STAGES SOURCE..
# Needs EQUIV_LIBS and EQUIV_REMOVE_PORTS; EQUIV_BLACKBOX may name hardened
# blocks, and GATESYN, LAYPNR and EQCHECK the tools. Only exit 0 with an
# EQUIVALENT verdict passes.
set -euo pipefail

work=$1
top=$2
job=$3
placed_db=$4
stages=$5
shift 5
sources=("$@")

gatesyn=${GATESYN:-gatesyn}
laypnr=${LAYPNR:-laypnr}
eqcheck=${EQCHECK:-eqcheck}
read -r -a libs <<< "$EQUIV_LIBS"
read -r -a remove_ports <<< "$EQUIV_REMOVE_PORTS"
read -r -a blackboxes <<< "${EQUIV_BLACKBOX:-}"
start=$SECONDS

# ============================================================================
# Working folder
# ============================================================================
# eqcheck refuses paths through a link and inputs in its own folder, so it
# runs in the real folder with every input copied one level below.

mkdir -p "$work"
work=$(cd "$work" && pwd -P)
rm -rf "$work/in" "$work"/*.log "$work"/*.out "$work/report.json" "$work/job.yaml"
mkdir -p "$work/in"

# ============================================================================
# Reference
# ============================================================================

ref_args=()
for lib in "${libs[@]}"; do
    ref_args+=(--lib "$lib")
done
for port in "${remove_ports[@]}"; do
    ref_args+=(--remove-port "$port")
done
for block in "${blackboxes[@]}"; do
    ref_args+=(--blackbox "$block")
done

if ! "$gatesyn" ref --top "$top" "${ref_args[@]}" --threads 4 \
        --findings "$work/in/ref.findings" -o "$work/in/ref.v" "${sources[@]}" \
        > "$work/ref.log" 2>&1; then
    tail -20 "$work/ref.log"
    echo "equivalence: reference of $top not written"
    exit 1
fi

# Findings that the job's golden_x setting covers
grep -E '^(x|z|undriven|full_case|parallel_case|latch) ' "$work/in/ref.findings" \
    | sed 's/^/equivalence: reference finding: /' || true

# ============================================================================
# Netlist, stages and job
# ============================================================================

if ! EQUIV_DB=$placed_db EQUIV_NETLIST=$work/in/$top.v EQUIV_REMOVE_PORTS="${remove_ports[*]}" \
        "$laypnr" -exit -no_init "$(dirname "$0")/eqcheck_netlist.tcl" > "$work/netlist.log" 2>&1; then
    tail -20 "$work/netlist.log"
    echo "equivalence: netlist of $placed_db not written"
    exit 1
fi
grep '^eqcheck netlist' "$work/netlist.log"

cp -r --dereference "$stages" "$work/in/stages"

quoted=()
for lib in "${libs[@]}"; do
    quoted+=("'$lib'")
done
cp "$job" "$work/job.yaml"
(IFS=,; echo "liberty_files: [${quoted[*]}]") >> "$work/job.yaml"

# ============================================================================
# Proof
# ============================================================================

status=0
(cd "$work" && "$eqcheck" --config job.yaml > eqcheck.out 2>&1) || status=$?
verdict=$(grep -o 'Verdict: .*' "$work/eqcheck.out" | tail -1 || true)
elapsed=$((SECONDS - start))

if [[ $status -ne 0 || $verdict != "Verdict: EQUIVALENT (exit 0)"* ]]; then
    grep -v 'search is at work' "$work/eqcheck.out" | tail -20
    echo "equivalence: FAIL, $top placed netlist against RTL, exit $status after $elapsed s"
    exit 1
fi
echo "equivalence: PASS, $top placed netlist equal to RTL in $elapsed s"
echo "equivalence: ${verdict:0:200}"
