# ============================================================================
# slice_revb.mk : synthesis and eqcheck of the revision B slice
# ============================================================================
# Included by eco/slice_revb.mk, which sets REVB_RTL, REVB_SYNTH, REVB_STAMPS
# and REVB_RESULT.

# ============================================================================
# Synthesis
# ============================================================================
# The same script and settings as revision A, on the patched copy

$(REVB_SYNTH)/vrf_slice.v: $(REVB_STAMPS)/synth.sha
	mkdir -p $(REVB_SYNTH)
	$(GATESYN) tools/synth.tcl vrf_slice constraints/vrf_slice.sdc $(REVB_SYNTH) $(REVB_RTL) \
	    > $(REVB_SYNTH)/synth.log 2>&1 || (tail -20 $(REVB_SYNTH)/synth.log; exit 1)
	grep -E '^(cells|registers|area|SLVT)' $(REVB_SYNTH)/synth.log

# ============================================================================
# Equivalence
# ============================================================================
# The final revision B netlist against the patched RTL, set up as for the
# placed revision A slice in tools/equiv.mk

REVB_EQUIV := $(FLOW_BUILD)/equiv/vrf_slice_revb

.PHONY: slice-revb-equiv
slice-revb-equiv: $(REVB_RESULT)/6_final.odb $(REVB_SYNTH)/vrf_slice.v
	GATESYN=$(GATESYN) LAYPNR=$(OPENROAD_EXE) EQCHECK=$(EQCHECK) \
	EQUIV_LIBS='$(strip $(EQUIV_LIBS))' EQUIV_REMOVE_PORTS=scan_out \
	    tools/eqcheck_run.sh $(REVB_EQUIV) vrf_slice tools/eqcheck_slice.yaml \
	    $(REVB_RESULT)/6_final.odb $(REVB_SYNTH)/stages $(REVB_RTL)
