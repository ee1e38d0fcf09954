# ============================================================================
# slice_revb.mk : revision B of the lane slice on its routed database
# ============================================================================
# Needs tools/tools.mk, flow/flow.mk and tools/equiv.mk first (the stamps,
# the revision A results and the equivalence libraries), and scripts/checks.mk
# for expect_fail.

REVB_PATCH   := eco/revb_slice_segment_mask.patch
REVB_COPY    := $(FLOW_BUILD)/revb
REVB_RTL     := $(addprefix $(REVB_COPY)/,$(SLICE_RTL))
REVB_SYNTH   := $(FLOW_BUILD)/synth/vrf_slice_revb
REVB_STAMPS  := $(SLICE_STAMPS)/revb
REVB_RESULT  := $(SLICE_WORK)/results/asap7/vrf_slice/revb
REVB_LOGS    := $(SLICE_WORK)/logs/asap7/vrf_slice/revb
REVB_REPORTS := $(SLICE_WORK)/reports/asap7/vrf_slice/revb
REVB_VIEWS   := $(SLICE_WORK)/views_revb

# ============================================================================
# Patched RTL
# ============================================================================
# The frozen RTL is copied whole and the patch applied to the copy, so that
# revision A rebuilds from rtl/ unchanged.

$(REVB_STAMPS)/rtl.sha: $(SLICE_RTL) $(REVB_PATCH) FORCE
	$(content_stamp)

$(REVB_COPY)/patched: $(REVB_STAMPS)/rtl.sha
	rm -rf $(REVB_COPY)/rtl $@
	mkdir -p $(REVB_COPY)
	cp -r rtl $(REVB_COPY)/rtl
	patch -p1 --no-backup-if-mismatch -d $(REVB_COPY) < $(REVB_PATCH)
	touch $@

$(REVB_RTL): $(REVB_COPY)/patched

# ============================================================================
# Synthesis
# ============================================================================

$(REVB_STAMPS)/synth.sha: $(REVB_RTL) constraints/vrf_slice.sdc tools/synth.tcl FORCE
	$(content_stamp)

include tools/slice_revb.mk

.PHONY: slice-revb-rtl slice-revb-synth
slice-revb-rtl:   $(REVB_COPY)/patched
slice-revb-synth: $(REVB_SYNTH)/vrf_slice.v

# ============================================================================
# Changed cones
# ============================================================================
# The routed revision A database is the start. Its netlist is compared with
# the revision B netlist, and the gates that differ form the patch.

ECO_STAGE   = $(call run_stage,run RUN_SCRIPT=$(abspath flow/scripts/slice_eco.tcl) FLOW_VARIANT=revb \
              NUM_CORES=$(REVB_THREADS) SLICE_ECO_INPUT=$(SLICE_RESULT)/5_route.odb $(1),$(2))
# Pinned, so that the ECO repeats exactly
REVB_THREADS := 4

