# ============================================================================
# config.mk : top layout settings by flow stage
# ============================================================================

TOP_FLOW_DIR   := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR    := $(abspath $(TOP_FLOW_DIR)/../..)
FLOW_SCRIPTS   := $(PROJECT_DIR)/flow/scripts

# ============================================================================
# Design
# ============================================================================

export DESIGN_NAME         = vrf_top
export DESIGN_NICKNAME     = vrf_top
export PLATFORM            = asap7
export ASAP7_USE_VT        = RVT LVT SLVT

# The netlist comes from the project's own synthesis step, with the slices
# left as instances of the hardened block.
export SYNTH_NETLIST_FILES ?= $(PROJECT_DIR)/build/flow/synth/vrf_top/vrf_top.v
export SDC_FILE            = $(PROJECT_DIR)/constraints/vrf_top.sdc
export TOP_SDC_FILE        = $(SDC_FILE)
export SIGNOFF_MODE        = layout

# Slice views from the slice's own flow; flow/top.mk passes their paths.
export SLICE_LEF           ?= $(PROJECT_DIR)/build/flow/vrf_slice/views/vrf_slice.lef
export SLICE_LIB_SLOW      ?= $(PROJECT_DIR)/build/flow/vrf_slice/views/vrf_slice_slow.lib
export SLICE_LIB_FAST      ?= $(PROJECT_DIR)/build/flow/vrf_slice/views/vrf_slice_fast.lib
export SLICE_GDS           ?= $(PROJECT_DIR)/build/flow/vrf_slice/views/vrf_slice.gds

export ADDITIONAL_LEFS     = $(SLICE_LEF)
export ADDITIONAL_LIBS     = $(SLICE_LIB_SLOW)

# Clock wires are estimated on M5, where the trunk and the tree are routed.
export LAYER_PARASITICS_FILE = $(FLOW_SCRIPTS)/top_rc.tcl

# ============================================================================
# Corners
# ============================================================================

export CORNER              = WC
export CORNERS             = slow fast
export SLOW_LIB_FILES      = $(WC_NLDM_LIB_FILES) $(SLICE_LIB_SLOW)
export FAST_LIB_FILES      = $(BC_NLDM_LIB_FILES) $(SLICE_LIB_FAST)

# Flops without a scan twin stay barred in every repair.
export DONT_USE_CELLS      = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL*

# ============================================================================
# Floorplan
# ============================================================================

# Outline in microns, snapped to the site and track grids by top_geometry.tcl
export TOP_END_WIDTH       = 30
export TOP_CHANNEL_WIDTH   = 10
export TOP_SOUTH_MARGIN    = 5
export TOP_BAND_GAP        = 5

# The spine band's height is set by the channel-density check at the densest
# cut (runs/top_density.rst): about 1,100 control wires join the 1,024 data
# wires there, so the band is taller than the 75 um first estimate. The wider
# slice's placement put up to 2,365 signals on one cut, which 116 um did not
# hold with a third in reserve.
export TOP_BAND_HEIGHT     = 120

export PRE_FLOORPLAN_TCL   = $(FLOW_SCRIPTS)/top_size.tcl
export FOOTPRINT_TCL       = $(FLOW_SCRIPTS)/top_pins.tcl
export POST_FLOORPLAN_TCL  = $(FLOW_SCRIPTS)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/top_slices.tcl
export MACRO_PLACE_HALO    = 1.08 1.08
export TAPCELL_TCL         = $(FLOW_SCRIPTS)/top_taps.tcl
export PDN_TCL             = $(FLOW_SCRIPTS)/top_pdn.tcl
export POST_PDN_TCL        = $(FLOW_SCRIPTS)/top_bumps.tcl

# Bumps on a square pitch per rail, the two rails staggered by half of it
export TOP_BUMP_PITCH      = 50
export TOP_BUMP_PAD        = 16

# Signals route up to M7, the top's only layer over the slices. M8 and M9
# carry the supply mesh alone.
export MIN_ROUTING_LAYER   = M2
export MAX_ROUTING_LAYER   = M7

# ============================================================================
# Placement
# ============================================================================

export NUM_CORES           = 8
export PLACE_DENSITY       = 0.55
export GPL_TIMING_DRIVEN   = 1
export GPL_ROUTABILITY_DRIVEN = 1
# Spine stages 3 to 5 in the two middle columns, which halves the longest
# network link; 0 keeps every stage above its own slice.
export TOP_INNER_AT_CENTRE = 1
# Clock gates whose registers spread wider than this (um) are cloned per
# column, so that the tree need not balance one gate's leaves across the
# band (runs/top_reshape.rst, run W5); 0 keeps every gate whole.
export TOP_GATE_SPLIT      = 150
export PRE_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/top_spine.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/top_post_place.tcl

# Scan bits 0 to 31 are the slices' chains. The top's own chains follow,
# vclk first, at most 2,000 flops each.
export TOP_SCAN_FIRST_BIT  = 32
export TOP_SCAN_VCLK_CHAINS = 7
export TOP_SCAN_PCLK_CHAINS = 1

# ============================================================================
# Clock tree
# ============================================================================

# The trunk to the slices is built at placement. The tree builder only gets
# the nets below the trunk's top tap, pclk and the gated nets.
export PRE_CTS_TCL         = $(FLOW_SCRIPTS)/top_clock_nets.tcl
export POST_CTS_TCL        = $(FLOW_SCRIPTS)/top_post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
# Hold is repaired at the tree and at global route with a small margin, and
# again on extracted wires after routing, where the constraints are read
# afresh so that the port budgets count from the register nearest the mean
# on the routed top (runs/top_layout_02.rst). A 20 ps margin at the tree
# stage added 10,192 hold buffers, mostly on the scan paths, and cost setup.
export HOLD_SLACK_MARGIN   = 10
export TOP_HOLD_MARGIN     = 10
export TOP_SETUP_MARGIN    = 12

# ============================================================================
# Routing and finishing
# ============================================================================

# The slices' own layout is merged into the GDS. Their banks' macro has no
# layout of its own.
export ADDITIONAL_GDS      = $(SLICE_GDS)
export GDS_ALLOW_EMPTY     = fakeregfile.*

export SKIP_REPORT_METRICS = 1

# The final report's grid analysis needs a resistance on the mesh layers.
export PRE_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)/top_final_rc.tcl

# ============================================================================
# ECO
# ============================================================================

# Hold at the fast corner alone, as sign-off times it (top_eco_hold.tcl).
# Sign-off read the lane inputs' hold 3.5 ps worse than this extraction, and
# with the denser supply grid a 5 ps margin left 2.3 ps of hold misses. On
# the wider top it read the spine's outputs into the slices up to 12.5 ps
# worse (10.2 ps here, -2.1 ps at sign-off), so the margin is 20 ps, and a
# second round mends what the first round's rerouting moved (flow/top.mk). A
# margin of 25 ps in one round took 3,013 delay cells and left the same
# endpoint at 10.7 ps.
export TOP_ECO_HOLD_MARGIN = 20
export TOP_ECO_SETUP_KEEP  = 3
# Setup margin of revision B's class-order paths, timed on revision A
export TOP_ECO_CLASS_MARGIN = 10
# Setup after the hold rounds. The routed repair stops a few ps over zero on
# its own extraction. Sign-off read the clock trunk to the far east slice
# 9.5 ps slower, so its pass-ready path into the spine's launch gate, +9.7 ps
# here, read -0.6 ps there, and the margin is 12 ps.
export TOP_ECO_SETUP_MARGIN = 12
