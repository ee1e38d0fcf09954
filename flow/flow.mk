# ============================================================================
# flow.mk : slice layout through placement, and its checks
# ============================================================================
# Needs tools/tools.mk first (OPENROAD_EXE, FLOW_BUILD, the netlist rule).

FLOW_HOME    ?= /opt/orfs/flow
SLICE_WORK   := $(abspath $(FLOW_BUILD)/vrf_slice)
SLICE_RESULT := $(SLICE_WORK)/results/asap7/vrf_slice/base
SLICE_ORFS   := $(MAKE) -f $(FLOW_HOME)/Makefile \
                DESIGN_CONFIG=$(abspath flow/vrf_slice/config.mk) \
                WORK_HOME=$(SLICE_WORK) \
                SYNTH_NETLIST_FILES=$(abspath $(SLICE_SYNTH)/vrf_slice.v)

# ============================================================================
# Stages
# ============================================================================

.PHONY: slice-floorplan slice-place slice-placed-def
slice-floorplan: $(SLICE_SYNTH)/vrf_slice.v
	$(SLICE_ORFS) floorplan

slice-place: $(SLICE_SYNTH)/vrf_slice.v
	$(SLICE_ORFS) place

# Sign-off and the open timer read the placed slice as DEF.
slice-placed-def: slice-place
	cd $(SLICE_RESULT) && $(OPENROAD_EXE) -exit -no_init $(abspath flow/scripts/write_def.tcl) \
	    > $(SLICE_WORK)/write_def.log 2>&1

# ============================================================================
# Checks
# ============================================================================

.PHONY: slice-check-placed slice-check-floorplan slice-early slice-ci
slice-check-placed: slice-placed-def
	for mode in layout func shift; do \
	    SIGNOFF_MODE=$$mode PLACED_DB=$(SLICE_RESULT)/3_place.odb \
	        $(OPENROAD_EXE) -exit -no_init flow/scripts/check_placed.tcl \
	        > $(SLICE_WORK)/check_placed_$$mode.log 2>&1 \
	        || { tail -30 $(SLICE_WORK)/check_placed_$$mode.log; exit 1; }; \
	    grep -E '^(check|timing)' $(SLICE_WORK)/check_placed_$$mode.log; \
	done

slice-check-floorplan: slice-placed-def
	PLACED_DB=$(SLICE_RESULT)/3_place.odb $(OPENROAD_EXE) -exit -no_init scripts/check_floorplan.tcl \
	    > $(SLICE_WORK)/check_floorplan.log 2>&1 || { tail -30 $(SLICE_WORK)/check_floorplan.log; exit 1; }
	grep -E '^(floorplan|FLOORPLAN)' $(SLICE_WORK)/check_floorplan.log

slice-early: slice-placed-def
	signoff run signoff/vrf_slice.toml --early $(SLICE_RESULT)/3_place.def

slice-ci: slice-check-placed slice-check-floorplan slice-early
