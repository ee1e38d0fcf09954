#!/usr/bin/env bash
# ============================================================================
# eqcheck_rtl.sh : eqcheck of a changed RTL unit against its frozen version
# ============================================================================
# eqcheck_rtl.sh WORK TOP FROZEN_COMMIT FILE..
# The frozen sources are the same FILEs at FROZEN_COMMIT (git show). The
# changed RTL is synthesized with every register kept (tools/rtl_synth.tcl)
# and eqcheck proves that netlist equal to a reference of the frozen RTL,
# register for register, with scan_en held low where the unit has it (the
# unit's file comes last). Only exit 0 with an
# EQUIVALENT verdict passes.
set -euo pipefail

work=$1
top=$2
frozen=$3
shift 3
sources=("$@")

gatesyn=${GATESYN:-gatesyn}
eqcheck=${EQCHECK:-eqcheck}
lib_dir=/opt/orfs/flow/platforms/asap7/lib/NLDM
libs=()
for vt in LVT RVT SLVT; do
    libs+=($lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
           $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
           $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
           $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
           $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib)
done
start=$SECONDS

mkdir -p "$work"
work=$(cd "$work" && pwd -P)
rm -rf "$work/in" "$work/frozen" "$work"/*.log "$work"/*.out "$work/report.json" "$work/job.yaml"
mkdir -p "$work/in" "$work/frozen"

# ============================================================================
# Frozen sources and their reference
# ============================================================================

frozen_files=()
changed=0
for source in "${sources[@]}"; do
    mkdir -p "$work/frozen/$(dirname "$source")"
    if ! git show "$frozen:$source" > "$work/frozen/$source"; then
        echo "rtl equivalence: $source not found at $frozen"
        exit 1
    fi
    cmp -s "$source" "$work/frozen/$source" || changed=$((changed + 1))
    frozen_files+=("$work/frozen/$source")
done
echo "rtl equivalence: $top, $changed of ${#sources[@]} files changed since $frozen"

ref_args=()
for lib in "${libs[@]}"; do
    ref_args+=(--lib "$lib")
done
if ! "$gatesyn" ref --top "$top" "${ref_args[@]}" --threads 4 \
        --findings "$work/in/ref.findings" -o "$work/in/ref.v" "${frozen_files[@]}" \
        > "$work/ref.log" 2>&1; then
    tail -20 "$work/ref.log"
    echo "rtl equivalence: reference of the frozen $top not written"
    exit 1
fi
grep -E '^(x|z|undriven|full_case|parallel_case|latch) ' "$work/in/ref.findings" \
    | sed 's/^/rtl equivalence: reference finding: /' || true

# ============================================================================
# Changed RTL, synthesized
# ============================================================================

# EQUIV_RTL_FAULT, a sed expression, spoils the changed unit's own file (the
# last) to see the proof fail once.
changed_files=("${sources[@]}")
if [[ -n ${EQUIV_RTL_FAULT:-} ]]; then
    mkdir -p "$work/fault"
    sed "$EQUIV_RTL_FAULT" "${sources[-1]}" > "$work/fault/$(basename "${sources[-1]}")"
    if cmp -s "${sources[-1]}" "$work/fault/$(basename "${sources[-1]}")"; then
        echo "rtl equivalence: the fault left ${sources[-1]} unchanged"
        exit 1
    fi
    changed_files[-1]=$work/fault/$(basename "${sources[-1]}")
fi

if ! "$gatesyn" "$(dirname "$0")/rtl_synth.tcl" "$top" "$work/synth" "${changed_files[@]}" \
        > "$work/synth.log" 2>&1; then
    tail -20 "$work/synth.log"
    echo "rtl equivalence: synthesis of the changed $top failed"
    exit 1
fi
cp "$work/synth/$top.v" "$work/in/$top.v"
cp -r "$work/synth/stages" "$work/in/stages"

quoted=()
for lib in "${libs[@]}"; do
    quoted+=("'$lib'")
done
{
    echo "input_paths:"
    echo "  - ['in/ref.v', 'in/ref.v.boxes']"
    echo "  - ['in/$top.v', 'in/ref.v.boxes']"
    echo "verilog_design1_top: '$top'"
    echo "verilog_design2_top: '$top'"
    echo "mode: replace"
    echo "coarse_cells: true"
    if grep -q '\bscan_en\b' "$work/frozen/${sources[-1]}"; then
        echo "constants: {scan_en: 0}"
    fi
    echo "hints: ['in/stages']"
    echo "clock: ['clk']"
    echo "threads: 4"
    echo "budget_wall_s: 900"
    echo "report_json: 'report.json'"
    echo "log_file: 'eqcheck.log'"
    (IFS=,; echo "liberty_files: [${quoted[*]}]")
} > "$work/job.yaml"

# ============================================================================
# Proof
# ============================================================================

status=0
(cd "$work" && "$eqcheck" --config job.yaml > eqcheck.out 2>&1) || status=$?
verdict=$(grep -o 'Verdict: .*' "$work/eqcheck.out" | tail -1 || true)
elapsed=$((SECONDS - start))

if [[ $status -ne 0 || $verdict != "Verdict: EQUIVALENT (exit 0)"* ]]; then
    grep -v 'search is at work' "$work/eqcheck.out" | tail -20
    echo "rtl equivalence: FAIL, changed $top against the frozen one at $frozen, exit $status after $elapsed s"
    exit 1
fi
echo "rtl equivalence: PASS, changed $top equal to the frozen one at $frozen in $elapsed s"
echo "rtl equivalence: ${verdict:0:200}"
