# ============================================================================
# flow.mk : slice layout, hand-off views and checks
# ============================================================================
# Needs tools/tools.mk first (OPENROAD_EXE, FLOW_BUILD, the netlist rule and
# the layout tool's own settings).

FLOW_HOME    ?= /opt/orfs/flow
SLICE_CONFIG := flow/vrf_slice/config.mk
SLICE_WORK   := $(abspath $(FLOW_BUILD)/vrf_slice)
SLICE_RESULT := $(SLICE_WORK)/results/asap7/vrf_slice/base
SLICE_STAMPS := $(SLICE_WORK)/stamps
SLICE_VIEWS  := $(SLICE_WORK)/views
SLICE_ORFS   := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
                DESIGN_CONFIG=$(abspath $(SLICE_CONFIG)) \
                WORK_HOME=$(SLICE_WORK) \
                SYNTH_NETLIST_FILES=$(abspath $(SLICE_SYNTH)/vrf_slice.v) \
                $(SLICE_TOOL_VARS)

# ============================================================================
# Content stamps
# ============================================================================
# A stage runs again only when the content of its inputs changes. Each stage
# has a stamp that holds the hash of its input files and of its section of
# the flow settings, and that is rewritten only when the hash differs, so the
# stage's result is older than its stamp exactly when an input changed. Each
# stage starts from the database of the stage before, which is kept.

.PHONY: FORCE
FORCE:

# Lines of one titled section of the flow settings
slice_settings = awk -v title='$(1)' '\
    last ~ /^\# =+$$/ && /^\# / { section = substr($$0, 3) } \
    { last = $$0 } \
    section == title' $(SLICE_CONFIG)

STAMP_SETTINGS = true

# Names inside the project are hashed relative to it, so that a build
# folder serves any clone of the same content.
define content_stamp
	@mkdir -p $(@D)
	@hash=$$({ sha256sum $(filter-out FORCE,$^); $(STAMP_SETTINGS); } | sed 's|$(CURDIR)/||g' | sha256sum); \
	if [ "$$hash" != "$$(cat $@ 2>/dev/null)" ]; then echo "$$hash" > $@; echo "$(@F): inputs changed"; fi
endef

# ORFS targets of one stage, logged under the stage's name
define run_stage
	@echo "slice: $(2)"
	@$(SLICE_ORFS) $(1) > $(SLICE_WORK)/$(2).log 2>&1 \
	    || { tail -30 $(SLICE_WORK)/$(2).log; exit 1; }
endef

$(SLICE_STAMPS)/synth.sha: $(SLICE_RTL) constraints/vrf_slice.sdc tools/synth.tcl FORCE
	$(content_stamp)

# ============================================================================
# Layout stages
# ============================================================================

FLOORPLAN_SCRIPTS := $(addprefix flow/scripts/,slice_size.tcl slice_pins.tcl scan_swap.tcl \
                     slice_macros.tcl slice_taps.tcl slice_pdn.tcl slice_rc.tcl)

$(SLICE_STAMPS)/floorplan.sha: private STAMP_SETTINGS = $(call slice_settings,Design); \
    $(call slice_settings,Corners); $(call slice_settings,Floorplan)
$(SLICE_STAMPS)/floorplan.sha: $(SLICE_SYNTH)/vrf_slice.v constraints/vrf_slice.sdc \
        $(FLOORPLAN_SCRIPTS) FORCE
	$(content_stamp)

$(SLICE_RESULT)/2_floorplan.odb: $(SLICE_STAMPS)/floorplan.sha
	$(call run_stage,do-yosys do-1_synth do-floorplan,floorplan)

$(SLICE_STAMPS)/place.sha: private STAMP_SETTINGS = $(call slice_settings,Placement)
$(SLICE_STAMPS)/place.sha: $(SLICE_RESULT)/2_floorplan.odb flow/scripts/slice_post_place.tcl FORCE
	$(content_stamp)

