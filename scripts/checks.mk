# ============================================================================
# checks.mk : scan flush, four-state check and layout targets
# ============================================================================
# Needs flow/flow.mk, flow/top.mk and flow/views.mk first (SLICE_VIEWS,
# SLICE_RESULT, TOP_RESULT, FLOW_HOME, VIEWS_HOME, VIEW_CONFIGS). None of
# these targets builds a layout: each judges the files that stand, and fails
# on one that is missing.

CHECKS_BUILD   ?= $(or $(BUILD),build)/checks
CHECK_THREADS  ?= 4

SLICE_NETLIST  ?= $(SLICE_VIEWS)/vrf_slice.v
TOP_NETLIST    ?= $(TOP_RESULT)/6_final.v
SLICE_PLACED   ?= $(SLICE_RESULT)/3_place.def
SLICE_ROUTED   ?= $(SLICE_RESULT)/6_final.def
TOP_ROUTED     ?= $(TOP_RESULT)/6_final.def

ASAP7_LEF      := $(FLOW_HOME)/platforms/asap7/lef
ASAP7_NLDM     := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SLICE_LEFS     := $(ASAP7_LEF)/asap7_tech_1x_201209.lef \
                  $(foreach vt,L R SL,$(ASAP7_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                  $(ASAP7_LEF)/fakeregfile_128x64.lef
TOP_LEFS       := $(SLICE_LEFS) $(SLICE_VIEWS)/vrf_slice.lef

.PHONY: checks scan-flush-slice scan-flush-top xcheck-rtl xcheck-slices xcheck-netlist \
        targets-slice targets-top utilization-slice-routed \
        slvt-slice slvt-top channels-top aspect-top flat-timing eco-counts checks-revb checks-fail-once power-sources \
        spare-cells

checks: scan-flush-slice scan-flush-top xcheck-rtl xcheck-slices xcheck-netlist targets-slice targets-top \
        flat-timing eco-counts checks-revb spare-cells views-check power-sources

# ============================================================================
# Cell models
# ============================================================================
# Functional models of every cell of the three Vt flavours, read from the
# slow corner's Liberty. That leaves out the clock gate, whose model stands
# in sim/ with the macro's. Tap and fill cells get the kit's empty modules.
# The tie cells that the RTL instantiates also have a model in sim/, so
# their Liberty models are dropped to avoid a second definition.

CELL_LIBERTY   := $(filter-out %_FAKE.lib,$(wildcard $(foreach vt,LVT RVT SLVT, \
                  $(ASAP7_NLDM)/asap7sc7p5t_*_$(vt)_SS_nldm_*.lib*)))
CELL_MODELS    := $(CHECKS_BUILD)/models/asap7_cells.v
MODEL_LIST     := $(CHECKS_BUILD)/models/models.txt
SIM_CELLS      := $(basename $(notdir $(wildcard sim/TIE*_ASAP7_*.sv)))

$(CELL_MODELS): $(CELL_LIBERTY) $(wildcard sim/TIE*_ASAP7_*.sv)
	@mkdir -p $(@D)
	@test -n "$(CELL_LIBERTY)"
	@echo "cell models from $(words $(CELL_LIBERTY)) Liberty files"
	@TMPDIR=/tmp yosys -q -l $(@D)/models.log \
	    -p '$(foreach lib,$(CELL_LIBERTY),read_liberty -ignore_miss_func $(lib);) delete $(SIM_CELLS);' \
	    -p 'write_verilog -noattr $@'

PHYSICAL_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/empty.v

$(MODEL_LIST): $(CELL_MODELS) $(wildcard sim/*.sv) $(PHYSICAL_CELLS)
	realpath $^ > $@

# ============================================================================
# Scan flush
# ============================================================================

scan-flush-slice: $(MODEL_LIST)
	scripts/scan_flush.py vrf_slice $(CHECKS_BUILD)/scan_flush/vrf_slice $(MODEL_LIST) $(SLICE_NETLIST)

scan-flush-top: $(MODEL_LIST)
	scripts/scan_flush.py vrf_top $(CHECKS_BUILD)/scan_flush/vrf_top $(MODEL_LIST) \
	    $(TOP_NETLIST) $(SLICE_NETLIST)

# ============================================================================
# Four-state check after reset
# ============================================================================

XCHECK_RTL     := rtl/vrf_pkg.sv $(sort $(wildcard rtl/common/*.sv)) \
                  $(sort $(wildcard rtl/slice/*.sv)) $(sort $(wildcard rtl/top/*.sv))
XCHECK_TOP_RTL := rtl/vrf_pkg.sv $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/top/*.sv))

xcheck-rtl:
	scripts/xcheck.sh $(CHECKS_BUILD)/xcheck/rtl $(XCHECK_RTL) $(wildcard sim/*.sv)

# The top's RTL around the routed slice
xcheck-slices: $(CELL_MODELS)
	scripts/xcheck.sh $(CHECKS_BUILD)/xcheck/slices $(XCHECK_TOP_RTL) $(wildcard sim/*.sv) \
	    $(CELL_MODELS) $(SLICE_NETLIST)

xcheck-netlist: $(CELL_MODELS)
	scripts/xcheck.sh $(CHECKS_BUILD)/xcheck/netlist $(wildcard sim/*.sv) $(CELL_MODELS) \
	    $(PHYSICAL_CELLS) $(TOP_NETLIST) $(SLICE_NETLIST)

# ============================================================================
# Utilization, SLVT share, channels and aspect ratio
# ============================================================================

# One shell command: TARGET, label, DEF, LEF files, log name
check_target = mkdir -p $(CHECKS_BUILD)/targets; \
    TARGET=$(1) LABEL='$(2)' DEF=$(3) LEFS='$(4)' \
    openroad -exit -no_init -threads $(CHECK_THREADS) scripts/check_targets.tcl \
    > $(CHECKS_BUILD)/targets/$(5).log 2>&1; \
    grep -E ' (PASS|FAIL): ' $(CHECKS_BUILD)/targets/$(5).log \
    || echo "$(2) $(1) FAIL: no result, see $(CHECKS_BUILD)/targets/$(5).log"; \
    grep -q ' PASS: ' $(CHECKS_BUILD)/targets/$(5).log

# A DEF older than its database describes an earlier layout.
define fresh_def
	@if [ -f $(1) ] && [ -f $(basename $(1)).odb ] && [ $(basename $(1)).odb -nt $(1) ]; then \
	    echo "FAIL: $(1) is older than its database"; exit 1; fi
endef

utilization-slice-routed:
	$(call fresh_def,$(SLICE_ROUTED))
	@$(call check_target,utilization,vrf_slice routed,$(SLICE_ROUTED),$(SLICE_LEFS),slice_routed_utilization)

slvt-slice:
	$(call fresh_def,$(SLICE_ROUTED))
	@$(call check_target,slvt,vrf_slice routed,$(SLICE_ROUTED),$(SLICE_LEFS),slice_slvt)

slvt-top:
	$(call fresh_def,$(TOP_ROUTED))
	@$(call check_target,slvt,vrf_top routed,$(TOP_ROUTED),$(TOP_LEFS),top_slvt)

channels-top:
	$(call fresh_def,$(TOP_ROUTED))
	@$(call check_target,channels,vrf_top routed,$(TOP_ROUTED),$(TOP_LEFS),top_channels)

# The slice is sized for its routed utilization, so the placed slice
# stands about two points lower and is not judged.
targets-slice: utilization-slice-routed slvt-slice
aspect-top:
	$(call fresh_def,$(TOP_ROUTED))
	@$(call check_target,aspect,vrf_top routed,$(TOP_ROUTED),$(TOP_LEFS),top_aspect)

targets-top: slvt-top channels-top aspect-top

# The committed feed points of sign-off against the bumps of the floorplan
TOP_POWER_SOURCES := $(TOP_RESULT)/vrf_top.power_sources.toml

power-sources:
	python3 scripts/power_sources_check.py signoff/vrf_top_power.toml $(TOP_POWER_SOURCES)

# ============================================================================
# Flat timing
# ============================================================================
# The top's final netlist with the routed slice in each of its eight places,
# timed in mode func, one corner per session.

FLAT_BUILD     := $(CHECKS_BUILD)/flat_timing
FLAT_CORNERS   := slow typical fast
TOP_SPEF       ?= $(TOP_RESULT)/6_final.spef
SLICE_SPEF     ?= $(SLICE_VIEWS)/vrf_slice.spef
SLICE_SPEFS    := $(foreach slice,0 1 2 3 4 5 6 7,$(SLICE_SPEF))

# Lines that every corner's log must hold besides its verdict
FLAT_LINES     := 'reference vclk:' 'reference pclk:' 'annotation u_slice0:' 'annotation u_slice7:' \
                  'setup: worst' 'setup inside slices: worst' 'hold: worst' 'hold inside slices: worst' \
                  'hold path 1:' 'run time:'

# One shell command: corner, slice SPEF files in instance order, log file.
# The first session times the top with the slices' views for the reference
# registers of the port budgets, the second times it flat.
flat_env = FLAT_CORNER=$(1) FLAT_TOP_NETLIST=$(TOP_NETLIST) FLAT_TOP_SPEF=$(TOP_SPEF) \
    FLAT_SLICE_NETLIST=$(SLICE_NETLIST) FLAT_SLICE_SPEFS='$(2)' FLAT_LEFS='$(SLICE_LEFS)' \
    FLAT_LIB_DIR=$(ASAP7_NLDM) FLAT_MACRO_LIB=$(ASAP7_NLDM)/fakeregfile_128x64.lib \
    FLAT_SDC=constraints/vrf_top.sdc FLAT_SLICE_LEF=$(SLICE_VIEWS)/vrf_slice.lef \
    FLAT_SLICE_LIB=$(SLICE_VIEWS)/vrf_slice_$(1).lib FLAT_REFERENCE=$(basename $(3)).reference.tcl
flat_check = mkdir -p $(dir $(3)); rm -f $(basename $(3)).reference.tcl; \
    $(flat_env) FLAT_STEP=reference \
    $(OPENROAD_EXE) -exit -no_init -threads $(CHECK_THREADS) scripts/flat_timing.tcl \
        > $(basename $(3)).reference.log 2>&1 \
    || echo "flat timing $(1) FAIL: no reference registers, see $(basename $(3)).reference.log"; \
    $(flat_env) FLAT_STEP=flat \
    $(OPENROAD_EXE) -exit -no_init -threads $(CHECK_THREADS) scripts/flat_timing.tcl > $(3) 2>&1; \
    grep "^flat timing $(1) " $(3) || echo "flat timing $(1) FAIL: no result, see $(3)"; \
    complete=1; \
    for line in $(FLAT_LINES); do \
        grep -qF "flat timing $(1) $$line" $(3) \
        || { echo "flat timing $(1) FAIL: no line '$$line', see $(3)"; complete=0; }; \
    done; \
    [ $$complete = 1 ] && grep -q "^flat timing $(1) PASS: " $(3)

# Every corner runs, and the target fails after the last if any failed.
flat-timing:
	$(call fresh_def,$(TOP_NETLIST))
	$(call fresh_def,$(TOP_SPEF))
	@test -n "$(OPENROAD_EXE)" || { echo "flat timing FAIL: no timer"; exit 1; }
	@failed=; \
	for corner in $(FLAT_CORNERS); do \
	    start=$$(date +%s); \
	    ( $(call flat_check,$$corner,$(SLICE_SPEFS),$(FLAT_BUILD)/$$corner.log) ) || failed="$$failed $$corner"; \
	    echo "flat timing $$corner: session of $$(( $$(date +%s) - start )) s"; \
	done; \
	if [ -n "$$failed" ]; then echo "flat-timing: FAIL at$$failed"; exit 1; fi; \
	echo "flat-timing: PASS at every corner"

# ============================================================================
# Timing views against the layout
# ============================================================================
# Each gathered view's port arcs against the gathered layout it came from,
# timed at the same corner from its DEF and SPEF. Ports switch at 40 ps,
# clocks too, which is a grid point of the views' slew axes and within the
# kit's 60 ps clock slew limit. Outputs carry the constraints' loads.
#
# Each view is compared twice. Timed by the layout tool that wrote it, every
# arc must agree within 4 ps either way, which catches a view of another
# corner (40 ps or more off) and any arc the model writer drops or bends.
# Timed by the sign-off timer, an arc may be at most 4 ps optimistic, since
# an optimistic arc hides a miss at the integrating level. Its pessimism
# there is reported and not bounded: the layout tool takes the fastest state
# of the AO and OA cells' arcs on short paths where the sign-off timer takes
# a slower one (an AO32x1 at 20.5 ps against 35.4 ps at the slow corner), so
# hold requirements read about 15 ps pessimistic for each such cell on an
# input's shortest path (31.5 ps on apb_paddr[4], which has two). That costs
# hold buffers at the integrating level, never a miss.

VIEWS_CHECK_BUILD   := $(CHECKS_BUILD)/views_check
VIEWS_SLEW          := 40
VIEWS_BOUNDS        := --optimistic 4 --pessimistic 4
VIEWS_SIGNOFF_BOUNDS := --optimistic 4
# The integrating level's cell derates, as in both levels' constraints
VIEWS_DERATES       := --late 1.05 --early 0.95
VIEWS_TIMER         ?= $(OPENROAD_EXE)
VIEWS_SIGNOFF_TIMER ?= openroad

corner_code    = $(if $(filter slow,$(1)),SS,$(if $(filter fast,$(1)),FF,TT))
corner_cells   = $(foreach vt,LVT RVT SLVT,$(addprefix $(ASAP7_NLDM)/asap7sc7p5t_, \
                 AO_$(vt)_$(1)_nldm_211120.lib.gz INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
                 OA_$(vt)_$(1)_nldm_211120.lib.gz SEQ_$(vt)_$(1)_nldm_220123.lib \
                 SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz))

VIEWS_DESIGN_vrf_slice      := vrf_slice
VIEWS_DESIGN_vrf_slice_revb := vrf_slice
VIEWS_DESIGN_vrf_top        := vrf_top
VIEWS_DESIGN_vrf_top_revb   := vrf_top
VIEWS_DESIGN_vrf_top_revb_metal := vrf_top
# The slices inside each top
VIEWS_SLICE_vrf_top         := vrf_slice
VIEWS_SLICE_vrf_top_revb    := vrf_slice_revb
VIEWS_SLICE_vrf_top_revb_metal := vrf_slice_revb

# Inputs with setup and hold arcs, and outputs with clock to output arcs
VIEWS_INPUTS_vrf_slice      := lane_* net_cmd_*
VIEWS_OUTPUTS_vrf_slice     := lane_* net_*
VIEWS_INPUTS_vrf_top        := lane* cmd_* apb_*
VIEWS_OUTPUTS_vrf_top       := lane* cmd_* apb_*

# One shell command: configuration, corner, timer, file stem, bounds
views_check = folder=$(VIEWS_HOME)/$(1); work=$(VIEWS_CHECK_BUILD)/$(1); design=$(VIEWS_DESIGN_$(1)); \
    mkdir -p $$work; rm -f $$work/$(4).tsv; \
    VIEWS_CORNER=$(2) VIEWS_DEF=$$folder/$$design.def VIEWS_SPEF=$$folder/$${design}_$(2).spef \
    VIEWS_LEFS='$(SLICE_LEFS) $(if $(VIEWS_SLICE_$(1)),$(VIEWS_HOME)/$(VIEWS_SLICE_$(1))/vrf_slice.lef)' \
    VIEWS_LIBS='$(call corner_cells,$(call corner_code,$(2))) $(if $(VIEWS_SLICE_$(1)), \
        $(VIEWS_HOME)/$(VIEWS_SLICE_$(1))/vrf_slice_$(2).lib,$(ASAP7_NLDM)/fakeregfile_128x64.lib)' \
    VIEWS_SDC=constraints/$$design.sdc VIEWS_SLEW=$(VIEWS_SLEW) \
    VIEWS_INPUTS='$(VIEWS_INPUTS_$(VIEWS_DESIGN_$(1)))' VIEWS_OUTPUTS='$(VIEWS_OUTPUTS_$(VIEWS_DESIGN_$(1)))' \
    VIEWS_OUT=$$work/$(4).tsv \
    $(3) -exit -no_init -threads $(CHECK_THREADS) scripts/views_timing.tcl > $$work/$(4).log 2>&1; \
    grep -h '^views timing' $$work/$(4).log; \
    python3 scripts/views_check.py $(1)/$(4) $$folder/$${design}_$(2).lib $$work/$(4).tsv \
        --slew $(VIEWS_SLEW) $(5) $(VIEWS_DERATES) 2>&1

# Every configuration and corner runs, and the target fails after the last
# if any failed.
.PHONY: views-check views-check-fail-once
views-check:
	@failed=; \
	$(foreach config,$(VIEW_CONFIGS),$(foreach corner,$(VIEW_CORNERS), \
	    start=$$(date +%s); \
	    ( $(call views_check,$(config),$(corner),$(VIEWS_TIMER),$(corner),$(VIEWS_BOUNDS)) ) \
	        || failed="$$failed $(config)/$(corner)"; \
	    ( $(call views_check,$(config),$(corner),$(VIEWS_SIGNOFF_TIMER),$(corner)_signoff,$(VIEWS_SIGNOFF_BOUNDS)) ) \
	        || failed="$$failed $(config)/$(corner)_signoff"; \
	    echo "views check $(config)/$(corner): session of $$(( $$(date +%s) - start )) s"; )) \
	if [ -n "$$failed" ]; then echo "views-check: FAIL at$$failed"; exit 1; fi; \
	echo "views-check: PASS for every configuration and corner"

# Each comparison on a bad input: arcs of one pin swapped, the other
# corner's layout, and a view cut short
VIEWS_FAULTS := $(CHECKS_BUILD)/faults/views

views-check-fail-once:
	@mkdir -p $(VIEWS_FAULTS)
	test -f $(VIEWS_CHECK_BUILD)/vrf_slice/slow.tsv -a -f $(VIEWS_CHECK_BUILD)/vrf_slice/fast.tsv
	sed '/pin("lane_rd0_valid")/,/pin("lane_rd1_ready")/ { s/setup_rising/swapped/; s/hold_rising/setup_rising/; s/swapped/hold_rising/ }' \
	    $(VIEWS_HOME)/vrf_slice/vrf_slice_slow.lib > $(VIEWS_FAULTS)/swapped.lib
	! cmp -s $(VIEWS_HOME)/vrf_slice/vrf_slice_slow.lib $(VIEWS_FAULTS)/swapped.lib
	$(call expect_fail,views check with one pin's setup and hold swapped,\
	    python3 scripts/views_check.py fault $(VIEWS_FAULTS)/swapped.lib $(VIEWS_CHECK_BUILD)/vrf_slice/slow.tsv \
	    --slew $(VIEWS_SLEW) $(VIEWS_BOUNDS) $(VIEWS_DERATES) > $(VIEWS_FAULTS)/swapped.log 2>&1)
	grep -q 'miss: lane_rd0_valid hold_' $(VIEWS_FAULTS)/swapped.log
	$(call expect_fail,views check of the slow view against the fast layout,\
	    python3 scripts/views_check.py fault $(VIEWS_HOME)/vrf_slice/vrf_slice_slow.lib \
	    $(VIEWS_CHECK_BUILD)/vrf_slice/fast.tsv --slew $(VIEWS_SLEW) $(VIEWS_BOUNDS) $(VIEWS_DERATES))
	$(call expect_fail,views check of the slow view against the fast layout with pessimism unbounded,\
	    python3 scripts/views_check.py fault $(VIEWS_HOME)/vrf_slice/vrf_slice_slow.lib \
	    $(VIEWS_CHECK_BUILD)/vrf_slice/fast.tsv --slew $(VIEWS_SLEW) $(VIEWS_SIGNOFF_BOUNDS) $(VIEWS_DERATES))
	head -c 1000000 $(VIEWS_HOME)/vrf_slice/vrf_slice_slow.lib > $(VIEWS_FAULTS)/short.lib
	$(call expect_fail,views check of a view cut short,\
	    python3 scripts/views_check.py fault $(VIEWS_FAULTS)/short.lib $(VIEWS_CHECK_BUILD)/vrf_slice/slow.tsv \
	    --slew $(VIEWS_SLEW) $(VIEWS_BOUNDS) $(VIEWS_DERATES))
	@echo "views-check-fail-once: the views check failed on every bad input"

# ============================================================================
# Clock arrival at the port registers
# ============================================================================
# Insertion delay and skew at the registers behind each group of ports, from
# each gathered layout at each corner, with the clock port switching at the
# views' slew. The clock pins of the macros behind a group (the banks in the
# slice, the slices in the top) are listed apart. A slice register's
# insertion at the top is the slice pin's plus the slice's own.

PORT_CLOCKS_BUILD := $(CHECKS_BUILD)/port_clocks
PORT_CONFIGS      ?= $(VIEW_CONFIGS)
PORT_GROUPS_vrf_slice := lane {lane_*} command {net_cmd_*} pass {net_pass_* net_out_data*}
PORT_GROUPS_vrf_top   := lane {lane*} command {cmd_*} apb {apb_*}

# One shell command: configuration, corner
port_clocks = folder=$(VIEWS_HOME)/$(1); design=$(VIEWS_DESIGN_$(1)); mkdir -p $(PORT_CLOCKS_BUILD); \
    VIEWS_CORNER=$(2) VIEWS_DEF=$$folder/$$design.def VIEWS_SPEF=$$folder/$${design}_$(2).spef \
    VIEWS_LEFS='$(SLICE_LEFS) $(if $(VIEWS_SLICE_$(1)),$(VIEWS_HOME)/$(VIEWS_SLICE_$(1))/vrf_slice.lef)' \
    VIEWS_LIBS='$(call corner_cells,$(call corner_code,$(2))) $(if $(VIEWS_SLICE_$(1)), \
        $(VIEWS_HOME)/$(VIEWS_SLICE_$(1))/vrf_slice_$(2).lib,$(ASAP7_NLDM)/fakeregfile_128x64.lib)' \
    VIEWS_SDC=constraints/$$design.sdc VIEWS_SLEW=$(VIEWS_SLEW) \
    PORT_LABEL='$(1) $(2)' PORT_GROUPS='$(PORT_GROUPS_$(VIEWS_DESIGN_$(1)))' \
    PORT_BLOCKS='$(if $(VIEWS_SLICE_$(1)),vrf_slice,fakeregfile_128x64)' \
    $(VIEWS_TIMER) -exit -no_init -threads $(CHECK_THREADS) scripts/port_clocks.tcl \
        > $(PORT_CLOCKS_BUILD)/$(1)_$(2).log 2>&1; status=$$?; \
    grep -E '^($(1) |port clocks)' $(PORT_CLOCKS_BUILD)/$(1)_$(2).log; \
    [ $$status = 0 ] && grep -q '^port clocks .*: done' $(PORT_CLOCKS_BUILD)/$(1)_$(2).log

.PHONY: port-clocks
port-clocks:
	@failed=; \
	printf '%-28s %-13s %5s %8s %8s %8s %8s\n' level group pins 'min ps' 'mean ps' 'max ps' 'skew ps'; \
	$(foreach config,$(PORT_CONFIGS),$(foreach corner,$(VIEW_CORNERS), \
	    ( $(call port_clocks,$(config),$(corner)) ) || failed="$$failed $(config)/$(corner)"; )) \
	if [ -n "$$failed" ]; then echo "port-clocks: FAIL at$$failed"; exit 1; fi

# ============================================================================
# Spare cells
# ============================================================================
# Each level's spare gates by kind and place, in both revisions, with the
# count that no ECO has taken. The list reads the routed databases as they
# stand and builds nothing.

SPARE_BUILD := $(CHECKS_BUILD)/spare_cells
SPARE_DBS   := vrf_slice=$(SLICE_RESULT)/6_final.odb vrf_slice_revb=$(REVB_RESULT)/6_final.odb \
               vrf_top=$(TOP_RESULT)/6_final.odb vrf_top_revb=$(TOP_REVB_RESULT)/6_final.odb \
               vrf_top_revb_metal=$(TOP_METAL_RESULT)/6_final.odb

# One shell command: label, database, log file
spare_cells = mkdir -p $(dir $(3)); \
    SPARE_LABEL=$(1) SPARE_DB=$(2) $(OPENROAD_EXE) -exit -no_init -threads $(CHECK_THREADS) \
        scripts/spare_cells.tcl > $(3) 2>&1; \
    grep "^spare cells $(1)" $(3) || echo "spare cells $(1) FAIL: no result, see $(3)"; \
    grep -q "^spare cells $(1): " $(3) && ! grep -q "^spare cells $(1) FAIL" $(3)

spare-cells:
	@test -n "$(OPENROAD_EXE)" || { echo "spare cells FAIL: no layout tool"; exit 1; }
	@failed=; \
	for entry in $(SPARE_DBS); do \
	    label=$${entry%%=*}; \
	    ( $(call spare_cells,$$label,$${entry#*=},$(SPARE_BUILD)/$$label.log) ) || failed="$$failed $$label"; \
	done; \
	if [ -n "$$failed" ]; then echo "spare-cells: FAIL at$$failed"; exit 1; fi

# ============================================================================
# Each check on a bad input
# ============================================================================
# Passes only when every check fails on its broken copy.

FAULTS := $(CHECKS_BUILD)/faults

define expect_fail
	@echo "expect FAIL: $(1)"
	@if $(2); then echo "checks-fail-once: $(1) passed a bad input"; exit 1; fi
endef

checks-fail-once: $(MODEL_LIST)
	@mkdir -p $(FAULTS)
	python3 tests/cases/scan_faults.py si $(SLICE_NETLIST) $(FAULTS)/vrf_slice_si.v
	$(call expect_fail,scan flush with a reconnected scan input,scripts/scan_flush.py vrf_slice $(FAULTS)/flush_si $(MODEL_LIST) $(FAULTS)/vrf_slice_si.v)
	python3 tests/cases/scan_faults.py se $(SLICE_NETLIST) $(FAULTS)/vrf_slice_se.v
	$(call expect_fail,scan flush with a scan enable tied low,scripts/scan_flush.py vrf_slice $(FAULTS)/flush_se $(MODEL_LIST) $(FAULTS)/vrf_slice_se.v)

	rm -rf $(FAULTS)/rtl && cp -r rtl $(FAULTS)/rtl
	sed -i "/valid_q *<= 2'b00;/d" $(FAULTS)/rtl/slice/vrf_lane_skid.sv
	! cmp -s rtl/slice/vrf_lane_skid.sv $(FAULTS)/rtl/slice/vrf_lane_skid.sv
	$(call expect_fail,four-state check with a skid buffer left unreset,scripts/xcheck.sh $(FAULTS)/xcheck $(patsubst rtl/%,$(FAULTS)/rtl/%,$(XCHECK_RTL)) $(wildcard sim/*.sv))

	sed -E 's/^(\s*- \S+ )INVx1_ASAP7_75t_R /\1INVx11_ASAP7_75t_R /' $(SLICE_ROUTED) > $(FAULTS)/slice_dense.def
	$(call expect_fail,utilization with enlarged inverters,$(call check_target,utilization,fault,$(FAULTS)/slice_dense.def,$(SLICE_LEFS),fault_utilization))
	sed -E 's/^(\s*- \S+ \w+)_ASAP7_75t_R /\1_ASAP7_75t_SL /' $(SLICE_ROUTED) > $(FAULTS)/slice_slvt.def
	$(call expect_fail,SLVT share with every RVT cell made SLVT,$(call check_target,slvt,fault,$(FAULTS)/slice_slvt.def,$(SLICE_LEFS),fault_slvt))
	$(call expect_fail,SLVT share of a missing DEF,$(call check_target,slvt,fault,$(FAULTS)/missing.def,$(SLICE_LEFS),fault_missing))
	awk '$$1 == "-" && $$2 == "u_slice7" && $$6 == "(" { $$7 += 5000 } { print }' $(TOP_ROUTED) \
	    > $(FAULTS)/top_wide.def
	$(call expect_fail,channel width with the east slice moved 5 um,$(call check_target,channels,fault,$(FAULTS)/top_wide.def,$(TOP_LEFS),fault_channels))
	awk '$$1 == "DIEAREA" { $$8 += 100000 } { print }' $(TOP_ROUTED) > $(FAULTS)/top_tall.def
	$(call expect_fail,aspect ratio with the die 100 um taller,$(call check_target,aspect,fault,$(FAULTS)/top_tall.def,$(TOP_LEFS),fault_aspect))
	awk '/^\*D_NET/ && nets++ { exit } { print }' $(SLICE_SPEF) > $(FAULTS)/vrf_slice_one_net.spef
	$(call expect_fail,flat timing with one net of u_slice3 annotated,$(call flat_check,slow,$(wordlist 1,3,$(SLICE_SPEFS)) $(FAULTS)/vrf_slice_one_net.spef $(wordlist 5,8,$(SLICE_SPEFS)),$(FAULTS)/flat_one_net.log))
	grep -q 'FAIL: unannotated nets in u_slice3;' $(FAULTS)/flat_one_net.log
	awk '$$1 == "COMPONENTS" { $$2 += 251; inside = 1 } $$1 == "END" { inside = 0 } \
	    inside && $$1 == "-" && $$3 !~ /^(DECAP|FILLER|TAPCELL)/ && $$NF == ";" && added < 251 { \
	        print; $$2 = "eco_fault_" $$2; added++ } { print }' $(TOP_REVB_RESULT)/6_final.def \
	    > $(FAULTS)/top_revb_added.def
	$(call expect_fail,top ECO count with 251 cells added,python3 scripts/top_eco_count.py $(TOP_ROUTED) \
	    $(FAULTS)/top_revb_added.def $(TOP_REVB_MAX_CELLS) $(TOP_REVB_MAX_GATES) > $(FAULTS)/top_eco_count.log)
	grep -q 'over its budget' $(FAULTS)/top_eco_count.log
	$(call expect_fail,spare cells of the floorplan before the spares are placed,$(call spare_cells,fault,$(SLICE_RESULT)/2_floorplan.odb,$(FAULTS)/spare_cells.log))
	sed -E 's/\["M9", [0-9.]+, [0-9.]+\], //' signoff/vrf_top_power.toml > $(FAULTS)/vrf_top_power.toml
	$(call expect_fail,power sources with one feed point of each rail left out,python3 scripts/power_sources_check.py \
	    $(FAULTS)/vrf_top_power.toml $(TOP_POWER_SOURCES))
	python3 scripts/top_eco_cones.py tests/cases/eco_cones_clone/old_good.v tests/cases/eco_cones_clone/new.v \
	    $(FAULTS)/clone_good.patch $(TOP_REVB_LIBS) | grep ' 0 with a changed function' > /dev/null
	$(call expect_fail,cone search with a clock gate clone on another enable,python3 scripts/top_eco_cones.py \
	    tests/cases/eco_cones_clone/old_bad.v tests/cases/eco_cones_clone/new.v $(FAULTS)/clone_bad.patch \
	    $(TOP_REVB_LIBS) | grep ' 0 with a changed function' > /dev/null)
	$(MAKE) --no-print-directory top-metal-fail-once top-metal-bench-fail-once
	@echo "checks-fail-once: every check failed on its bad input"

# ============================================================================
# ECO cell counts
# ============================================================================
# Revision B's cells added and moved at each level, against its budget

eco-counts: slice-revb-count top-revb-count top-metal-count top-metal-compare

# ============================================================================
# Revision B
# ============================================================================
# The scan flush and flat timing again, on revision B's netlists and views.
# Revision B's top is the layout of its metal step, the one handed off.

REVB_CHECK_FILES = CHECKS_BUILD=$(CHECKS_BUILD)/revb TOP_RESULT=$(TOP_METAL_RESULT) \
    TOP_NETLIST=$(TOP_METAL_RESULT)/6_final.v TOP_SPEF=$(TOP_METAL_RESULT)/6_final.spef \
    SLICE_VIEWS=$(REVB_VIEWS) SLICE_NETLIST=$(REVB_VIEWS)/vrf_slice.v SLICE_SPEF=$(REVB_VIEWS)/vrf_slice.spef

# The SLVT share of both routed revision B layouts is judged too.
checks-revb:
	$(MAKE) --no-print-directory -k scan-flush-slice scan-flush-top flat-timing slvt-slice slvt-top \
	    $(REVB_CHECK_FILES) SLICE_ROUTED=$(REVB_RESULT)/6_final.def TOP_ROUTED=$(TOP_METAL_RESULT)/6_final.def
