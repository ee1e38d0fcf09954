# ============================================================================
# slice_views.tcl : one corner's timing view, and the abstract
# ============================================================================
# Run with exactly one corner in CORNERS. With several corners loaded, the
# fast view would get the slow corner's clock-to-output and hide hold misses
# at the top.

set corner $::env(CORNERS)
if {[llength $corner] != 1} {
    error "slice_views: one corner expected, got '$corner'"
}

foreach library $::env([string toupper $corner]_LIB_FILES) {
    read_liberty $library
}
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(RESULTS_DIR)/6_final.spef

# Functional mode with scan_en free (mode layout), timed from the built tree,
# so that the view carries the setup and hold of scan_en at its pin for the
# top's mode shift. The port drivers stay out, because the model would count
# the clock port's driver into every arc.
set ::clock_tree_built 1
set ::SIGNOFF_MODE layout
set ::env(SDC_NO_DRIVERS) 1
read_sdc $::env(SLICE_SDC_FILE)
set_propagated_clock [all_clocks]

report_checks -path_delay min_max -format end -group_path_count 1
write_timing_model $::env(SLICE_VIEWS)/vrf_slice_$corner.lib

if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $::env(SLICE_VIEWS)/vrf_slice.lef
}
