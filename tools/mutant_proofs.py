#!/usr/bin/env python3
# ============================================================================
# mutant_proofs.py : eqcheck proofs of the slice's surviving mutants
# ============================================================================
"""Usage: mutant_proofs.py LIST REVISION ROOT WORK SDC SOURCE..

Each mutant of LIST that names REVISION is built as a copy of ROOT/rtl with
its edits, synthesized by gatesyn with tools/synth.tcl, and proved twice by
eqcheck: the mutant's netlist against the unmutated RTL of ROOT (the claim),
and against the mutant's own RTL (the synthesis step). A mutant passes only
when both proofs end with exit 0 and an EQUIVALENT verdict, or when its row
names a run of the bench that catches it and that run is one of the design
file's runs or of the extra benches in the slice's sign-off configuration,
or when its row names a unit testbench (unit=BENCH, tests/unit/BENCH.sv)
that ends with its own FAIL line on the mutated copy.
Every other end (not equivalent, no answer, a refusal, a crash, a time-out, an
edit that no longer matches) fails. SOURCE are the slice's
files, relative to ROOT.

Needs EQUIV_LIBS; GATESYN and EQCHECK may name the tools, MUTANT_BUDGET_S the
wall budget of one proof and MUTANT_ONLY a comma list of mutants.
"""

import glob
import json
import os
import shutil
import subprocess
import sys
import time
import tomllib

list_file, revision, root, work, sdc = sys.argv[1:6]
sources = sys.argv[6:]
gatesyn = os.environ.get("GATESYN", "gatesyn")
eqcheck = os.environ.get("EQCHECK", "eqcheck")
libs = os.environ["EQUIV_LIBS"].split()
budget = int(os.environ.get("MUTANT_BUDGET_S", "600"))
only = [m for m in os.environ.get("MUTANT_ONLY", "").split(",") if m]
project = os.getcwd()
synth_script = os.path.join(project, "tools", "synth.tcl")
design_file = os.path.join(project, "designs", "vrf_slice.json")
config_file = os.path.join(project, "signoff", "vrf_slice.toml")
root = os.path.abspath(root)
sdc = os.path.abspath(sdc)

# ============================================================================
# Mutant list
# ============================================================================

mutants = {}
order = []
with open(list_file) as handle:
    for number, line in enumerate(handle, 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 8 or not fields[5].isdigit():
            sys.exit(f"mutant proofs: {list_file}:{number}: unparsed row")
        name, revisions, outcome, mode, path, at, original, mutated = fields
        if outcome != "proof" and not outcome.startswith(("test=", "unit=")):
            sys.exit(f"mutant proofs: {list_file}:{number}: outcome '{outcome}'")
        if mode not in ("replace", "reset", "twoway"):
            sys.exit(f"mutant proofs: {list_file}:{number}: mode '{mode}'")
        head = (revisions, outcome, mode)
        if name in mutants and mutants[name]["head"] != head:
            sys.exit(f"mutant proofs: {list_file}:{number}: mutant {name} changes its columns")
        if name not in mutants:
            mutants[name] = {"head": head, "edits": []}
            order.append(name)
        mutants[name]["edits"].append((path, int(at), original, mutated))

chosen = [name for name in order if revision in mutants[name]["head"][0].split(",")]
if only:
    unknown = sorted(set(only) - set(chosen))
    if unknown:
        sys.exit(f"mutant proofs: no mutant {','.join(unknown)} of revision {revision} in {list_file}")
    chosen = [name for name in chosen if name in only]
if not chosen:
    sys.exit(f"mutant proofs: no mutant of revision {revision} in {list_file}")

with open(design_file) as handle:
    bench_runs = {" ".join(args.split()) for args in json.load(handle)["bench"]["plusargs"]}

# runs of the extra benches, which the mutant check runs too
with open(config_file, "rb") as handle:
    for bench in tomllib.load(handle).get("extra_bench", []):
        bench_runs |= {" ".join(args.split()) for args in bench["plusargs"]}

# ============================================================================
# Helpers
# ============================================================================

def run(command, log, cwd=None):
    with open(log, "w") as handle:
        return subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=cwd).returncode


def tail(path, count=12):
    with open(path, errors="replace") as handle:
        lines = [line for line in handle if "search is at work" not in line]
    return "".join(lines[-count:])


