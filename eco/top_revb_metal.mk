# ============================================================================
# top_revb_metal.mk : revision B's ID word, in metal on its routed top
# ============================================================================
# Needs eco/top_revb.mk first (revision B's work folder, patches, stage
# macros and results). Revision B's placed-cell ECO stays as it is; this step
# starts from its final database and rewires spare gates of the top, so that
# only metal and via layers change.

TOP_METAL_ID_PATCH    := eco/revb_top_id.patch
TOP_METAL_PATCHES     := $(TOP_REVB_PATCHES) $(TOP_METAL_ID_PATCH)
TOP_METAL_BENCH_PATCH := eco/revb_bench_id.patch
TOP_METAL_WORK        := $(abspath $(FLOW_BUILD)/vrf_top_revb_metal)
TOP_METAL_RTL_DIR     := $(TOP_METAL_WORK)/rtl
TOP_METAL_RTL         := $(patsubst rtl/%,$(TOP_METAL_RTL_DIR)/%,$(TOP_RTL))
TOP_METAL_TB_DIR      := $(TOP_METAL_WORK)/tb
TOP_METAL_SYNTH       := $(TOP_METAL_WORK)/synth
TOP_METAL_RESULT      := $(TOP_METAL_WORK)/results/asap7/vrf_top/base
TOP_METAL_STAMPS      := $(TOP_METAL_WORK)/stamps
# Pinned, so that the step repeats exactly
TOP_METAL_THREADS     := 4

# Revision B's stages with this step's work folder
TOP_METAL_ORFS = $(subst WORK_HOME=$(TOP_REVB_WORK),WORK_HOME=$(TOP_METAL_WORK),$(TOP_REVB_ORFS)) \
                 NUM_CORES=$(TOP_METAL_THREADS)

define top_metal_stage
	@echo "top metal: $(2)"
	@mkdir -p $(TOP_METAL_WORK)
	@$(TOP_METAL_ORFS) $(1) > $(TOP_METAL_WORK)/$(2).log 2>&1 \
	    || { tail -30 $(TOP_METAL_WORK)/$(2).log; exit 1; }
endef

# ============================================================================
# Patched RTL and bench
# ============================================================================
# The RTL copy takes revision B's two patches and the ID patch. The bench is
# copied too, and its patch makes it expect each revision's ID word; tb/
# stays as it is.

$(TOP_METAL_STAMPS)/rtl.sha: $(TOP_RTL) $(SLICE_RTL) $(TOP_METAL_PATCHES) FORCE
	$(content_stamp)

$(TOP_METAL_RTL_DIR)/patched: $(TOP_METAL_STAMPS)/rtl.sha
	rm -rf $(TOP_METAL_RTL_DIR)
	mkdir -p $(TOP_METAL_RTL_DIR)
	cp -r rtl/. $(TOP_METAL_RTL_DIR)/
	for patch in $(TOP_METAL_PATCHES); do \
	    patch -d $(TOP_METAL_WORK) -p1 --forward --no-backup-if-mismatch < $$patch || exit 1; \
	done
	touch $@

