# ============================================================================
# slice_post_cts.tcl : banks and chains on the built tree, then repair
# ============================================================================
# The constraints are read again with the tree built, so that the port
# budgets count from the registers' mean clock arrival.

set script_dir [file dirname [info script]]
source $script_dir/macro_clock_attach.tcl
source $script_dir/scan_order.tcl

set ::clock_tree_built 1
read_sdc $::env(SLICE_SDC_FILE)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
