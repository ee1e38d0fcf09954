# ============================================================================
# top_synth.mk : synthesis of the top with the slices as black boxes
# ============================================================================
# Included by flow/top.mk, which sets TOP_SYNTH, TOP_RTL and TOP_STAMPS.

# The slice keeps its ports only, because its own flow hardens it.
$(TOP_SYNTH)/vrf_top.v: $(TOP_STAMPS)/synth.sha
	mkdir -p $(TOP_SYNTH)
	SYNTH_BLACKBOX=vrf_slice $(GATESYN) tools/synth.tcl vrf_top constraints/vrf_top.sdc \
	    $(TOP_SYNTH) $(TOP_RTL) > $(TOP_SYNTH)/synth.log 2>&1 || (tail -20 $(TOP_SYNTH)/synth.log; exit 1)
	grep -E '^(cells|registers|area|SLVT)' $(TOP_SYNTH)/synth.log

.PHONY: top-synth
top-synth: $(TOP_SYNTH)/vrf_top.v

# ============================================================================
# laypnr's own hook, passed to the ORFS stages of the top
# ============================================================================

TOP_ROUTE_HOOK := $(abspath tools/top_post_route.tcl)
TOP_TOOL_VARS   = POST_DETAIL_ROUTE_TCL=$(TOP_ROUTE_HOOK)