$(TOP_METAL_STAMPS)/tb.sha: $(wildcard tb/*.sv) $(TOP_METAL_BENCH_PATCH) FORCE
	$(content_stamp)

$(TOP_METAL_TB_DIR)/patched: $(TOP_METAL_STAMPS)/tb.sha
	rm -rf $(TOP_METAL_TB_DIR)
	mkdir -p $(TOP_METAL_TB_DIR)
	cp -r tb/. $(TOP_METAL_TB_DIR)/
	patch -d $(TOP_METAL_WORK) -p1 --forward --no-backup-if-mismatch < $(TOP_METAL_BENCH_PATCH)
	touch $@

# The design description for sign-off: the patched sources and bench, and the
# bench's revision B reference
$(TOP_METAL_WORK)/vrf_top_revb_metal.json: designs/vrf_top.json $(TOP_METAL_RTL_DIR)/patched \
        $(TOP_METAL_TB_DIR)/patched
	sed -e 's|"rtl/|"$(patsubst $(CURDIR)/%,%,$(TOP_METAL_RTL_DIR))/|' \
	    -e 's|"tb/|"$(patsubst $(CURDIR)/%,%,$(TOP_METAL_TB_DIR))/|' \
	    -e 's|"\(+test=[^"]*\)"|"\1 +revision_b"|' $< > $@

.PHONY: top-metal-rtl
top-metal-rtl: $(TOP_METAL_RTL_DIR)/patched $(TOP_METAL_TB_DIR)/patched $(TOP_METAL_WORK)/vrf_top_revb_metal.json

# Synthesis and the equivalence proof
include tools/top_revb_metal.mk

# ============================================================================
# Spare patch
# ============================================================================
# Endpoints whose function differs between revision B's final netlist and the
# synthesis of the patched RTL, each made from spare gate kinds over nets that
# revision B already has.

TOP_METAL_SPARE_KINDS := $(addsuffix _ASAP7_75t_R,NAND2x1 NOR2x1 INVx1 AOI22x1 OAI21x1 XOR2x1 BUFx2 NAND3x1)

$(TOP_METAL_WORK)/spare.patch: $(TOP_REVB_RESULT)/6_final.def $(TOP_METAL_SYNTH)/vrf_top.v \
        scripts/top_spare_patch.py scripts/top_eco_cones.py $(TOP_REVB_SLICE)/vrf_slice.lef
	python3 scripts/top_spare_patch.py --ignore 'port/scan_out*' \
	    --kinds '$(TOP_METAL_SPARE_KINDS)' $(TOP_REVB_RESULT)/6_final.v \
	    $(TOP_METAL_SYNTH)/vrf_top.v $@.tmp $(TOP_REVB_LIBS) $(TOP_REVB_SLICE)/vrf_slice.lef \
	    | tee $(TOP_METAL_WORK)/spare_patch.log
	mv $@.tmp $@

.PHONY: top-metal-patch
top-metal-patch: $(TOP_METAL_WORK)/spare.patch

# ============================================================================
# Metal step
# ============================================================================
# Revision B's final database is the start. The touched nets are routed
# between M2 and M4, so that M5 to M9 and their vias keep every shape.

TOP_METAL_BOTTOM := M2
TOP_METAL_TOP    := M4
TOP_METAL_STEP    = run RUN_SCRIPT=$(abspath flow/scripts/top_metal_eco.tcl) \
                    TOP_METAL_INPUT=$(TOP_REVB_RESULT)/6_final.odb \
                    TOP_METAL_PATCH=$(TOP_METAL_WORK)/spare.patch \
                    TOP_METAL_PATCHED=$(TOP_METAL_RESULT)/5_1_patched.odb \
                    TOP_METAL_PATCHED_DEF=$(TOP_METAL_RESULT)/5_1_patched.def \
                    TOP_METAL_TOUCHED=$(TOP_METAL_RESULT)/5_1_touched.txt \
                    TOP_METAL_WIRES=$(TOP_METAL_RESULT)/5_2_wires.txt \
                    TOP_METAL_DRC=$(TOP_METAL_WORK)/reports/5_2_metal_drc.rpt \
                    TOP_METAL_BOTTOM=$(TOP_METAL_BOTTOM) TOP_METAL_TOP=$(TOP_METAL_TOP) \
                    TOP_METAL_OUTPUT=$(TOP_METAL_RESULT)/5_route.odb

$(TOP_METAL_STAMPS)/patch.sha: $(TOP_REVB_RESULT)/6_final.def $(TOP_METAL_WORK)/spare.patch \
        flow/scripts/top_metal_eco.tcl FORCE
	$(content_stamp)

$(TOP_METAL_RESULT)/5_1_patched.odb: $(TOP_METAL_STAMPS)/patch.sha
	@mkdir -p $(TOP_METAL_RESULT) $(TOP_METAL_WORK)/reports
	@rm -f $@
	$(call top_metal_stage,$(TOP_METAL_STEP) TOP_METAL_STEP=patch RUN_LOG_NAME_STEM=5_1_metal_patch,metal_patch)
	@test -f $@ || { tail -30 $(TOP_METAL_WORK)/metal_patch.log; exit 1; }
	@grep -E '^top metal: ' $(TOP_METAL_WORK)/metal_patch.log

$(TOP_METAL_RESULT)/5_2_wires.txt: $(TOP_METAL_RESULT)/5_1_patched.odb
	@rm -f $@
	$(call top_metal_stage,$(TOP_METAL_STEP) TOP_METAL_STEP=route RUN_LOG_NAME_STEM=5_2_metal_route,metal_route)
	@test -f $@ || { tail -30 $(TOP_METAL_WORK)/metal_route.log; exit 1; }
	@grep -E '^top metal: ' $(TOP_METAL_WORK)/metal_route.log

$(TOP_METAL_RESULT)/5_route.odb: $(TOP_METAL_RESULT)/5_2_wires.txt
	@rm -f $@
	cp $(TOP_REVB_RESULT)/5_route.sdc $(TOP_METAL_RESULT)/5_route.sdc
	$(call top_metal_stage,$(TOP_METAL_STEP) TOP_METAL_STEP=splice RUN_LOG_NAME_STEM=5_3_metal_splice,metal_splice)
	@test -f $@ || { tail -30 $(TOP_METAL_WORK)/metal_splice.log; exit 1; }
	@grep -E '^top metal: ' $(TOP_METAL_WORK)/metal_splice.log

$(TOP_METAL_STAMPS)/final.sha: $(TOP_METAL_RESULT)/5_route.odb FORCE
	$(content_stamp)

$(TOP_METAL_RESULT)/6_final.def: $(TOP_METAL_STAMPS)/final.sha
	$(call top_metal_stage,do-finish,final)

$(TOP_METAL_STAMPS)/gds.sha: $(TOP_METAL_RESULT)/6_final.def $(TOP_REVB_SLICE)/vrf_slice.gds FORCE
	$(content_stamp)

$(TOP_METAL_RESULT)/6_final.gds: $(TOP_METAL_STAMPS)/gds.sha
	$(call top_metal_stage,do-gds,gds)

.PHONY: top-metal-eco top-metal-final top-metal-gds
top-metal-eco:   $(TOP_METAL_RESULT)/5_route.odb
top-metal-final: $(TOP_METAL_RESULT)/6_final.def
top-metal-gds:   $(TOP_METAL_RESULT)/6_final.gds $(TOP_METAL_WORK)/vrf_top_revb_metal.json

# Timing views and abstract, one corner a session, with the revision B
# slices' views of the same corner
TOP_METAL_VIEWS := $(TOP_METAL_WORK)/views

$(TOP_METAL_STAMPS)/views.sha: $(TOP_METAL_RESULT)/6_final.def constraints/vrf_top.sdc flow/scripts/top_views.tcl \
        $(foreach corner,slow typical fast,$(TOP_REVB_SLICE)/vrf_slice_$(corner).lib) FORCE
	$(content_stamp)

$(TOP_METAL_VIEWS)/vrf_top_%.lib: $(TOP_METAL_STAMPS)/views.sha
	@mkdir -p $(TOP_METAL_VIEWS)
	@rm -f $@
	$(call top_metal_stage,run RUN_SCRIPT=$(abspath flow/scripts/top_views.tcl) RUN_LOG_NAME_STEM=views_$* \
	    CORNERS=$* TOP_VIEWS=$(TOP_METAL_VIEWS) \
	    'TYPICAL_LIB_FILES=$$(TC_NLDM_LIB_FILES) $(TOP_REVB_SLICE)/vrf_slice_typical.lib',views_$*)
	@test -f $@ || { tail -30 $(TOP_METAL_WORK)/views_$*.log; exit 1; }

$(TOP_METAL_VIEWS)/vrf_top.lef: $(TOP_METAL_VIEWS)/vrf_top_slow.lib
	test -f $@

.PHONY: top-metal-views
top-metal-views: $(foreach corner,$(TOP_VIEW_CORNERS),$(TOP_METAL_VIEWS)/vrf_top_$(corner).lib) \
                 $(TOP_METAL_VIEWS)/vrf_top.lef

# ============================================================================
# Checks
# ============================================================================
# Against revision B's final layout: no cell added, moved, resized or swapped,
# at most one small spare group's gates used, and every net that the step does
# not touch with its pins and wires as they were.

TOP_METAL_MAX_CELLS := 0
TOP_METAL_MAX_GATES := 8

.PHONY: top-metal-count top-metal-compare top-metal-fail-once
top-metal-count: $(TOP_REVB_RESULT)/6_final.def $(TOP_METAL_RESULT)/6_final.def
	python3 scripts/top_eco_count.py $(TOP_REVB_RESULT)/6_final.def $(TOP_METAL_RESULT)/6_final.def \
	    $(TOP_METAL_MAX_CELLS) $(TOP_METAL_MAX_GATES)

top-metal-compare: $(TOP_REVB_RESULT)/6_final.def $(TOP_METAL_RESULT)/6_final.def
	python3 scripts/metal_compare.py $(TOP_REVB_RESULT)/6_final.def $(TOP_METAL_RESULT)/6_final.def \
	    $(TOP_METAL_RESULT)/5_1_touched.txt

# Each script of the step on a bad input: the compare with one untouched
# net's wire moved, and with a fill cell moved one site; the count with a cell
# moved; the patch search on the netlist that it starts from; the patch step
# with routing cut to M3, where every net that the patch may load has wires
# above the routed layers.
TOP_METAL_FAULTS := $(TOP_METAL_WORK)/faults

top-metal-fail-once: $(TOP_REVB_RESULT)/6_final.def $(TOP_METAL_RESULT)/6_final.def
	@mkdir -p $(TOP_METAL_FAULTS)
	awk '/^NETS/ { inside = 1 } /^END NETS/ { inside = 0 } \
	    inside && !done && $$1 == "+" && $$2 == "ROUTED" && $$3 == "M5" && $$5 ~ /^[0-9]+$$/ { $$5 += 36; done = 1 } \
	    { print }' $(TOP_METAL_RESULT)/6_final.def > $(TOP_METAL_FAULTS)/wire.def
	! cmp -s $(TOP_METAL_RESULT)/6_final.def $(TOP_METAL_FAULTS)/wire.def
	$(call expect_fail,metal compare with one untouched net's M5 wire moved,python3 scripts/metal_compare.py \
	    $(TOP_REVB_RESULT)/6_final.def $(TOP_METAL_FAULTS)/wire.def $(TOP_METAL_RESULT)/5_1_touched.txt)
	awk '/^COMPONENTS/ { inside = 1 } /^END COMPONENTS/ { inside = 0 } \
	    inside && !done && $$2 ~ /^FILLER_/ && $$9 == "(" { $$10 += 54; done = 1 } { print }' \
	    $(TOP_METAL_RESULT)/6_final.def > $(TOP_METAL_FAULTS)/filler.def
	! cmp -s $(TOP_METAL_RESULT)/6_final.def $(TOP_METAL_FAULTS)/filler.def
	$(call expect_fail,metal compare with one fill cell moved one site,python3 scripts/metal_compare.py \
	    $(TOP_REVB_RESULT)/6_final.def $(TOP_METAL_FAULTS)/filler.def $(TOP_METAL_RESULT)/5_1_touched.txt)
	awk '/^COMPONENTS/ { inside = 1 } /^END COMPONENTS/ { inside = 0 } \
	    inside && !done && $$1 == "-" && $$3 !~ /^(DECAP|FILLER|TAPCELL)/ && $$6 == "(" { $$7 += 54; done = 1 } \
	    { print }' $(TOP_METAL_RESULT)/6_final.def > $(TOP_METAL_FAULTS)/moved.def
	$(call expect_fail,metal count with one logic cell moved one site,python3 scripts/top_eco_count.py \
	    $(TOP_REVB_RESULT)/6_final.def $(TOP_METAL_FAULTS)/moved.def $(TOP_METAL_MAX_CELLS) $(TOP_METAL_MAX_GATES))
	$(call expect_fail,spare patch search of revision B's own synthesis,python3 scripts/top_spare_patch.py \
	    --ignore 'port/scan_out*' --kinds '$(TOP_METAL_SPARE_KINDS)' $(TOP_REVB_RESULT)/6_final.v \
	    $(TOP_REVB_SYNTH)/vrf_top.v $(TOP_METAL_FAULTS)/none.patch $(TOP_REVB_LIBS) $(TOP_REVB_SLICE)/vrf_slice.lef)
	$(call expect_fail,metal patch step with the routed layers cut to M3,$(TOP_METAL_ORFS) $(TOP_METAL_STEP) \
	    TOP_METAL_STEP=patch TOP_METAL_TOP=M3 RUN_LOG_NAME_STEM=metal_patch_fault \
	    TOP_METAL_PATCHED=$(TOP_METAL_FAULTS)/patched.odb TOP_METAL_PATCHED_DEF=$(TOP_METAL_FAULTS)/patched.def \
	    TOP_METAL_TOUCHED=$(TOP_METAL_FAULTS)/touched.txt > $(TOP_METAL_FAULTS)/patch_layers.log 2>&1)
	grep -q 'wires at or below M3' $(TOP_METAL_FAULTS)/patch_layers.log
	@echo "top-metal-fail-once: every script of the metal step failed on its bad input"

# Slack of the touched nets' endpoints and of the whole top, before and after
# the step, one corner a session
.PHONY: top-metal-timing
top-metal-timing: $(TOP_REVB_RESULT)/6_final.def $(TOP_METAL_RESULT)/6_final.def
	@for corner in slow fast; do \
	    for side in revb:$(TOP_REVB_RESULT) metal:$(TOP_METAL_RESULT); do \
	        $(TOP_METAL_ORFS) run RUN_SCRIPT=$(abspath flow/scripts/top_metal_timing.tcl) \
	            RUN_LOG_NAME_STEM=metal_timing_$${side%%:*}_$$corner CORNERS=$$corner \
	            TOP_METAL_LABEL=$${side%%:*} TOP_METAL_TIMED=$${side#*:}/6_final.odb \
	            TOP_METAL_TIMED_SPEF=$${side#*:}/6_final.spef \
	            > $(TOP_METAL_WORK)/timing_$${side%%:*}_$$corner.log 2>&1 \
	            || { tail -20 $(TOP_METAL_WORK)/timing_$${side%%:*}_$$corner.log; exit 1; }; \
	        grep -h '^top metal timing' $(TOP_METAL_WORK)/timing_$${side%%:*}_$$corner.log; \
	    done; \
	done

# Picture of the touched nets between the APB registers and the spare group
# (runs/top_revb_metal.png is made by this target)
TOP_METAL_PICTURE ?= $(TOP_METAL_WORK)/top_revb_metal.png

.PHONY: top-metal-picture
top-metal-picture: $(TOP_METAL_RESULT)/6_final.def
	cd $(TOP_METAL_WORK) && QT_QPA_PLATFORM=offscreen DEF=$(TOP_METAL_RESULT)/6_final.def \
	    PNG=$(abspath $(TOP_METAL_PICTURE)) WIDTH=900 AREA='0 195 90 245' \
	    NETS="$$(cat $(TOP_METAL_RESULT)/5_1_touched.txt)" EXTRA_LEFS=$(abspath $(TOP_REVB_SLICE)/vrf_slice.lef) \
	    openroad -gui -exit -no_init $(abspath scripts/metal_picture.tcl) > $(TOP_METAL_WORK)/picture.log 2>&1
	@test -s $(TOP_METAL_PICTURE) || { tail -20 $(TOP_METAL_WORK)/picture.log; exit 1; }

# The bench copy on revision B's RTL without the ID patch: the runs that read
# ID must fail (eight of the twelve read it), which shows that the bench
# copy checks the revision field.
TOP_METAL_BENCH_CHECKS := design,bench

.PHONY: top-metal-bench-fail-once
top-metal-bench-fail-once: $(TOP_METAL_WORK)/vrf_top_revb_metal.json $(TOP_REVB_RTL_DIR)/patched
	@mkdir -p $(TOP_METAL_FAULTS)
	sed 's|$(patsubst $(CURDIR)/%,%,$(TOP_METAL_RTL_DIR))/|$(patsubst $(CURDIR)/%,%,$(TOP_REVB_RTL_DIR))/|g' \
	    $(TOP_METAL_WORK)/vrf_top_revb_metal.json > $(TOP_METAL_FAULTS)/bench_fault.json
	sed -e 's|^design  = .*|design  = "$(patsubst $(CURDIR)/%,%,$(TOP_METAL_FAULTS))/bench_fault.json"|' \
	    -e 's|^name    = .*|name    = "vrf_top_revb_metal_bench_fault"|' \
	    signoff/vrf_top_revb_metal.toml > $(TOP_METAL_FAULTS)/bench_fault.toml
	$(call expect_fail,revision B's bench copy on the RTL without the ID patch,signoff run -j 4 \
	    $(TOP_METAL_FAULTS)/bench_fault.toml --only $(TOP_METAL_BENCH_CHECKS) --out $(BUILD)/signoff/metal_bench_fault \
	    > $(TOP_METAL_FAULTS)/bench_fault.log 2>&1)
	grep -q 'ID read 56520001' $(TOP_METAL_FAULTS)/bench_fault.log
	@echo "top-metal-bench-fail-once: the bench copy failed on the ID word of revision A"
