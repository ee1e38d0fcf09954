# ============================================================================
# top_views.tcl : one corner's timing view of the top, and its abstract
# ============================================================================
# Run with exactly one corner in CORNERS, as for the slice: with several
# corners loaded, the fast view would get the slow corner's clock to output.

set corner $::env(CORNERS)
if {[llength $corner] != 1} {
    error "top_views: one corner expected, got '$corner'"
}

# The corner's cells and the slices' view of the same corner
foreach library $::env([string toupper $corner]_LIB_FILES) {
    read_liberty $library
}
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(RESULTS_DIR)/6_final.spef

# Functional mode from the built tree, without port drivers, because the
# model would count the clock ports' drivers into every arc.
set ::clock_tree_built 1
set ::SIGNOFF_MODE func
set ::env(SDC_NO_DRIVERS) 1
read_sdc $::env(TOP_SDC_FILE)
set_propagated_clock [all_clocks]

report_checks -path_delay min_max -format end -group_path_count 1
write_timing_model $::env(TOP_VIEWS)/vrf_top_$corner.lib

if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $::env(TOP_VIEWS)/vrf_top.lef
}
