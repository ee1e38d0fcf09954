# ============================================================================
# top.mk : top synthesis, layout by stage, and its checks
# ============================================================================
# Needs tools/tools.mk and flow/flow.mk first (OPENROAD_EXE, FLOW_BUILD,
# FLOW_HOME, the content stamps and the slice's views).

TOP_CONFIG   := flow/vrf_top/config.mk
TOP_SYNTH    ?= $(FLOW_BUILD)/synth/vrf_top
TOP_RTL      ?= rtl/vrf_pkg.sv rtl/common/vrf_clock_gate.sv rtl/common/vrf_sync.sv \
                rtl/common/vrf_tie.sv rtl/slice/vrf_slice.sv $(sort $(wildcard rtl/top/*.sv))
TOP_WORK     := $(abspath $(FLOW_BUILD)/vrf_top)
TOP_RESULT   := $(TOP_WORK)/results/asap7/vrf_top/base
TOP_STAMPS   := $(TOP_WORK)/stamps

# The slice as the top sees it: its abstract and two corners' timing views
TOP_SLICE_LEF  ?= $(SLICE_VIEWS)/vrf_slice.lef
TOP_SLICE_SLOW ?= $(SLICE_VIEWS)/vrf_slice_slow.lib
TOP_SLICE_FAST ?= $(SLICE_VIEWS)/vrf_slice_fast.lib
TOP_SLICE_GDS  ?= $(SLICE_VIEWS)/vrf_slice.gds

TOP_ORFS      = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
                DESIGN_CONFIG=$(abspath $(TOP_CONFIG)) \
                WORK_HOME=$(TOP_WORK) \
                SYNTH_NETLIST_FILES=$(abspath $(TOP_SYNTH)/vrf_top.v) \
                SLICE_LEF=$(abspath $(TOP_SLICE_LEF)) \
                SLICE_LIB_SLOW=$(abspath $(TOP_SLICE_SLOW)) \
                SLICE_LIB_FAST=$(abspath $(TOP_SLICE_FAST)) \
                SLICE_GDS=$(abspath $(TOP_SLICE_GDS)) \
                $(TOP_TOOL_VARS)

# ============================================================================
# Synthesis
# ============================================================================

$(TOP_STAMPS)/synth.sha: $(TOP_RTL) constraints/vrf_top.sdc tools/synth.tcl FORCE
	$(content_stamp)

include tools/top_synth.mk

# Lines of one titled section of the top's settings
top_settings = awk -v title='$(1)' '\
    last ~ /^\# =+$$/ && /^\# / { section = substr($$0, 3) } \
    { last = $$0 } \
    section == title' $(TOP_CONFIG)

define top_stage
	@echo "top: $(2)"
	@$(TOP_ORFS) $(1) > $(TOP_WORK)/$(2).log 2>&1 \
	    || { tail -30 $(TOP_WORK)/$(2).log; exit 1; }
endef

# ============================================================================
# Layout stages
# ============================================================================

TOP_FLOORPLAN_SCRIPTS := $(addprefix flow/scripts/,top_geometry.tcl top_size.tcl top_class_tie.tcl \
                         top_pins.tcl scan_swap.tcl top_slices.tcl top_taps.tcl top_pdn.tcl \
                         top_bumps.tcl top_rc.tcl)

$(TOP_STAMPS)/floorplan.sha: private STAMP_SETTINGS = $(call top_settings,Design); \
    $(call top_settings,Corners); $(call top_settings,Floorplan)
$(TOP_STAMPS)/floorplan.sha: $(TOP_SYNTH)/vrf_top.v constraints/vrf_top.sdc \
        $(TOP_SLICE_LEF) $(TOP_SLICE_SLOW) $(TOP_SLICE_FAST) $(TOP_FLOORPLAN_SCRIPTS) FORCE
	$(content_stamp)

$(TOP_RESULT)/2_floorplan.odb: $(TOP_STAMPS)/floorplan.sha
	$(call top_stage,do-yosys do-1_synth do-floorplan,floorplan)

$(TOP_STAMPS)/place.sha: private STAMP_SETTINGS = $(call top_settings,Placement)
# The floorplan's database holds no timing views, so each stage that times the
# slices names their views again.
$(TOP_STAMPS)/place.sha: $(TOP_RESULT)/2_floorplan.odb $(TOP_SLICE_SLOW) $(TOP_SLICE_FAST) \
        flow/scripts/top_geometry.tcl flow/scripts/top_class_tie.tcl \
        flow/scripts/top_spine.tcl flow/scripts/top_post_place.tcl flow/scripts/top_trunk.tcl flow/scripts/top_gate_split.tcl \
        flow/scripts/top_scan.tcl flow/scripts/top_spares.tcl flow/scripts/top_ports.tcl FORCE
	$(content_stamp)

$(TOP_RESULT)/3_place.odb: $(TOP_STAMPS)/place.sha
	$(call top_stage,do-place,place)

$(TOP_STAMPS)/cts.sha: private STAMP_SETTINGS = $(call top_settings,Clock tree)
$(TOP_STAMPS)/cts.sha: $(TOP_RESULT)/3_place.odb $(TOP_SLICE_SLOW) $(TOP_SLICE_FAST) \
        flow/scripts/top_clock_nets.tcl \
        flow/scripts/top_post_cts.tcl FORCE
	$(content_stamp)

$(TOP_RESULT)/4_cts.odb: $(TOP_STAMPS)/cts.sha
	$(call top_stage,do-cts,cts)

$(TOP_STAMPS)/route.sha: private STAMP_SETTINGS = $(call top_settings,Routing and finishing)
$(TOP_STAMPS)/route.sha: $(TOP_RESULT)/4_cts.odb $(TOP_SLICE_SLOW) $(TOP_SLICE_FAST) \
        $(TOP_ROUTE_HOOK) FORCE
	$(content_stamp)

# The routed database is kept as the ECO stage's input, which writes
# 5_route.odb in its place.
$(TOP_RESULT)/5_3_routed.odb: $(TOP_STAMPS)/route.sha
	$(call top_stage,do-route,route)
	mv $(TOP_RESULT)/5_route.odb $@
	rm -f $(TOP_STAMPS)/eco.sha

# Last hold misses at the fast corner alone, mended on the routed database
$(TOP_STAMPS)/eco.sha: private STAMP_SETTINGS = $(call top_settings,ECO)
$(TOP_STAMPS)/eco.sha: $(TOP_RESULT)/5_3_routed.odb flow/scripts/top_eco_hold.tcl flow/scripts/top_eco_class.tcl \
        flow/scripts/top_eco_setup.tcl constraints/vrf_top.sdc $(TOP_SLICE_SLOW) $(TOP_SLICE_FAST) FORCE
	$(content_stamp)

# Two rounds: the first mends the routed database's misses, and the second
# those that the first round's rerouting moved back under the margin (one
# endpoint fell from over 25 ps to 10 ps so, and sign-off read it at -2.6).
TOP_ECO_RUN = run RUN_SCRIPT=$(abspath flow/scripts/top_eco_hold.tcl)

# Round, input database, output database
define top_eco_round
	@rm -f $(3) $(TOP_RESULT)/5_4_eco_misses.txt $(TOP_RESULT)/5_4_eco_slacks.txt
	$(call top_stage,$(TOP_ECO_RUN) TOP_ECO_INPUT=$(2) TOP_ECO_OUTPUT=$(3) TOP_ECO_STEP=list RUN_LOG_NAME_STEM=5_4_eco$(1)_list,eco$(1)_list)
	@test -f $(TOP_RESULT)/5_4_eco_misses.txt || { tail -30 $(TOP_WORK)/eco$(1)_list.log; exit 1; }
	$(call top_stage,$(TOP_ECO_RUN) TOP_ECO_INPUT=$(2) TOP_ECO_OUTPUT=$(3) TOP_ECO_STEP=check RUN_LOG_NAME_STEM=5_4_eco$(1)_check,eco$(1)_check)
	@test -f $(TOP_RESULT)/5_4_eco_slacks.txt || { tail -30 $(TOP_WORK)/eco$(1)_check.log; exit 1; }
	$(call top_stage,$(TOP_ECO_RUN) TOP_ECO_INPUT=$(2) TOP_ECO_OUTPUT=$(3) TOP_ECO_STEP=mend RUN_LOG_NAME_STEM=5_4_eco$(1)_mend,eco$(1)_mend)
	@test -f $(3) || { tail -30 $(TOP_WORK)/eco$(1)_mend.log; exit 1; }
	$(call top_stage,$(TOP_ECO_RUN) TOP_ECO_INPUT=$(2) TOP_ECO_OUTPUT=$(3) TOP_ECO_STEP=verify RUN_LOG_NAME_STEM=5_4_eco$(1)_verify,eco$(1)_verify)
	@grep -q 'endpoints under the hold margin after routing' $(TOP_WORK)/eco$(1)_verify.log \
	    || { tail -30 $(TOP_WORK)/eco$(1)_verify.log; exit 1; }
	@grep -hE '^top eco: [0-9]' $(TOP_WORK)/eco$(1)_list.log $(TOP_WORK)/eco$(1)_check.log \
	    $(TOP_WORK)/eco$(1)_mend.log $(TOP_WORK)/eco$(1)_verify.log | sed 's/^top eco:/top eco round $(1):/'
endef

# Revision B's class order first, by Vt swaps that keep every wire
TOP_ECO_CLASS = run RUN_SCRIPT=$(abspath flow/scripts/top_eco_class.tcl) CORNERS=slow

# Last setup misses by resizing, after the hold rounds, each corner verified
# in a session of its own
TOP_ECO_SETUP = run RUN_SCRIPT=$(abspath flow/scripts/top_eco_setup.tcl)

define top_eco_setup
	@rm -f $(2)
	$(call top_stage,$(TOP_ECO_SETUP) TOP_ECO_INPUT=$(1) TOP_ECO_OUTPUT=$(2) TOP_ECO_STEP=mend CORNERS=slow \
	    RUN_LOG_NAME_STEM=5_5_eco_setup_mend,eco_setup_mend)
	@test -f $(2) || { tail -30 $(TOP_WORK)/eco_setup_mend.log; exit 1; }
	$(call top_stage,$(TOP_ECO_SETUP) TOP_ECO_INPUT=$(1) TOP_ECO_OUTPUT=$(2) TOP_ECO_STEP=verify CORNERS=slow \
	    RUN_LOG_NAME_STEM=5_5_eco_setup_slow,eco_setup_slow)
	$(call top_stage,$(TOP_ECO_SETUP) TOP_ECO_INPUT=$(1) TOP_ECO_OUTPUT=$(2) TOP_ECO_STEP=verify CORNERS=fast \
	    RUN_LOG_NAME_STEM=5_5_eco_setup_fast,eco_setup_fast)
	@grep -hE '^top eco setup: [0-9]' $(TOP_WORK)/eco_setup_mend.log $(TOP_WORK)/eco_setup_slow.log \
	    $(TOP_WORK)/eco_setup_fast.log
	@grep -q '^top eco setup: 0 endpoints miss hold' $(TOP_WORK)/eco_setup_fast.log \
	    || { echo "top eco setup: hold misses after the setup ECO"; exit 1; }
endef

$(TOP_RESULT)/5_route.odb: $(TOP_STAMPS)/eco.sha
	@rm -f $(TOP_RESULT)/5_4_class.odb
	$(call top_stage,$(TOP_ECO_CLASS) TOP_ECO_INPUT=$(TOP_RESULT)/5_3_routed.odb \
	    TOP_ECO_OUTPUT=$(TOP_RESULT)/5_4_class.odb RUN_LOG_NAME_STEM=5_4_eco_class,eco_class)
	@grep -hE '^top eco class: [0-9]' $(TOP_WORK)/eco_class.log
	$(call top_eco_round,1,$(TOP_RESULT)/5_4_class.odb,$(TOP_RESULT)/5_4_eco1.odb)
	$(call top_eco_round,2,$(TOP_RESULT)/5_4_eco1.odb,$(TOP_RESULT)/5_4_eco2.odb)
	$(call top_eco_setup,$(TOP_RESULT)/5_4_eco2.odb,$@)

# Fill, extraction, the final database, DEF, netlist and SPEF
$(TOP_STAMPS)/final.sha: $(TOP_RESULT)/5_route.odb FORCE
	$(content_stamp)

$(TOP_RESULT)/6_final.def: $(TOP_STAMPS)/final.sha
	$(call top_stage,do-finish,final)

# The slices' layout is merged into the top's GDS.
$(TOP_STAMPS)/gds.sha: $(TOP_RESULT)/6_final.def $(TOP_SLICE_GDS) FORCE
	$(content_stamp)

$(TOP_RESULT)/6_final.gds: $(TOP_STAMPS)/gds.sha
	$(call top_stage,do-gds,gds)

# The worst 20 setup paths at global route, read before detailed routing
TOP_GRT_PATHS := $(TOP_RESULT)/5_1_grt_paths

.PHONY: top-grt-paths
top-grt-paths:
	@test -f $(TOP_RESULT)/5_1_grt.odb || { echo "top-grt-paths: no global route in $(TOP_RESULT)"; exit 1; }
	$(call top_stage,run RUN_SCRIPT=$(abspath flow/scripts/top_grt_paths.tcl) RUN_LOG_NAME_STEM=grt_paths \
	    CORNERS=slow TOP_GRT_PATHS=$(TOP_GRT_PATHS),grt_paths)
	@grep '^top_grt_paths' $(TOP_WORK)/grt_paths.log
	@cat $(TOP_GRT_PATHS).txt

# Sign-off and the open timer read the placed top as DEF.
$(TOP_RESULT)/3_place.def: $(TOP_RESULT)/3_place.odb
	cd $(TOP_RESULT) && $(OPENROAD_EXE) -exit -no_init $(abspath flow/scripts/write_def.tcl) \
	    > $(TOP_WORK)/write_def.log 2>&1

.PHONY: top-floorplan top-place top-cts top-route top-eco top-final top-gds top-placed-def
top-floorplan:  $(TOP_RESULT)/2_floorplan.odb
top-place:      $(TOP_RESULT)/3_place.odb
top-cts:        $(TOP_RESULT)/4_cts.odb
top-route:      $(TOP_RESULT)/5_3_routed.odb
top-eco:        $(TOP_RESULT)/5_route.odb
top-final:      $(TOP_RESULT)/6_final.def
top-gds:        $(TOP_RESULT)/6_final.gds
top-placed-def: $(TOP_RESULT)/3_place.def

# ============================================================================
# Hand-off views
# ============================================================================
# Each corner's timing view is written in a session of its own, from the
# constraints without driving cells, as for the slice. The layout settings
# name no typical corner, so its Liberty files are given here.

TOP_VIEWS         := $(TOP_WORK)/views
TOP_VIEW_CORNERS  := slow typical fast
TOP_SLICE_TYPICAL ?= $(SLICE_VIEWS)/vrf_slice_typical.lib

$(TOP_STAMPS)/views.sha: $(TOP_RESULT)/6_final.def constraints/vrf_top.sdc flow/scripts/top_views.tcl \
        $(TOP_SLICE_SLOW) $(TOP_SLICE_TYPICAL) $(TOP_SLICE_FAST) FORCE
	$(content_stamp)

$(TOP_VIEWS)/vrf_top_%.lib: $(TOP_STAMPS)/views.sha
	@mkdir -p $(TOP_VIEWS)
	@rm -f $@
	$(call top_stage,run RUN_SCRIPT=$(abspath flow/scripts/top_views.tcl) RUN_LOG_NAME_STEM=views_$* \
	    CORNERS=$* TOP_VIEWS=$(TOP_VIEWS) 'TYPICAL_LIB_FILES=$$(TC_NLDM_LIB_FILES) $(abspath $(TOP_SLICE_TYPICAL))',views_$*)
	@test -f $@ || { tail -30 $(TOP_WORK)/views_$*.log; exit 1; }

# The abstract is written in the slow corner's session.
$(TOP_VIEWS)/vrf_top.lef: $(TOP_VIEWS)/vrf_top_slow.lib
	test -f $@

.PHONY: top-views
top-views: $(foreach corner,$(TOP_VIEW_CORNERS),$(TOP_VIEWS)/vrf_top_$(corner).lib) $(TOP_VIEWS)/vrf_top.lef

# ============================================================================
# Checks
# ============================================================================

.PHONY: top-density top-bumps
top-density: $(TOP_RESULT)/3_place.odb
	@DENSITY_DB=$< $(OPENROAD_EXE) -exit -no_init scripts/channel_density.tcl \
	    > $(TOP_WORK)/channel_density.log 2>&1; status=$$?; \
	grep -E '^channel density' $(TOP_WORK)/channel_density.log \
	    || { tail -20 $(TOP_WORK)/channel_density.log; exit 1; }; \
	exit $$status

# Power sources for sign-off, one line per rail, from the grid's bump list
top-bumps: $(TOP_RESULT)/2_floorplan.odb
	@cat $(TOP_RESULT)/vrf_top.power_sources.toml
