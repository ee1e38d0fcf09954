# ============================================================================
# top_revb.mk : top revision B as an ECO on the routed top
# ============================================================================
# Needs flow/top.mk first (TOP_RTL, TOP_SYNTH, TOP_RESULT, TOP_ORFS and the
# content stamps). Revision A's sources and scripts stay as they are: the
# patch is applied to a copy of the RTL under the build folder.

TOP_REVB_PATCH    := eco/revb_top_retry_priority.patch
# The slices inside take their own revision B: its patch, views and GDS.
TOP_REVB_PATCHES  := $(TOP_REVB_PATCH) eco/revb_slice_segment_mask.patch
TOP_REVB_SLICE    := $(SLICE_WORK)/views_revb
TOP_REVB_WORK     := $(abspath $(FLOW_BUILD)/vrf_top_revb)
TOP_REVB_RTL_DIR  := $(TOP_REVB_WORK)/rtl
TOP_REVB_RTL      := $(patsubst rtl/%,$(TOP_REVB_RTL_DIR)/%,$(TOP_RTL))
TOP_REVB_SYNTH    := $(TOP_REVB_WORK)/synth
TOP_REVB_RESULT   := $(TOP_REVB_WORK)/results/asap7/vrf_top/base
TOP_REVB_STAMPS   := $(TOP_REVB_WORK)/stamps
TOP_REVB_THREADS  ?= 4

# Revision A's stages with revision B's work folder
TOP_REVB_ORFS      = $(subst $(SLICE_VIEWS)/,$(TOP_REVB_SLICE)/, \
                     $(subst WORK_HOME=$(TOP_WORK),WORK_HOME=$(TOP_REVB_WORK),$(TOP_ORFS))) \
                 NUM_CORES=$(TOP_REVB_THREADS)

define top_revb_stage
	@echo "top revb: $(2)"
	@mkdir -p $(TOP_REVB_WORK)
	@$(TOP_REVB_ORFS) $(1) > $(TOP_REVB_WORK)/$(2).log 2>&1 \
	    || { tail -30 $(TOP_REVB_WORK)/$(2).log; exit 1; }
endef

# ============================================================================
# Patched RTL
# ============================================================================

$(TOP_REVB_STAMPS)/rtl.sha: $(TOP_RTL) $(SLICE_RTL) $(TOP_REVB_PATCHES) FORCE
	$(content_stamp)

$(TOP_REVB_RTL_DIR)/patched: $(TOP_REVB_STAMPS)/rtl.sha
	rm -rf $(TOP_REVB_RTL_DIR)
	mkdir -p $(TOP_REVB_RTL_DIR)
	cp -r rtl/. $(TOP_REVB_RTL_DIR)/
	for patch in $(TOP_REVB_PATCHES); do \
	    patch -d $(TOP_REVB_WORK) -p1 --forward --no-backup-if-mismatch < $$patch || exit 1; \
	done
	touch $@

# Revision B's design description for sign-off, with the patched sources and
# the bench's revision B reference
$(TOP_REVB_WORK)/vrf_top_revb.json: designs/vrf_top.json $(TOP_REVB_RTL_DIR)/patched
	sed -e 's|"rtl/|"$(patsubst $(CURDIR)/%,%,$(TOP_REVB_RTL_DIR))/|' \
	    -e 's|"\(+test=[^"]*\)"|"\1 +revision_b"|' $< > $@

.PHONY: top-revb-rtl
top-revb-rtl: $(TOP_REVB_RTL_DIR)/patched $(TOP_REVB_WORK)/vrf_top_revb.json

# Synthesis and the equivalence proof of revision B
include tools/top_revb.mk

# ============================================================================
# Changed cones
# ============================================================================
# Endpoints whose function differs between revision A's final netlist and
# revision B's synthesis, and the cells that give them their new function on
# revision A's nets. The chains drive the top's scan outputs only in the
# layout, so those ports differ from the RTL in both revisions.

