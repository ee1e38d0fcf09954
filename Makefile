# ============================================================================
# Makefile : build, test and sign-off of the register file
# ============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c
BUILD       ?= build

# A fresh checkout has no build folder, and every rule writes below it.
$(shell mkdir -p $(BUILD))

include tools/tools.mk
include flow/flow.mk
-include flow/top.mk
include tools/equiv.mk
include eco/slice_revb.mk
include eco/top_revb.mk
include eco/top_revb_metal.mk
include flow/views.mk
include scripts/checks.mk
include tools/mutant_proofs.mk
include tools/unit.mk

# ============================================================================
# Sources
# ============================================================================

RTL_COMMON  := rtl/vrf_pkg.sv $(sort $(wildcard rtl/common/*.sv))
RTL_SLICE   := $(sort $(wildcard rtl/slice/*.sv))
RTL_TOP     := $(sort $(wildcard rtl/top/*.sv))
SIM_MODELS  := $(sort $(wildcard sim/*.sv))
BENCH_FILES := tb/vrf_tb_pkg.sv tb/vrf_tb_fifo.sv tb/vrf_ref_model.sv tb/vrf_tb.sv

# ============================================================================
# Function
# ============================================================================

.PHONY: lint bench model

lint:
	verilator --lint-only -Wall -Wno-UNUSEDPARAM -Wno-UNUSEDSIGNAL \
	    $(RTL_COMMON) $(RTL_SLICE) $(RTL_TOP) $(SIM_MODELS) --top-module vrf_top

# The whole bench, as sign-off runs it, on both levels' design files.
bench:
	signoff run signoff/vrf_top.toml --only lock,design,bench

# The protocol models run outside CI (about 7 minutes on 4 threads).
model:
	model/run.sh

# ============================================================================
# Continuous integration
# ============================================================================
# Each step is timed and logged in $(BUILD)/ci, and the first failure stops
# the run. Coverage has joined the top's checks with the RTL freeze.

CI_TOP_CHECKS   ?= lock,design,bench,mutants,coverage
CI_SLICE_CHECKS ?= lock,design
CI_JOBS         ?= 8
CI_LOGS         := $(BUILD)/ci
CI_STEP         := scripts/ci_step.sh $(CI_LOGS)
CI_SIGNOFF      := signoff run -j $(CI_JOBS)

.PHONY: ci
ci:
	@rm -f $(CI_LOGS)/times.txt
	$(CI_STEP) lint $(MAKE) --no-print-directory lint
	$(CI_STEP) unit $(MAKE) --no-print-directory unit unit-fail-once
	$(CI_STEP) top-function $(CI_SIGNOFF) signoff/vrf_top.toml --only $(CI_TOP_CHECKS) \
	    --out $(BUILD)/signoff/ci_top
	$(CI_STEP) slice-design $(CI_SIGNOFF) signoff/vrf_slice.toml --only $(CI_SLICE_CHECKS) \
	    --out $(BUILD)/signoff/ci_slice
	$(CI_STEP) slice-placed $(MAKE) --no-print-directory slice-check-placed slice-check-floorplan \
	    slice-placed-def
	$(CI_STEP) slice-equiv $(MAKE) --no-print-directory slice-equiv
	$(CI_STEP) slice-early $(CI_SIGNOFF) signoff/vrf_slice.toml --early $(SLICE_RESULT)/3_place.def \
	    --out $(BUILD)/signoff/ci_slice_early
	$(CI_STEP) top-synth $(MAKE) --no-print-directory top-synth
	$(CI_STEP) top-early $(CI_SIGNOFF) signoff/vrf_top.toml --early $(TOP_SYNTH)/vrf_top.v \
	    --out $(BUILD)/signoff/ci_top_early

# ============================================================================
# Sign-off
# ============================================================================
# Every level from its sources to GDS, revision B's ECOs on the routed
# databases and its metal step, the hand-off views of all five configurations,
# then a whole sign-off run of each, one after the other, and the project's own
# checks. Each runs even when an earlier one fails, and the target fails at the
# end. It runs outside CI.

SIGNOFF_JOBS ?= 6
# --record renews runs/signoff.csv from these runs (commit it after a change
# that moves the figures).
SIGNOFF_FLAGS ?=
SIGNOFF_CONFIGS := vrf_slice vrf_top vrf_slice_revb vrf_top_revb vrf_top_revb_metal

.PHONY: signoff
signoff:
	$(MAKE) --no-print-directory slice-gds slice-views slice-placed-def
	$(MAKE) --no-print-directory top-gds top-equiv
	$(MAKE) --no-print-directory slice-revb-gds slice-revb-views slice-revb-equiv
	$(MAKE) --no-print-directory top-revb-gds top-revb-equiv
	$(MAKE) --no-print-directory top-metal-gds top-metal-equiv
	$(MAKE) --no-print-directory views
	@failed=; \
	for config in $(SIGNOFF_CONFIGS); do \
	    signoff run -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) signoff/$$config.toml --out $(BUILD)/signoff/$$config \
	        || failed="$$failed $$config"; \
	done; \
	$(MAKE) --no-print-directory -k checks || failed="$$failed checks"; \
	$(MAKE) --no-print-directory port-clocks || failed="$$failed port-clocks"; \
	if [ -n "$$failed" ]; then echo "signoff: FAIL at$$failed"; exit 1; fi; \
	echo "signoff: every level and every check passed"
