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

$(SLICE_SYNTH)/vrf_slice.v: $(SLICE_RTL) constraints/vrf_slice.sdc tools/synth.tcl
	mkdir -p $(SLICE_SYNTH)
	$(GATESYN) tools/synth.tcl vrf_slice constraints/vrf_slice.sdc $(SLICE_SYNTH) $(SLICE_RTL) \
	    > $(SLICE_SYNTH)/synth.log 2>&1 || (tail -20 $(SLICE_SYNTH)/synth.log; exit 1)
	grep -E '^(cells|registers|area|SLVT)' $(SLICE_SYNTH)/synth.log

.PHONY: slice-synth
slice-synth: $(SLICE_SYNTH)/vrf_slice.v
