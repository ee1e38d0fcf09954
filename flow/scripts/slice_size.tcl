# ============================================================================
# slice_size.tcl : slice die and core from the netlist's area
# ============================================================================
# The width is the flow's setting, from the top's row of eight slices. The
# height gives the set utilization to cells and macros, with the growth of the
# scan swap counted in, and never less than the macro columns need.

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

proc master_area {master} {
    set dbu [[ord::get_db_block] getDefUnits]
    expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}
}

# ============================================================================
# Netlist area
# ============================================================================

set cell_area  0.0
set macro_area 0.0
set scan_growth 0.0
set macro_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [master_area $master]}]
        incr macro_count
        continue
    }
    set cell_area [expr {$cell_area + [master_area $master]}]
    if {[regexp {^DFFHQNx(\d)_(ASAP7_75t_\w+)$} [$master getName] -> drive suffix]} {
        set twin [[ord::get_db] findMaster SDFHx${drive}_$suffix]
        set scan_growth [expr {$scan_growth + [master_area $twin] - [master_area $master]}]
    }
}

# ============================================================================
# Core and die
# ============================================================================

set utilization  $::env(SLICE_UTILIZATION)
set margin       1.080

# The width snaps to 0.432 um, a whole number of sites (0.054) and M5 tracks
# (0.048), so that the pin tracks keep their phase at every width.
set width_step   0.432
set core_width   [expr {round($::env(SLICE_CORE_WIDTH) / $width_step) * $width_step}]

set macro_height 33.600
set column_height [expr {4 * $macro_height + 2 * 4.32}]

set growth        $::env(SLICE_ROUTED_GROWTH)
set needed_height [expr {(($cell_area + $scan_growth) * $growth + $macro_area) / $utilization / $core_width}]
set core_height   [expr {max($needed_height, $column_height)}]
set core_height   [expr {ceil($core_height / 2.16) * 2.16}]

set ::env(CORE_AREA) [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
set ::env(DIE_AREA)  [list 0 0 [expr {2 * $margin + $core_width}] [expr {2 * $margin + $core_height}]]

puts [format "slice size: cells %.1f um2, scan growth %.1f um2, %d macros %.1f um2" \
    $cell_area $scan_growth $macro_count $macro_area]
puts [format "slice size: core %.3f x %.3f um (%.3f needed), utilization %.1f%%" \
    $core_width $core_height $needed_height \
    [expr {100.0 * ($cell_area + $scan_growth + $macro_area) / $core_width / $core_height}]]
