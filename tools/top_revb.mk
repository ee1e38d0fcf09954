# ============================================================================
# top_revb.mk : gatesyn and eqcheck steps of the top's revision B
# ============================================================================
# Included by eco/top_revb.mk, which sets TOP_REVB_RTL, TOP_REVB_SYNTH and
# TOP_REVB_RESULT. Both steps take revision A's script and settings.

# The slice keeps its ports only, as in revision A's synthesis.
$(TOP_REVB_SYNTH)/vrf_top.v: $(TOP_REVB_RTL_DIR)/patched constraints/vrf_top.sdc tools/synth.tcl
	mkdir -p $(TOP_REVB_SYNTH)
	SYNTH_BLACKBOX=vrf_slice $(GATESYN) tools/synth.tcl vrf_top constraints/vrf_top.sdc \
	    $(TOP_REVB_SYNTH) $(TOP_REVB_RTL) > $(TOP_REVB_SYNTH)/synth.log 2>&1 \
	    || (tail -20 $(TOP_REVB_SYNTH)/synth.log; exit 1)
	grep -E '^(cells|registers|area|SLVT)' $(TOP_REVB_SYNTH)/synth.log

.PHONY: top-revb-synth top-revb-equiv
top-revb-synth: $(TOP_REVB_SYNTH)/vrf_top.v

# The final netlist of revision B against the patched RTL, with the slices as
# black boxes, scan_en held low and the scan outputs left out
TOP_REVB_EQUIV := $(FLOW_BUILD)/equiv/vrf_top_revb

top-revb-equiv: $(TOP_REVB_RESULT)/6_final.def $(TOP_REVB_SYNTH)/vrf_top.v
	GATESYN=$(GATESYN) LAYPNR=$(OPENROAD_EXE) EQCHECK=$(EQCHECK) \
	EQUIV_LIBS='$(strip $(EQUIV_LIBS))' EQUIV_REMOVE_PORTS=scan_out EQUIV_BLACKBOX=vrf_slice \
	    tools/eqcheck_run.sh $(TOP_REVB_EQUIV) vrf_top tools/eqcheck_top.yaml \
	    $(TOP_REVB_RESULT)/6_final.odb $(TOP_REVB_SYNTH)/stages $(TOP_REVB_RTL)