def apply_edits(copy, edits):
    """Edits a copy of the RTL in place; returns the lines used, or an error."""
    used = []
    for path, at, original, mutated in edits:
        target = os.path.join(copy, path)
        if not os.path.isfile(target):
            return None, f"{path}: no such file"
        with open(target) as handle:
            lines = handle.read().split("\n")
        if at <= len(lines) and lines[at - 1] == original:
            place = at
        else:
            found = [i + 1 for i, text in enumerate(lines) if text == original]
            if len(found) != 1:
                return None, f"{path}:{at}: text found {len(found)} times, the list needs renewing"
            place = found[0]
        lines[place - 1] = mutated
        with open(target, "w") as handle:
            handle.write("\n".join(lines))
        used.append(f"{path}:{place}" + ("" if place == at else f" (listed {at})"))
    return used, None


def reference(copy, output, log):
    command = [gatesyn, "ref", "--top", "vrf_slice", "--threads", "4", "--findings", output + ".findings",
               "-o", output]
    for lib in libs:
        command += ["--lib", lib]
    command += sources
    return run(command, log, cwd=copy) == 0


def prove(folder, golden, candidate, stages, mode):
    """Runs one eqcheck job in folder; returns (passed, verdict line)."""
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(os.path.join(folder, "in"))
    shutil.copy(golden, os.path.join(folder, "in", "golden.v"))
    shutil.copy(golden + ".boxes", os.path.join(folder, "in", "golden.v.boxes"))
    shutil.copy(candidate, os.path.join(folder, "in", "candidate.v"))
    shutil.copytree(stages, os.path.join(folder, "in", "stages"))
    quoted = ", ".join(f"'{lib}'" for lib in libs)
    job = [
        "input_paths:",
        "  - ['in/golden.v', 'in/golden.v.boxes']",
        "  - ['in/candidate.v', 'in/golden.v.boxes']",
        "verilog_design1_top: 'vrf_slice'",
        "verilog_design2_top: 'vrf_slice'",
        f"mode: {mode}",
        "coarse_cells: true",
        "clock: ['vclk']",
        "constants: {scan_en: 0}",
        "hints: ['in/stages']",
        "golden_x: dont_care",
        "threads: 4",
        f"budget_wall_s: {budget}",
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
        f"liberty_files: [{quoted}]",
    ]
    # The slice's reset is synchronized inside, so it is held long enough to
    # pass the synchronizer and the pipeline behind it.
    if mode in ("reset", "twoway"):
        job += ["reset: {rst_n: 0}", "reset_cycles: 8"]
    with open(os.path.join(folder, "job.yaml"), "w") as handle:
        handle.write("\n".join(job) + "\n")
    status = run([eqcheck, "--config", "job.yaml"], os.path.join(folder, "eqcheck.out"), cwd=folder)
    verdict = ""
    with open(os.path.join(folder, "eqcheck.out"), errors="replace") as handle:
        for line in handle:
            if "Verdict: " in line:
                verdict = line.split("Verdict: ", 1)[1].strip()
    why = ""
    try:
        with open(os.path.join(folder, "report.json")) as handle:
            why = json.load(handle).get("why") or ""
    except (OSError, ValueError):
        why = "no report"
    passed = status == 0 and verdict.startswith("EQUIVALENT (exit 0)")
    # The verdict of a pass goes on to list every assumption, which the log keeps.
    return passed, f"exit {status}, {verdict.split(':')[0] or 'no verdict'}" + (f", {why[:160]}" if why and not passed else "")

# ============================================================================
# Unmutated reference
# ============================================================================

work = os.path.abspath(work)
os.makedirs(work, exist_ok=True)
golden_ref = os.path.join(work, "golden", "ref.v")
os.makedirs(os.path.dirname(golden_ref), exist_ok=True)
if not reference(root, golden_ref, os.path.join(work, "golden", "ref.log")):
    print(tail(os.path.join(work, "golden", "ref.log")))
    sys.exit(f"mutant proofs: reference of the unmutated RTL under {root} not written")

# ============================================================================
# Mutants
# ============================================================================