TOP_REVB_LIB_DIR  := $(FLOW_HOME)/platforms/asap7/lib/NLDM
TOP_REVB_LIBS     := $(foreach vt,LVT RVT SLVT, \
                     $(TOP_REVB_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
                     $(TOP_REVB_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
                     $(TOP_REVB_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
                     $(TOP_REVB_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
                     $(TOP_REVB_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)

# The final stage writes the netlist with the DEF.
$(TOP_REVB_WORK)/revb.patch: $(TOP_RESULT)/6_final.def $(TOP_REVB_SYNTH)/vrf_top.v scripts/top_eco_cones.py \
        $(TOP_REVB_SLICE)/vrf_slice.lef
	python3 scripts/top_eco_cones.py --ignore 'port/scan_out*' $(TOP_RESULT)/6_final.v \
	    $(TOP_REVB_SYNTH)/vrf_top.v $@.tmp $(TOP_REVB_LIBS) $(TOP_REVB_SLICE)/vrf_slice.lef | tee $(TOP_REVB_WORK)/cones.log
	mv $@.tmp $@

.PHONY: top-revb-patch
top-revb-patch: $(TOP_REVB_WORK)/revb.patch

# ============================================================================
# Layout
# ============================================================================
# The ECO starts from revision A's final database, the one its netlist was
# written from. Timing repair of the new cells keeps the top's setup margin.
TOP_REVB_SETUP_MARGIN ?= 12

$(TOP_REVB_STAMPS)/eco.sha: $(TOP_RESULT)/6_final.def $(TOP_REVB_WORK)/revb.patch \
        flow/scripts/top_revb_eco.tcl $(TOP_REVB_SLICE)/vrf_slice_slow.lib \
        $(TOP_REVB_SLICE)/vrf_slice_fast.lib FORCE
	$(content_stamp)

$(TOP_REVB_RESULT)/5_3_revb.odb: $(TOP_REVB_STAMPS)/eco.sha
	@mkdir -p $(TOP_REVB_RESULT)
	@rm -f $@
	cp $(TOP_RESULT)/5_route.sdc $(TOP_REVB_RESULT)/5_route.sdc
	$(call top_revb_stage,run RUN_SCRIPT=$(abspath flow/scripts/top_revb_eco.tcl) \
	    RUN_LOG_NAME_STEM=5_revb_eco TOP_REVB_INPUT=$(TOP_RESULT)/6_final.odb \
	    TOP_REVB_PATCH=$(TOP_REVB_WORK)/revb.patch TOP_REVB_OUTPUT=$@ \
	    TOP_REVB_SETUP_MARGIN=$(TOP_REVB_SETUP_MARGIN),eco)
	@test -f $@ || { tail -30 $(TOP_REVB_WORK)/eco.log; exit 1; }
	@grep -E '^top revb: [0-9]' $(TOP_REVB_WORK)/eco.log
	rm -f $(TOP_REVB_STAMPS)/hold.sha

# The slices' revision B views move the hold requirement of their pins by a
# few picoseconds, so the hold ECO of revision A runs again, on the new
# database with those views.
$(TOP_REVB_STAMPS)/hold.sha: private STAMP_SETTINGS = $(call top_settings,ECO)
$(TOP_REVB_STAMPS)/hold.sha: $(TOP_REVB_RESULT)/5_3_revb.odb flow/scripts/top_eco_hold.tcl \
        flow/scripts/top_eco_setup.tcl constraints/vrf_top.sdc $(TOP_REVB_SLICE)/vrf_slice_slow.lib \
        $(TOP_REVB_SLICE)/vrf_slice_fast.lib FORCE
	$(content_stamp)

TOP_REVB_HOLD = run RUN_SCRIPT=$(abspath flow/scripts/top_eco_hold.tcl) \
                TOP_ECO_INPUT=$(TOP_REVB_RESULT)/5_3_revb.odb TOP_ECO_OUTPUT=$(TOP_REVB_RESULT)/5_4_hold.odb

# The hold round moves setup by a few picoseconds (a slice 5 read port's
# ready path lost 1.3 ps against sign-off's flat timing at the slow corner),
# so revision A's setup stage follows it here too: cells resized along each
# path under the margin, then the fast corner checked for hold.
TOP_REVB_SETUP = run RUN_SCRIPT=$(abspath flow/scripts/top_eco_setup.tcl) \
                 TOP_ECO_INPUT=$(TOP_REVB_RESULT)/5_4_hold.odb TOP_ECO_OUTPUT=$(TOP_REVB_RESULT)/5_route.odb

$(TOP_REVB_RESULT)/5_route.odb: $(TOP_REVB_STAMPS)/hold.sha
	@rm -f $@ $(TOP_REVB_RESULT)/5_4_hold.odb $(TOP_REVB_RESULT)/5_4_eco_misses.txt \
	    $(TOP_REVB_RESULT)/5_4_eco_slacks.txt
	$(call top_revb_stage,$(TOP_REVB_HOLD) TOP_ECO_STEP=list RUN_LOG_NAME_STEM=5_4_eco_list,hold_list)
	@test -f $(TOP_REVB_RESULT)/5_4_eco_misses.txt || { tail -30 $(TOP_REVB_WORK)/hold_list.log; exit 1; }
	$(call top_revb_stage,$(TOP_REVB_HOLD) TOP_ECO_STEP=check RUN_LOG_NAME_STEM=5_4_eco_check,hold_check)
	@test -f $(TOP_REVB_RESULT)/5_4_eco_slacks.txt || { tail -30 $(TOP_REVB_WORK)/hold_check.log; exit 1; }
	$(call top_revb_stage,$(TOP_REVB_HOLD) TOP_ECO_STEP=mend RUN_LOG_NAME_STEM=5_4_eco_mend,hold_mend)
	@test -f $(TOP_REVB_RESULT)/5_4_hold.odb || { tail -30 $(TOP_REVB_WORK)/hold_mend.log; exit 1; }
	$(call top_revb_stage,$(TOP_REVB_HOLD) TOP_ECO_STEP=verify RUN_LOG_NAME_STEM=5_4_eco_verify,hold_verify)
	@grep -q 'endpoints under the hold margin after routing' $(TOP_REVB_WORK)/hold_verify.log \
	    || { tail -30 $(TOP_REVB_WORK)/hold_verify.log; exit 1; }
	@grep -hE '^top eco: [0-9]' $(TOP_REVB_WORK)/hold_list.log $(TOP_REVB_WORK)/hold_check.log \
	    $(TOP_REVB_WORK)/hold_mend.log $(TOP_REVB_WORK)/hold_verify.log
	$(call top_revb_stage,$(TOP_REVB_SETUP) TOP_ECO_STEP=mend CORNERS=slow \
	    RUN_LOG_NAME_STEM=5_5_eco_setup_mend,setup_mend)
	@test -f $@ || { tail -30 $(TOP_REVB_WORK)/setup_mend.log; exit 1; }
	$(call top_revb_stage,$(TOP_REVB_SETUP) TOP_ECO_STEP=verify CORNERS=slow \
	    RUN_LOG_NAME_STEM=5_5_eco_setup_slow,setup_slow)
	$(call top_revb_stage,$(TOP_REVB_SETUP) TOP_ECO_STEP=verify CORNERS=fast \
	    RUN_LOG_NAME_STEM=5_5_eco_setup_fast,setup_fast)
	@grep -hE '^top eco setup: [0-9]' $(TOP_REVB_WORK)/setup_mend.log $(TOP_REVB_WORK)/setup_slow.log \
	    $(TOP_REVB_WORK)/setup_fast.log
	@grep -q '^top eco setup: 0 endpoints miss hold' $(TOP_REVB_WORK)/setup_fast.log \
	    || { echo "top eco setup: hold misses after the setup ECO"; exit 1; }

$(TOP_REVB_STAMPS)/final.sha: $(TOP_REVB_RESULT)/5_route.odb FORCE
	$(content_stamp)

$(TOP_REVB_RESULT)/6_final.def: $(TOP_REVB_STAMPS)/final.sha
	$(call top_revb_stage,do-finish,final)

$(TOP_REVB_STAMPS)/gds.sha: $(TOP_REVB_RESULT)/6_final.def $(TOP_REVB_SLICE)/vrf_slice.gds FORCE
	$(content_stamp)

$(TOP_REVB_RESULT)/6_final.gds: $(TOP_REVB_STAMPS)/gds.sha
	$(call top_revb_stage,do-gds,gds)

# Timing views and abstract, one corner a session, with the revision B
# slices' views of the same corner
TOP_REVB_VIEWS := $(TOP_REVB_WORK)/views

$(TOP_REVB_STAMPS)/views.sha: $(TOP_REVB_RESULT)/6_final.def constraints/vrf_top.sdc flow/scripts/top_views.tcl \
        $(foreach corner,slow typical fast,$(TOP_REVB_SLICE)/vrf_slice_$(corner).lib) FORCE
	$(content_stamp)

$(TOP_REVB_VIEWS)/vrf_top_%.lib: $(TOP_REVB_STAMPS)/views.sha
	@mkdir -p $(TOP_REVB_VIEWS)
	@rm -f $@
	$(call top_revb_stage,run RUN_SCRIPT=$(abspath flow/scripts/top_views.tcl) RUN_LOG_NAME_STEM=views_$* \
	    CORNERS=$* TOP_VIEWS=$(TOP_REVB_VIEWS) \
	    'TYPICAL_LIB_FILES=$$(TC_NLDM_LIB_FILES) $(TOP_REVB_SLICE)/vrf_slice_typical.lib',views_$*)
	@test -f $@ || { tail -30 $(TOP_REVB_WORK)/views_$*.log; exit 1; }

$(TOP_REVB_VIEWS)/vrf_top.lef: $(TOP_REVB_VIEWS)/vrf_top_slow.lib
	test -f $@

.PHONY: top-revb-eco top-revb-final top-revb-gds top-revb-views
top-revb-eco:   $(TOP_REVB_RESULT)/5_route.odb
top-revb-final: $(TOP_REVB_RESULT)/6_final.def
top-revb-gds:   $(TOP_REVB_RESULT)/6_final.gds $(TOP_REVB_WORK)/vrf_top_revb.json
top-revb-views: $(foreach corner,$(TOP_VIEW_CORNERS),$(TOP_REVB_VIEWS)/vrf_top_$(corner).lib) \
                $(TOP_REVB_VIEWS)/vrf_top.lef

# ============================================================================
# Checks
# ============================================================================

# Cells added and moved against revision A's final layout, held to the ECO
# budget of the top
TOP_REVB_MAX_CELLS := 250
TOP_REVB_MAX_GATES := 149

.PHONY: top-revb-count top-revb-timing
top-revb-count: $(TOP_RESULT)/6_final.def $(TOP_REVB_RESULT)/6_final.def
	python3 scripts/top_eco_count.py $(TOP_RESULT)/6_final.def $(TOP_REVB_RESULT)/6_final.def \
	    $(TOP_REVB_MAX_CELLS) $(TOP_REVB_MAX_GATES)

# Selector loop slack of both revisions on extracted wires
top-revb-timing: $(TOP_RESULT)/6_final.def $(TOP_REVB_RESULT)/5_route.odb
	$(call top_revb_stage,run RUN_SCRIPT=$(abspath flow/scripts/top_revb_timing.tcl) \
	    RUN_LOG_NAME_STEM=5_revb_timing_a TOP_REVB_TIMED=$(TOP_RESULT)/6_final.odb \
	    TOP_REVB_SPEF=$(TOP_REVB_WORK)/timing_a.spef,timing_a)
	$(call top_revb_stage,run RUN_SCRIPT=$(abspath flow/scripts/top_revb_timing.tcl) \
	    RUN_LOG_NAME_STEM=5_revb_timing_b TOP_REVB_TIMED=$(TOP_REVB_RESULT)/5_route.odb \
	    TOP_REVB_SPEF=$(TOP_REVB_WORK)/timing_b.spef,timing_b)
	@grep -hE '^(top revb timing|worst slack)' $(TOP_REVB_WORK)/timing_a.log $(TOP_REVB_WORK)/timing_b.log