$(SLICE_RESULT)/3_place.odb: $(SLICE_STAMPS)/place.sha
	$(call run_stage,do-place,place)

$(SLICE_STAMPS)/cts.sha: private STAMP_SETTINGS = $(call slice_settings,Clock tree); \
    echo '$(SLICE_CTS_ARGS)'
$(SLICE_STAMPS)/cts.sha: $(SLICE_RESULT)/3_place.odb flow/scripts/macro_clock_detach.tcl \
        flow/scripts/macro_clock_attach.tcl flow/scripts/scan_order.tcl \
        flow/scripts/slice_post_cts.tcl FORCE
	$(content_stamp)

$(SLICE_RESULT)/4_cts.odb: $(SLICE_STAMPS)/cts.sha
	$(call run_stage,do-cts,cts)

$(SLICE_STAMPS)/route.sha: private STAMP_SETTINGS = $(call slice_settings,Routing and finishing)
$(SLICE_STAMPS)/route.sha: $(SLICE_RESULT)/4_cts.odb $(SLICE_ROUTE_HOOK) FORCE
	$(content_stamp)

$(SLICE_RESULT)/5_route.odb: $(SLICE_STAMPS)/route.sha
	$(call run_stage,do-route,route)

# Fill, extraction, the final database, DEF, netlist and SPEF
$(SLICE_STAMPS)/final.sha: $(SLICE_RESULT)/5_route.odb FORCE
	$(content_stamp)

$(SLICE_RESULT)/6_final.def: $(SLICE_STAMPS)/final.sha
	$(call run_stage,do-finish,final)

$(SLICE_STAMPS)/gds.sha: $(SLICE_RESULT)/6_final.def FORCE
	$(content_stamp)

$(SLICE_RESULT)/6_final.gds: $(SLICE_STAMPS)/gds.sha
	$(call run_stage,do-gds,gds)

.PHONY: slice-floorplan slice-place slice-cts slice-route slice-final slice-gds
slice-floorplan: $(SLICE_RESULT)/2_floorplan.odb
slice-place:     $(SLICE_RESULT)/3_place.odb
slice-cts:       $(SLICE_RESULT)/4_cts.odb
slice-route:     $(SLICE_RESULT)/5_route.odb
slice-final:     $(SLICE_RESULT)/6_final.def
slice-gds:       $(SLICE_RESULT)/6_final.gds

# Sign-off and the open timer read the placed slice as DEF.
$(SLICE_RESULT)/3_place.def: $(SLICE_RESULT)/3_place.odb
	cd $(SLICE_RESULT) && $(OPENROAD_EXE) -exit -no_init $(abspath flow/scripts/write_def.tcl) \
	    > $(SLICE_WORK)/write_def.log 2>&1

.PHONY: slice-placed-def
slice-placed-def: $(SLICE_RESULT)/3_place.def

# ============================================================================
# Hand-off views
# ============================================================================
# Each corner's timing view is written in a session of its own, from the
# constraints without driving cells.

SLICE_VIEW_CORNERS := slow typical fast

$(SLICE_STAMPS)/views.sha: $(SLICE_RESULT)/6_final.def constraints/vrf_slice.sdc \
        flow/scripts/slice_views.tcl FORCE
	$(content_stamp)

$(SLICE_VIEWS)/vrf_slice_%.lib: $(SLICE_STAMPS)/views.sha
	@mkdir -p $(SLICE_VIEWS)
	$(call run_stage,run RUN_SCRIPT=$(abspath flow/scripts/slice_views.tcl) \
	    RUN_LOG_NAME_STEM=views_$* CORNERS=$* SLICE_VIEWS=$(SLICE_VIEWS),views_$*)

# The abstract is written in the slow corner's session.
$(SLICE_VIEWS)/vrf_slice.lef: $(SLICE_VIEWS)/vrf_slice_slow.lib
	test -f $@