results = []
for name in chosen:
    revisions, outcome, mode = mutants[name]["head"]
    start = time.monotonic()
    folder = os.path.join(work, f"mutant_{name}")
    shutil.rmtree(folder, ignore_errors=True)
    copy = os.path.join(folder, "src")
    shutil.copytree(os.path.join(root, "rtl"), os.path.join(copy, "rtl"))
    used, error = apply_edits(copy, mutants[name]["edits"])

    if error:
        results.append((name, "FAIL", f"edit: {error}", 0))
        continue
    print(f"mutant {name}: edited {', '.join(used)}", flush=True)

    if outcome.startswith("test="):
        wanted = " ".join(f"+{part}" for part in outcome[len("test="):].split(","))
        if wanted in bench_runs:
            results.append((name, "TEST", f"caught by the bench run '{wanted}'", 0))
        else:
            results.append((name, "FAIL", f"the bench has no run '{wanted}'", 0))
        continue

    # A unit bench must fail by its own check, not by a build error.
    if outcome.startswith("unit="):
        bench = outcome[len("unit="):]
        files = [os.path.join(copy, "rtl", "vrf_pkg.sv")]
        for part in ("common", "slice", "top"):
            files += sorted(glob.glob(os.path.join(copy, "rtl", part, "*.sv")))
        files += sorted(glob.glob(os.path.join(project, "sim", "*.sv")))
        files.append(os.path.join(project, "tests", "unit", f"{bench}.sv"))
        unit_work = os.path.join(folder, "unit")
        run([os.path.join(project, "tools", "unit_run.sh"), unit_work, bench] + files,
            os.path.join(folder, "unit.log"))
        found = ""
        bench_log = os.path.join(unit_work, f"{bench}.log")
        if os.path.isfile(bench_log):
            with open(bench_log, errors="replace") as handle:
                found = next((line.strip() for line in handle
                              if line.startswith(("UNIT FAIL", "TEST FAIL", "FORWARD FAIL"))), "")
        elapsed = time.monotonic() - start
        if found:
            results.append((name, "UNIT", f"caught by {bench}: {found[:160]}", elapsed))
        else:
            results.append((name, "FAIL", f"{bench} gave no FAIL line of its own ({tail(os.path.join(folder, 'unit.log'), 1).strip()})", elapsed))
        print(f"mutant {name}: {results[-1][1]} in {elapsed:.0f} s", flush=True)
        continue

    # mutant netlist, by the project's synthesis script
    synth = os.path.join(folder, "synth")
    status = run([gatesyn, synth_script, "vrf_slice", sdc, synth] + sources,
                 os.path.join(folder, "synth.log"), cwd=copy)
    if status != 0 or not os.path.isfile(os.path.join(synth, "vrf_slice.v")):
        print(tail(os.path.join(folder, "synth.log")))
        results.append((name, "FAIL", f"synthesis of the mutant, exit {status}", time.monotonic() - start))
        continue

    mutant_ref = os.path.join(folder, "ref", "ref.v")
    os.makedirs(os.path.dirname(mutant_ref))
    if not reference(copy, mutant_ref, os.path.join(folder, "ref.log")):
        print(tail(os.path.join(folder, "ref.log")))
        results.append((name, "FAIL", "reference of the mutant not written", time.monotonic() - start))
        continue

    claim, claim_line = prove(os.path.join(folder, "against_rtl"), golden_ref,
                              os.path.join(synth, "vrf_slice.v"), os.path.join(synth, "stages"), mode)
    step, step_line = prove(os.path.join(folder, "synthesis"), mutant_ref,
                            os.path.join(synth, "vrf_slice.v"), os.path.join(synth, "stages"), "replace")
    elapsed = time.monotonic() - start
    if claim and step:
        results.append((name, "PROVED", f"mode {mode}: {claim_line}", elapsed))
    else:
        detail = f"against the RTL, mode {mode}: {claim_line}; synthesis step: {step_line}"
        results.append((name, "FAIL", detail, elapsed))
    print(f"mutant {name}: {results[-1][1]} in {elapsed:.0f} s", flush=True)

# ============================================================================
# Summary
# ============================================================================

summary = [f"revision {revision}, {len(results)} mutants, list {list_file}"]
for name, state, detail, elapsed in results:
    summary.append(f"  {name:>5}  {state:<6}  {elapsed:5.0f} s  {detail}")
failed = [name for name, state, _, _ in results if state == "FAIL"]
summary.append(f"mutant proofs: {'FAIL' if failed else 'PASS'}, revision {revision}"
               + (f", failed: {' '.join(failed)}" if failed else ""))
with open(os.path.join(work, "summary.txt"), "w") as handle:
    handle.write("\n".join(summary) + "\n")
print("\n".join(summary))
sys.exit(1 if failed else 0)
