# ============================================================================
# top_clock_nets.tcl : the tree below the trunk, gated branches balanced
# ============================================================================
# The vclk trunk to the slices and the tap of the top's registers are built
# at placement (top_trunk.tcl) and held with dont_touch, so the tree builder
# starts from the clock ports, keeps the trunk and builds below the tap and
# below every clock gate in one tree. Trees built net by net from a list of
# nets leave the gated branches unbalanced: the branches of the wide
# registers' clock gates then came up to 325 ps after the ungated registers,
# and hold repair ran out of buffers on the scan paths between them.

set block [ord::get_db_block]

set root [$block findNet vclk_trunk_root]
set tap  [$block findInst vclk_top_tap_buffer]
if {$root eq "NULL" || ![$root isDoNotTouch] || $tap eq "NULL" || ![$tap isDoNotTouch]} {
    error "top_clock_nets: the trunk's root net or the tap buffer is missing or not held"
}

set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets]
puts "top clock nets: the tree is built from the clock ports, the trunk is kept"
