# ============================================================================
# top_revb_metal.mk : gatesyn and eqcheck steps of revision B's metal step
# ============================================================================
# Included by eco/top_revb_metal.mk, which sets TOP_METAL_RTL_DIR,
# TOP_METAL_RTL, TOP_METAL_SYNTH and TOP_METAL_RESULT. Both steps take
# revision A's script and settings, as tools/top_revb.mk does.

# The slice keeps its ports only, as in revision A's synthesis.
$(TOP_METAL_SYNTH)/vrf_top.v: $(TOP_METAL_RTL_DIR)/patched constraints/vrf_top.sdc tools/synth.tcl
	mkdir -p $(TOP_METAL_SYNTH)
	SYNTH_BLACKBOX=vrf_slice $(GATESYN) tools/synth.tcl vrf_top constraints/vrf_top.sdc \
	    $(TOP_METAL_SYNTH) $(TOP_METAL_RTL) > $(TOP_METAL_SYNTH)/synth.log 2>&1 \
	    || (tail -20 $(TOP_METAL_SYNTH)/synth.log; exit 1)
	grep -E '^(cells|registers|area|SLVT)' $(TOP_METAL_SYNTH)/synth.log

.PHONY: top-metal-synth top-metal-equiv
top-metal-synth: $(TOP_METAL_SYNTH)/vrf_top.v

# The final netlist of the metal step against the patched RTL, with the
# slices as black boxes, scan_en held low and the scan outputs left out
TOP_METAL_EQUIV := $(FLOW_BUILD)/equiv/vrf_top_revb_metal

top-metal-equiv: $(TOP_METAL_RESULT)/6_final.def $(TOP_METAL_SYNTH)/vrf_top.v
	GATESYN=$(GATESYN) LAYPNR=$(OPENROAD_EXE) EQCHECK=$(EQCHECK) \
	EQUIV_LIBS='$(strip $(EQUIV_LIBS))' EQUIV_REMOVE_PORTS=scan_out EQUIV_BLACKBOX=vrf_slice \
	    tools/eqcheck_run.sh $(TOP_METAL_EQUIV) vrf_top tools/eqcheck_top.yaml \
	    $(TOP_METAL_RESULT)/6_final.odb $(TOP_METAL_SYNTH)/stages $(TOP_METAL_RTL)
