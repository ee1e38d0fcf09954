# ============================================================================
# top_revb_timing.tcl : selector loop slack on a routed top
# ============================================================================

define_corners slow fast
foreach corner {slow fast} {
    foreach library $::env([string toupper $corner]_LIB_FILES) {
        read_liberty -corner $corner $library
    }
}
read_db $::env(TOP_REVB_TIMED)

set spef $::env(TOP_REVB_SPEF)
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
foreach corner {slow fast} {
    read_spef -corner $corner $spef
}
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC_FILE)
set_propagated_clock [all_clocks]

# ============================================================================
# Whole top
# ============================================================================

report_worst_slack -max
report_worst_slack -min

# ============================================================================
# Selector loop
# ============================================================================
# Register to register inside the pass selector, at the slow corner

set starts [get_pins u_spine.u_selector.*/CLK]
foreach group {u_spine.u_selector.* u_spine.u_selector.bank_one_q* u_spine.u_selector.bank_block_q*
               u_spine.u_selector.slice_block_q* u_spine.u_selector.reader_q*} {
    set path [lindex [find_timing_paths -from $starts -to [get_pins $group/D] -path_delay max \
                          -corner slow -group_path_count 1] 0]
    if {$path eq ""} {
        error "top revb timing: no path into $group"
    }
    puts [format "top revb timing: loop into %-36s %7.1f ps at %s" $group \
        [get_property $path slack] \
        [get_full_name [get_property $path endpoint]]]
}

set path [lindex [find_timing_paths -from $starts -to [get_pins u_spine.u_selector.*/D] \
                      -path_delay max -corner slow -group_path_count 1] 0]
report_checks -from $starts -to [get_property $path endpoint] -path_delay max -corner slow \
    -fields {slew cap fanout} -digits 1