ECO_LEFS    := $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
               $(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
               $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef

$(REVB_STAMPS)/start.sha: $(SLICE_RESULT)/5_route.odb FORCE
	$(content_stamp)

$(REVB_RESULT)/5_0_routed.v: $(REVB_STAMPS)/start.sha
	@mkdir -p $(REVB_RESULT)
	$(call ECO_STAGE,SLICE_ECO_STEP=netlist SLICE_ECO_NETLIST=$@ RUN_LOG_NAME_STEM=5_0_eco_netlist,eco_netlist)

$(REVB_STAMPS)/cones.sha: $(REVB_RESULT)/5_0_routed.v $(REVB_SYNTH)/vrf_slice.v \
        $(SLICE_SYNTH)/vrf_slice.v scripts/eco_cones.py FORCE
	$(content_stamp)

# The floorplan's dead-logic sweep took the unread ninth bits of the source
# path out of the revision A layout, and the segment mask reads them. Their
# registers are restored with the input cones of the revision A synthesis.
$(REVB_RESULT)/5_0_eco_patch.txt: $(REVB_STAMPS)/cones.sha
	@mkdir -p $(REVB_LOGS)
	scripts/eco_cones.py $(REVB_RESULT)/5_0_routed.v $(REVB_SYNTH)/vrf_slice.v $@.tmp \
	    --donor $(SLICE_SYNTH)/vrf_slice.v \
	    --lef $(ECO_LEFS) --liberty $(filter-out %fakeregfile_128x64.lib,$(EQUIV_LIBS)) \
	    --ignore 'scan_out*' | tee $(REVB_LOGS)/5_0_eco_cones.log
	mv $@.tmp $@

# A trial placement and route of the first patch names the late signals,
# which the final patch splits off the gates behind them.
$(REVB_STAMPS)/trial.sha: $(REVB_RESULT)/5_0_eco_patch.txt flow/scripts/slice_eco.tcl FORCE
	$(content_stamp)

$(REVB_RESULT)/5_1_eco_late.txt: $(REVB_STAMPS)/trial.sha
	@rm -f $@
	$(call ECO_STAGE,SLICE_ECO_STEP=trial SLICE_ECO_PATCH=$(REVB_RESULT)/5_0_eco_patch.txt \
	    SLICE_ECO_LATE=$@ RUN_LOG_NAME_STEM=5_1_eco_trial,eco_trial)
	@test -f $@ || { tail -30 $(SLICE_WORK)/eco_trial.log; exit 1; }
	@grep -E '^slice eco: (routed|late)' $(REVB_LOGS)/5_1_eco_trial.log

$(REVB_RESULT)/5_2_eco_patch.txt: $(REVB_RESULT)/5_1_eco_late.txt $(REVB_STAMPS)/cones.sha
	scripts/eco_cones.py $(REVB_RESULT)/5_0_routed.v $(REVB_SYNTH)/vrf_slice.v $@.tmp \
	    --donor $(SLICE_SYNTH)/vrf_slice.v \
	    --lef $(ECO_LEFS) --liberty $(filter-out %fakeregfile_128x64.lib,$(EQUIV_LIBS)) \
	    --ignore 'scan_out*' --late $$(cat $<) | tee $(REVB_LOGS)/5_2_eco_cones.log
	mv $@.tmp $@

# ============================================================================
# Placement, routing and fill
# ============================================================================
# The base sign-off constraints are copied, as the flow does at each stage.

$(REVB_STAMPS)/eco.sha: $(REVB_RESULT)/5_2_eco_patch.txt flow/scripts/slice_eco.tcl FORCE
	$(content_stamp)

$(REVB_RESULT)/5_route.odb: $(REVB_STAMPS)/eco.sha
	@rm -f $@
	$(call ECO_STAGE,SLICE_ECO_STEP=apply SLICE_ECO_PATCH=$(REVB_RESULT)/5_2_eco_patch.txt \
	    SLICE_ECO_OUTPUT=$@ RUN_LOG_NAME_STEM=5_4_eco,eco)
	@test -f $@ || { tail -30 $(SLICE_WORK)/eco.log; exit 1; }
	cp $(SLICE_RESULT)/5_route.sdc $(REVB_RESULT)/5_route.sdc
	@grep -E '^slice eco: [0-9a-z]' $(REVB_LOGS)/5_4_eco.log | grep -v 'swept '

# ============================================================================
# Final database, views and counts
# ============================================================================

$(REVB_STAMPS)/final.sha: $(REVB_RESULT)/5_route.odb FORCE
	$(content_stamp)

$(REVB_RESULT)/6_final.def $(REVB_RESULT)/6_final.odb: $(REVB_STAMPS)/final.sha
	$(call run_stage,FLOW_VARIANT=revb do-finish,revb_final)

$(REVB_STAMPS)/gds.sha: $(REVB_RESULT)/6_final.def FORCE
	$(content_stamp)

$(REVB_RESULT)/6_final.gds: $(REVB_STAMPS)/gds.sha
	$(call run_stage,FLOW_VARIANT=revb do-gds,revb_gds)

$(REVB_STAMPS)/views.sha: $(REVB_RESULT)/6_final.def constraints/vrf_slice.sdc \
        flow/scripts/slice_views.tcl FORCE
	$(content_stamp)

$(REVB_VIEWS)/vrf_slice_%.lib: $(REVB_STAMPS)/views.sha
	@mkdir -p $(REVB_VIEWS)
	$(call run_stage,run FLOW_VARIANT=revb RUN_SCRIPT=$(abspath flow/scripts/slice_views.tcl) \
	    RUN_LOG_NAME_STEM=views_$* CORNERS=$* SLICE_VIEWS=$(REVB_VIEWS),revb_views_$*)

$(REVB_VIEWS)/vrf_slice.lef: $(REVB_VIEWS)/vrf_slice_slow.lib
	test -f $@

$(addprefix $(REVB_VIEWS)/vrf_slice.,v spef def): $(REVB_STAMPS)/views.sha
	@mkdir -p $(REVB_VIEWS)
	cp $(REVB_RESULT)/6_final$(suffix $@) $@

$(REVB_VIEWS)/vrf_slice.gds: $(REVB_RESULT)/6_final.gds
	@mkdir -p $(REVB_VIEWS)
	cp $< $@

$(REVB_VIEWS)/vrf_slice.sdc: constraints/vrf_slice.sdc
	@mkdir -p $(REVB_VIEWS)
	cp $< $@

# Added and moved cells against the ECO's budgets. Every added cell counts as
# a gate, the restored flops too.
REVB_COUNT := --max-changed 200 --max-gates 149

$(REVB_REPORTS)/eco_count.txt: $(SLICE_RESULT)/6_final.def $(REVB_RESULT)/6_final.def scripts/eco_count.py
	@mkdir -p $(REVB_REPORTS)
	scripts/eco_count.py $(SLICE_RESULT)/6_final.def $(REVB_RESULT)/6_final.def $(REVB_COUNT) | tee $@.tmp
	mv $@.tmp $@

.PHONY: slice-revb-cones slice-revb-eco slice-revb-final slice-revb-gds slice-revb-views slice-revb-count
slice-revb-cones: $(REVB_RESULT)/5_0_eco_patch.txt
slice-revb-eco:   $(REVB_RESULT)/5_route.odb
slice-revb-final: $(REVB_RESULT)/6_final.def
slice-revb-gds:   $(REVB_RESULT)/6_final.gds slice-revb-count
slice-revb-views: $(foreach corner,$(SLICE_VIEW_CORNERS),$(REVB_VIEWS)/vrf_slice_$(corner).lib) \
                  $(addprefix $(REVB_VIEWS)/vrf_slice.,lef v spef def gds sdc)
slice-revb-count: $(REVB_REPORTS)/eco_count.txt

# ============================================================================
# Each ECO script on a bad input
# ============================================================================
# Passes only when both scripts fail on their broken inputs.

REVB_FAULTS := $(FLOW_BUILD)/revb/faults
REVB_DEF    := $(REVB_RESULT)/6_final.def

.PHONY: slice-revb-fail-once
slice-revb-fail-once: $(REVB_DEF) $(REVB_RESULT)/5_0_routed.v
	@mkdir -p $(REVB_FAULTS)
	awk '/^COMPONENTS/ { inside = 1 } /^END COMPONENTS/ { inside = 0 } \
	    inside && $$1 == "-" && ++seen == 100 { next } { print }' $(REVB_DEF) > $(REVB_FAULTS)/short.def
	$(call expect_fail,cell count of a DEF with one component line lost,\
	    scripts/eco_count.py $(SLICE_RESULT)/6_final.def $(REVB_FAULTS)/short.def $(REVB_COUNT))
	awk '/^COMPONENTS/ { inside = 1 } /^END COMPONENTS/ { inside = 0 } \
	    inside && $$1 == "-" && $$3 !~ /^(DECAP|FILLER)/ && $$6 == "(" && moved++ < 60 { $$7 += 54 } { print }' \
	    $(REVB_DEF) > $(REVB_FAULTS)/moved.def
	$(call expect_fail,cell count with 60 revision A cells moved one site,\
	    scripts/eco_count.py $(SLICE_RESULT)/6_final.def $(REVB_FAULTS)/moved.def $(REVB_COUNT))
	$(call expect_fail,changed cones of the unpatched netlist,\
	    scripts/eco_cones.py $(REVB_RESULT)/5_0_routed.v $(SLICE_SYNTH)/vrf_slice.v $(REVB_FAULTS)/patch.txt \
	    --lef $(ECO_LEFS) --liberty $(filter-out %fakeregfile_128x64.lib,$(EQUIV_LIBS)) --ignore 'scan_out*')
	@echo "slice-revb-fail-once: both ECO scripts failed on their bad inputs"
