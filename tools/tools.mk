# ============================================================================
# tools.mk : synthesis and layout tools, and the synthesis step
# ============================================================================

GATESYN      ?= gatesyn
LAYPNR       ?= laypnr
export OPENROAD_EXE := $(shell command -v $(LAYPNR))

FLOW_BUILD   ?= build/flow
SLICE_SYNTH  := $(FLOW_BUILD)/synth/vrf_slice
SLICE_RTL    ?= rtl/vrf_pkg.sv rtl/common/vrf_bank.sv rtl/common/vrf_clock_gate.sv \
                rtl/common/vrf_sync.sv $(sort $(wildcard rtl/slice/*.sv))

# ============================================================================
# Slice synthesis
# ============================================================================

# Rebuilt when the stamp of its sources changes (flow/flow.mk)
$(SLICE_SYNTH)/vrf_slice.v: $(abspath $(FLOW_BUILD))/vrf_slice/stamps/synth.sha
	mkdir -p $(SLICE_SYNTH)
	$(GATESYN) tools/synth.tcl vrf_slice constraints/vrf_slice.sdc $(SLICE_SYNTH) $(SLICE_RTL) \
	    > $(SLICE_SYNTH)/synth.log 2>&1 || (tail -20 $(SLICE_SYNTH)/synth.log; exit 1)
	grep -E '^(cells|registers|area|SLVT)' $(SLICE_SYNTH)/synth.log

.PHONY: slice-synth
slice-synth: $(SLICE_SYNTH)/vrf_slice.v

# ============================================================================
# Layout tool settings
# ============================================================================
# laypnr's own options and hooks, passed to the ORFS stages of the slice

# The registers at the ports must lie within 50 ps of their mean arrival, and
# laypnr's tree builder balances the branches behind clock gates loosely
# without a bound.
SLICE_CTS_ARGS   := -max_skew 40
SLICE_ROUTE_HOOK := $(abspath tools/slice_post_route.tcl)
SLICE_TOOL_VARS   = CTS_ARGS='$(SLICE_CTS_ARGS)' POST_DETAIL_ROUTE_TCL=$(SLICE_ROUTE_HOOK)
