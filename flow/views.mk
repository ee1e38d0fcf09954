# ============================================================================
# views.mk : hand-off views of both levels and revisions
# ============================================================================
# Needs flow/flow.mk, flow/top.mk and the eco/*.mk files first (results, timing
# views, stamps and stage macros of every configuration).

VIEWS_HOME    := $(abspath $(or $(BUILD),build)/views)
VIEW_CORNERS  := slow typical fast
VIEW_CONFIGS  := vrf_slice vrf_top vrf_slice_revb vrf_top_revb vrf_top_revb_metal

# The modes that each level's constraints accept
SLICE_MODES   := $(shell sed -n 's/.*$$mode ni {\([^}]*\)}.*/\1/p' constraints/vrf_slice.sdc)
TOP_MODES     := $(shell sed -n 's/.*$$mode ni {\([^}]*\)}.*/\1/p' constraints/vrf_top.sdc)
ifeq ($(strip $(SLICE_MODES)),)
    $(error views.mk: no mode list found in constraints/vrf_slice.sdc)
endif
ifeq ($(strip $(TOP_MODES)),)
    $(error views.mk: no mode list found in constraints/vrf_top.sdc)
endif

# ============================================================================
# Constraints of each mode
# ============================================================================
# Written from each routed layout at the slow corner, one mode a session

MODE_SDC = run RUN_SCRIPT=$(abspath flow/scripts/mode_sdc.tcl) RUN_LOG_NAME_STEM=sdc_$* CORNERS=slow \
           VIEWS_MODE=$* VIEWS_SDC_OUT=$@

$(VIEWS_HOME)/vrf_slice/vrf_slice_%.sdc: $(SLICE_STAMPS)/views.sha flow/scripts/mode_sdc.tcl
	@mkdir -p $(@D)
	@rm -f $@
	$(call run_stage,$(MODE_SDC),sdc_$*)
	@test -f $@ || { tail -30 $(SLICE_WORK)/sdc_$*.log; exit 1; }

$(VIEWS_HOME)/vrf_slice_revb/vrf_slice_%.sdc: $(REVB_STAMPS)/views.sha flow/scripts/mode_sdc.tcl
	@mkdir -p $(@D)
	@rm -f $@
	$(call run_stage,FLOW_VARIANT=revb $(MODE_SDC),revb_sdc_$*)
	@test -f $@ || { tail -30 $(SLICE_WORK)/revb_sdc_$*.log; exit 1; }

$(VIEWS_HOME)/vrf_top/vrf_top_%.sdc: $(TOP_STAMPS)/views.sha flow/scripts/mode_sdc.tcl
	@mkdir -p $(@D)
	@rm -f $@
	$(call top_stage,$(MODE_SDC),sdc_$*)
	@test -f $@ || { tail -30 $(TOP_WORK)/sdc_$*.log; exit 1; }

$(VIEWS_HOME)/vrf_top_revb/vrf_top_%.sdc: $(TOP_REVB_STAMPS)/views.sha flow/scripts/mode_sdc.tcl
	@mkdir -p $(@D)
	@rm -f $@
	$(call top_revb_stage,$(MODE_SDC),sdc_$*)
	@test -f $@ || { tail -30 $(TOP_REVB_WORK)/sdc_$*.log; exit 1; }

$(VIEWS_HOME)/vrf_top_revb_metal/vrf_top_%.sdc: $(TOP_METAL_STAMPS)/views.sha flow/scripts/mode_sdc.tcl
	@mkdir -p $(@D)
	@rm -f $@
	$(call top_metal_stage,$(MODE_SDC),sdc_$*)
	@test -f $@ || { tail -30 $(TOP_METAL_WORK)/sdc_$*.log; exit 1; }

# ============================================================================
# Gathered views
# ============================================================================
# One folder per configuration. The kit has one set of extraction rules, so
# the SPEF of every corner is the one extraction of the final stage.

# Configuration, design, results folder, timing views folder
define gather_views
$(VIEWS_HOME)/$(1)/$(2).odb: $(3)/6_final.def
	@mkdir -p $$(@D)
	cp $(3)/6_final.odb $$@

$(VIEWS_HOME)/$(1)/$(2).def: $(3)/6_final.def
	@mkdir -p $$(@D)
	cp $$< $$@

$(VIEWS_HOME)/$(1)/$(2).v: $(3)/6_final.def
	@mkdir -p $$(@D)
	cp $(3)/6_final.v $$@

$(VIEWS_HOME)/$(1)/$(2)_%.spef: $(3)/6_final.def
	@mkdir -p $$(@D)
	cp $(3)/6_final.spef $$@

$(VIEWS_HOME)/$(1)/$(2).gds: $(3)/6_final.gds
	@mkdir -p $$(@D)
	cp $$< $$@

$(VIEWS_HOME)/$(1)/$(2).lef: $(4)/$(2).lef
	@mkdir -p $$(@D)
	cp $$< $$@

$(VIEWS_HOME)/$(1)/$(2)_%.lib: $(4)/$(2)_%.lib
	@mkdir -p $$(@D)
	cp $$< $$@

VIEW_FILES_$(1) := $(addprefix $(VIEWS_HOME)/$(1)/$(2),.odb .def .gds .lef .v \
                   $(foreach corner,$(VIEW_CORNERS),_$(corner).lib _$(corner).spef) \
                   $(foreach mode,$(5),_$(mode).sdc))
endef

$(eval $(call gather_views,vrf_slice,vrf_slice,$(SLICE_RESULT),$(SLICE_VIEWS),$(SLICE_MODES)))
$(eval $(call gather_views,vrf_slice_revb,vrf_slice,$(REVB_RESULT),$(REVB_VIEWS),$(SLICE_MODES)))
$(eval $(call gather_views,vrf_top,vrf_top,$(TOP_RESULT),$(TOP_VIEWS),$(TOP_MODES)))
$(eval $(call gather_views,vrf_top_revb,vrf_top,$(TOP_REVB_RESULT),$(TOP_REVB_VIEWS),$(TOP_MODES)))
$(eval $(call gather_views,vrf_top_revb_metal,vrf_top,$(TOP_METAL_RESULT),$(TOP_METAL_VIEWS),$(TOP_MODES)))

# Every configuration is built and gathered in turn, so that one flow runs
# at a time.
.PHONY: views $(addprefix views-,$(VIEW_CONFIGS))
$(foreach config,$(VIEW_CONFIGS),$(eval views-$(config): $$(VIEW_FILES_$(config))))

views:
	@for config in $(VIEW_CONFIGS); do \
	    $(MAKE) --no-print-directory views-$$config || exit 1; \
	done
	@for config in $(VIEW_CONFIGS); do \
	    echo "views $$config: $$(ls $(VIEWS_HOME)/$$config | wc -l) files, $$(du -sh $(VIEWS_HOME)/$$config | cut -f1)"; \
	done
