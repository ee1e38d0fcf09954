# ============================================================================
# equiv.mk : eqcheck of the placed slice and the routed top against RTL
# ============================================================================
# Needs tools/tools.mk and flow/flow.mk first (the synthesis rule, FLOW_HOME
# and the placed database).

EQCHECK         ?= eqcheck
SLICE_EQUIV     := $(FLOW_BUILD)/equiv/vrf_slice
SLICE_EQUIV_DB  ?= $(SLICE_RESULT)/3_place.odb

# The slow corner's libraries of synthesis, the macro last
EQUIV_LIB_DIR   := $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQUIV_LIBS      := $(foreach vt,LVT RVT SLVT, \
                       $(EQUIV_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
                       $(EQUIV_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
                       $(EQUIV_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
                       $(EQUIV_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
                       $(EQUIV_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
                   $(EQUIV_LIB_DIR)/fakeregfile_128x64.lib

# ============================================================================
# Placed slice
# ============================================================================
# The netlist after placement holds stitched chains, so scan_en is held low
# and the scan outputs leave both designs.

.PHONY: slice-equiv
slice-equiv: $(SLICE_EQUIV_DB) $(SLICE_SYNTH)/vrf_slice.v
	GATESYN=$(GATESYN) LAYPNR=$(OPENROAD_EXE) EQCHECK=$(EQCHECK) \
	EQUIV_LIBS='$(strip $(EQUIV_LIBS))' EQUIV_REMOVE_PORTS=scan_out \
	    tools/eqcheck_run.sh $(SLICE_EQUIV) vrf_slice tools/eqcheck_slice.yaml \
	    $(SLICE_EQUIV_DB) $(SLICE_SYNTH)/stages $(SLICE_RTL)

# ============================================================================
# Routed top
# ============================================================================
# The final netlist against the RTL, with the slices as black boxes, scan_en
# held low and the scan outputs left out. The class order's tie cell stands
# in both.

TOP_EQUIV := $(FLOW_BUILD)/equiv/vrf_top

.PHONY: top-equiv
top-equiv: $(TOP_RESULT)/6_final.def $(TOP_SYNTH)/vrf_top.v
	GATESYN=$(GATESYN) LAYPNR=$(OPENROAD_EXE) EQCHECK=$(EQCHECK) \
	EQUIV_LIBS='$(strip $(EQUIV_LIBS))' EQUIV_REMOVE_PORTS=scan_out EQUIV_BLACKBOX=vrf_slice \
	    tools/eqcheck_run.sh $(TOP_EQUIV) vrf_top tools/eqcheck_top.yaml \
	    $(TOP_RESULT)/6_final.odb $(TOP_SYNTH)/stages $(TOP_RTL)

# The clone fold of tools/eqcheck_netlist.tcl must refuse a clone whose
# enable is not its gate's.
.PHONY: top-equiv-fold-fail-once
top-equiv-fold-fail-once: $(TOP_RESULT)/6_final.def
	@mkdir -p $(TOP_EQUIV)/fault
	@if EQUIV_FOLD_FAULT=1 EQUIV_DB=$(TOP_RESULT)/6_final.odb EQUIV_NETLIST=$(TOP_EQUIV)/fault/vrf_top.v \
	    EQUIV_REMOVE_PORTS=scan_out $(OPENROAD_EXE) -exit -no_init tools/eqcheck_netlist.tcl \
	    > $(TOP_EQUIV)/fault/netlist.log 2>&1; then \
	    echo "top-equiv-fold-fail-once: a clone with another enable was folded"; exit 1; fi
	@grep -q 'eqcheck netlist: fault' $(TOP_EQUIV)/fault/netlist.log \
	    || { echo "top-equiv-fold-fail-once: no clone to spoil"; exit 1; }
	@grep 'eqcheck netlist: clone' $(TOP_EQUIV)/fault/netlist.log | head -1
	@echo "top-equiv-fold-fail-once: the fold refused the spoiled clone"

# ============================================================================
# RTL changes after the freeze
# ============================================================================
# Each unit changed since the frozen RTL, synthesized, against the frozen
# RTL, register for register. The pass control and the pass selector were
# restructured for the launch path's timing; no cycle changes.

RTL_FROZEN       := 6ccf6ef
RTL_CHANGE_WORK  := $(FLOW_BUILD)/equiv/rtl_change
RTL_CHANGE_UNITS := vrf_pass_ctrl vrf_pass_selector
RTL_CHANGE_DEPS  := rtl/vrf_pkg.sv rtl/common/vrf_clock_gate.sv rtl/common/vrf_tie.sv

.PHONY: rtl-change-equiv rtl-change-equiv-fail-once
rtl-change-equiv:
	@for unit in $(RTL_CHANGE_UNITS); do \
	    GATESYN=$(GATESYN) EQCHECK=$(EQCHECK) tools/eqcheck_rtl.sh $(RTL_CHANGE_WORK)/$$unit $$unit \
	        $(RTL_FROZEN) $(RTL_CHANGE_DEPS) rtl/top/$$unit.sv | grep '^rtl equivalence' || exit 1; \
	done

# The pass control with the end slices' first ready bits swapped for their
# second must fail the proof.
rtl-change-equiv-fail-once:
	@if GATESYN=$(GATESYN) EQCHECK=$(EQCHECK) \
	    EQUIV_RTL_FAULT='s/ready_first\[0\]  \&\& ready_first\[NUM_SLICES-1\]/ready_second[0] \&\& ready_first[NUM_SLICES-1]/' \
	    tools/eqcheck_rtl.sh $(RTL_CHANGE_WORK)/fault vrf_pass_ctrl $(RTL_FROZEN) $(RTL_CHANGE_DEPS) \
	        rtl/top/vrf_pass_ctrl.sv; then \
	    echo "rtl-change-equiv-fail-once: a spoiled pass control was proved equal"; exit 1; fi
	@echo "rtl-change-equiv-fail-once: the proof failed on the spoiled pass control"
