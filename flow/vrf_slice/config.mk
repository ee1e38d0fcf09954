# ============================================================================
# config.mk : lane slice layout settings by flow stage
# ============================================================================

SLICE_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR    := $(abspath $(SLICE_FLOW_DIR)/../..)
FLOW_SCRIPTS   := $(PROJECT_DIR)/flow/scripts

# ============================================================================
# Design
# ============================================================================

export DESIGN_NAME         = vrf_slice
export DESIGN_NICKNAME     = vrf_slice
export PLATFORM            = asap7
export ASAP7_USE_VT        = RVT LVT SLVT

# The netlist comes from the project's own synthesis step.
export SYNTH_NETLIST_FILES ?= $(PROJECT_DIR)/build/flow/synth/vrf_slice/vrf_slice.v
export SDC_FILE            = $(PROJECT_DIR)/constraints/vrf_slice.sdc
export SLICE_SDC_FILE      = $(SDC_FILE)
export SIGNOFF_MODE        = layout

export ADDITIONAL_LEFS     = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS     = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export GDS_ALLOW_EMPTY     = fakeregfile.*

# Clock wires are estimated on M5, where the tree is routed.
export LAYER_PARASITICS_FILE = $(FLOW_SCRIPTS)/slice_rc.tcl

# ============================================================================
# Corners
# ============================================================================

export CORNER              = WC
export CORNERS             = slow fast
export SLOW_LIB_FILES      = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES      = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export TYPICAL_LIB_FILES   = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Flops without a scan twin stay barred in every repair.
export DONT_USE_CELLS      = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL*

# ============================================================================
# Floorplan
# ============================================================================

# Core width from the top's row of eight slices and its aspect ratio of
# about three to one (doc/plan.rst section 9), height from the area. The
# clock tree, hold buffers and repair grow the cells by about 15% from
# synthesis to routing, and the utilization target holds for the routed slice.
export SLICE_CORE_WIDTH    = 89.8
export SLICE_UTILIZATION   = 0.46
export SLICE_ROUTED_GROWTH = 1.15

# Core M5 straps, shared by the grid and the pin placement
export SLICE_STRAP_WIDTH   = 0.120
export SLICE_STRAP_PITCH   = 2.7
export SLICE_STRAP_OFFSET  = 2.7

export PRE_FLOORPLAN_TCL   = $(FLOW_SCRIPTS)/slice_size.tcl
export FOOTPRINT_TCL       = $(FLOW_SCRIPTS)/slice_pins.tcl
export POST_FLOORPLAN_TCL  = $(FLOW_SCRIPTS)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/slice_macros.tcl
export MACRO_PLACE_HALO    = 1.0 1.0
export TAPCELL_TCL         = $(FLOW_SCRIPTS)/slice_taps.tcl
export PDN_TCL             = $(FLOW_SCRIPTS)/slice_pdn.tcl

export MIN_ROUTING_LAYER   = M2
export MAX_ROUTING_LAYER   = M6

# ============================================================================
# Placement
# ============================================================================

export NUM_CORES           = 8
export PLACE_DENSITY       = 0.62
export GPL_TIMING_DRIVEN   = 1
export GPL_ROUTABILITY_DRIVEN = 1
export BUFFER_PORTS_ARGS   = -buffer_cell BUFx4_ASAP7_75t_R
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/slice_post_place.tcl

# ============================================================================
# Clock tree
# ============================================================================

export PRE_CTS_TCL         = $(FLOW_SCRIPTS)/macro_clock_detach.tcl
export POST_CTS_TCL        = $(FLOW_SCRIPTS)/slice_post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1

# Setup repair leaves the built tree as it is.
export SKIP_LAST_GASP      = 1

# Hold keeps 10 ps for flat timing at the top and 5 ps for the flow's
# estimate. Setup keeps 15 ps, which evening out the routed tree takes back.
# The routing stage repairs again with the same margins.
export SLICE_HOLD_MARGIN   = 15
export SLICE_SETUP_MARGIN  = 15
export HOLD_SLACK_MARGIN   = $(SLICE_HOLD_MARGIN)
export SETUP_SLACK_MARGIN  = $(SLICE_SETUP_MARGIN)

# ============================================================================
# Routing and finishing
# ============================================================================

export SKIP_REPORT_METRICS = 1
