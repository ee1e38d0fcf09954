# ============================================================================
# top_eco_class.tcl : setup of revision B's class order on the routed top
# ============================================================================
# Revision B swaps the class order's tie cell of revision A, and the tie's
# constant hides the logic behind it from revision A's timing, so no repair
# ever sees those paths. With the tie set to one as in revision B, the cells
# of each path under the margin are swapped to SLVT, which keeps every
# footprint and wire.

set margin $::env(TOP_ECO_CLASS_MARGIN)
foreach library $::env(SLOW_LIB_FILES) {
    read_liberty $library
}
read_db $::env(TOP_ECO_INPUT)
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/5_4_class.spef
write_spef $spef
read_spef $spef
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC_FILE)
set_propagated_clock [all_clocks]

set tie u_spine.u_selector.u_class_order.g_cell.u_tie
if {[get_cells -quiet $tie] eq ""} {
    error "top eco class: no tie cell $tie"
}
set_logic_one [get_pins $tie/L]
report_worst_slack -max

# ============================================================================
# SLVT swaps along each path under the margin
# ============================================================================

set block [ord::get_db_block]
set swaps 0
set ends 0
foreach path [find_timing_paths -path_delay max -group_path_count 100 -endpoint_path_count 1 \
                  -slack_max $margin] {
    set endpoint [get_property $path endpoint]
    incr ends
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[$pin is_top_level_port] || [sta::pin_direction $pin] ne "output"} continue
        set inst [$block findInst [get_full_name [$pin instance]]]
        if {$inst eq "NULL" || [$inst isDoNotTouch]} continue
        set master [[$inst getMaster] getName]
        if {![regexp {^(.*_ASAP7_75t_)(R|L)$} $master -> stem]} continue
        if {[regexp {^(ICG|TIE|DECAP|FILLER|TAPCELL)} $master]} continue
        set swapped [[ord::get_db] findMaster ${stem}SL]
        if {$swapped eq "NULL"} continue
        replace_cell [get_cells [$inst getName]] ${stem}SL
        incr swaps
        set slack [get_property [lindex [find_timing_paths -to $endpoint -path_delay max] 0] slack]
        if {$slack >= $margin} break
    }
    set slack [get_property [lindex [find_timing_paths -to $endpoint -path_delay max] 0] slack]
    puts [format "top eco class: %s at %.1f ps" [get_full_name $endpoint] $slack]
}
report_worst_slack -max
puts [format "top eco class: %d endpoints under %s ps with the class order at one, %d cells swapped to SLVT" \
    $ends $margin $swaps]

write_db $::env(TOP_ECO_OUTPUT)