$(addprefix $(SLICE_VIEWS)/vrf_slice.,v spef def): $(SLICE_STAMPS)/views.sha
	@mkdir -p $(SLICE_VIEWS)
	cp $(SLICE_RESULT)/6_final$(suffix $@) $@

$(SLICE_VIEWS)/vrf_slice.gds: $(SLICE_RESULT)/6_final.gds
	@mkdir -p $(SLICE_VIEWS)
	cp $< $@

$(SLICE_VIEWS)/vrf_slice.sdc: constraints/vrf_slice.sdc
	@mkdir -p $(SLICE_VIEWS)
	cp $< $@

SLICE_VIEW_FILES := $(foreach corner,$(SLICE_VIEW_CORNERS),$(SLICE_VIEWS)/vrf_slice_$(corner).lib) \
                    $(addprefix $(SLICE_VIEWS)/vrf_slice.,lef v spef def gds sdc)

.PHONY: slice-views
slice-views: $(SLICE_VIEW_FILES)
	ls -l $(SLICE_VIEWS)

# ============================================================================
# Checks
# ============================================================================

.PHONY: slice-check-placed slice-check-floorplan slice-early slice-ci
slice-check-placed: $(SLICE_RESULT)/3_place.odb
	for mode in layout func shift; do \
	    SIGNOFF_MODE=$$mode PLACED_DB=$(SLICE_RESULT)/3_place.odb \
	        $(OPENROAD_EXE) -exit -no_init flow/scripts/check_placed.tcl \
	        > $(SLICE_WORK)/check_placed_$$mode.log 2>&1 \
	        || { tail -30 $(SLICE_WORK)/check_placed_$$mode.log; exit 1; }; \
	    grep -E '^(check|timing|cells)' $(SLICE_WORK)/check_placed_$$mode.log; \
	done

slice-check-floorplan: $(SLICE_RESULT)/3_place.odb
	PLACED_DB=$(SLICE_RESULT)/3_place.odb $(OPENROAD_EXE) -exit -no_init scripts/check_floorplan.tcl \
	    > $(SLICE_WORK)/check_floorplan.log 2>&1 || { tail -30 $(SLICE_WORK)/check_floorplan.log; exit 1; }
	grep -E '^(floorplan|FLOORPLAN)' $(SLICE_WORK)/check_floorplan.log

slice-early: $(SLICE_RESULT)/3_place.def
	signoff run signoff/vrf_slice.toml --early $(SLICE_RESULT)/3_place.def

slice-ci: slice-check-placed slice-check-floorplan slice-early

# Final database against the floorplan and Vt targets
.PHONY: slice-check-final
slice-check-final: $(SLICE_RESULT)/6_final.def
	PLACED_DB=$(SLICE_RESULT)/6_final.odb $(OPENROAD_EXE) -exit -no_init scripts/check_floorplan.tcl \
	    > $(SLICE_WORK)/check_final.log 2>&1 || { tail -30 $(SLICE_WORK)/check_final.log; exit 1; }
	grep -E '^(floorplan|FLOORPLAN)' $(SLICE_WORK)/check_final.log

# ============================================================================
# Sign-off of the routed slice
# ============================================================================
# Timing and layout run apart, one at a time.

SLICE_TIMING_CHECKS := slack,electrical,clocks,sdc,constrained,exceptions,corners,parasitics
SLICE_LAYOUT_CHECKS := placement,macros,grid,routing,antenna,ir,power,drc,lvs

.PHONY: slice-signoff-timing slice-signoff-layout
slice-signoff-timing: $(SLICE_RESULT)/6_final.gds
	signoff run signoff/vrf_slice.toml --only $(SLICE_TIMING_CHECKS) -j 8 \
	    --out $(or $(BUILD),build)/signoff_slice_timing

slice-signoff-layout: $(SLICE_RESULT)/6_final.gds
	signoff run signoff/vrf_slice.toml --only $(SLICE_LAYOUT_CHECKS) -j 8 \
	    --out $(or $(BUILD),build)/signoff_slice_layout
