# ============================================================================
# Makefile : build, test and sign-off of the register file
# ============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c
BUILD       ?= build

include tools/tools.mk
include flow/flow.mk
include flow/top.mk

# ============================================================================
# Sources
# ============================================================================

RTL_COMMON  := rtl/vrf_pkg.sv $(sort $(wildcard rtl/common/*.sv))
RTL_SLICE   := $(sort $(wildcard rtl/slice/*.sv))
RTL_TOP     := $(sort $(wildcard rtl/top/*.sv))
SIM_MODELS  := $(sort $(wildcard sim/*.sv))
BENCH_FILES := tb/vrf_tb_pkg.sv tb/vrf_ref_model.sv tb/vrf_tb.sv

# ============================================================================
# Function
# ============================================================================

.PHONY: lint bench unit model

lint:
	verilator --lint-only -Wall -Wno-UNUSEDPARAM -Wno-UNUSEDSIGNAL \
	    $(RTL_COMMON) $(RTL_SLICE) $(RTL_TOP) $(SIM_MODELS) --top-module vrf_top

# The whole bench, as sign-off runs it, on both levels' design files.
bench:
	signoff run signoff/vrf_top.toml --only lock,design,bench

unit:
	scripts/run_unit.sh

model:
	$(MAKE) -C model

# ============================================================================
# Continuous integration
# ============================================================================

.PHONY: ci
ci: lint
	signoff run signoff/vrf_top.toml --only lock,design,bench
	signoff run signoff/vrf_slice.toml --only lock,design
	$(MAKE) slice-ci
