# ============================================================================
# top_grt_paths.tcl : the top's worst setup paths at global route
# ============================================================================
# Times the globally routed top (5_1_grt.odb) at the slow corner from the
# global routes' parasitics, so that a path class that remains can be found
# and mended at its cause before detailed routing. Writes the worst 20
# setup paths, one per endpoint, and a one-line summary of each.

set corner $::env(CORNERS)
if {[llength $corner] != 1} {
    error "top_grt_paths: one corner expected, got '$corner'"
}
foreach library $::env([string toupper $corner]_LIB_FILES) {
    read_liberty $library
}
read_db $::env(RESULTS_DIR)/5_1_grt.odb
source $::env(LAYER_PARASITICS_FILE)

set ::clock_tree_built 1
set ::SIGNOFF_MODE func
read_sdc $::env(TOP_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing

set out $::env(TOP_GRT_PATHS)
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
    -fields {fanout cap slew} -digits 1 > $out.rpt
set summary [open $out.txt w]
foreach path [find_timing_paths -path_delay max -group_path_count 20 -endpoint_path_count 1] {
    puts $summary [format "%8.1f  %s -> %s" \
        [expr {[get_property $path slack] * 1.0}] \
        [get_full_name [get_property $path startpoint]] \
        [get_full_name [get_property $path endpoint]]]
}
close $summary
puts "top_grt_paths: worst setup slack [format %.1f [sta::worst_slack_cmd max]]"
