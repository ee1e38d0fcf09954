# ============================================================================
# slice_macros.tcl : two columns of four banks, pins facing the centre
# ============================================================================
# Bank b stands in the west column for b < 4 and in the east
# column otherwise, bottom to top. The macro's pins are all on its left edge,
# so the west column is mirrored. In front of each pin edge, past the row's
# end cap, a strip at 40% density keeps room for the hold buffers: about 80
# inputs of five BUFx2 each take 35 um2, 35% of a 3 x 33.6 um strip.

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set core  [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]

set macros [lsort -dictionary [lmap inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    $inst getName
}]]
if {[llength $macros] != 8} {
    error "slice_macros: [llength $macros] macros found, 8 expected"
}

set macro_width  8.360
set macro_height 33.600
set site_width   0.054
set grid         2.160

# Column foot on a row and M4 track boundary
set column_y0 [expr {$core_y0 + ($core_y1 - $core_y0 - 4 * $macro_height) / 2}]
set column_y0 [expr {floor($column_y0 / $grid) * $grid}]
set west_x    $core_x0
set east_x    [expr {$core_x0 + floor(($core_x1 - $core_x0 - $macro_width) / $site_width) * $site_width}]

set buffer_strip 3.0
set pin_halo     0.540
set end_cap      0.540
set pin_access   0.100
set m5           [[ord::get_db_tech] findLayer M5]

foreach name $macros {
    if {![regexp {bank\\?\[?(\d)} $name -> bank]} {
        error "slice_macros: $name is no bank"
    }
    set y [expr {$column_y0 + ($bank % 4) * $macro_height}]
    if {$bank < 4} {
        place_macro -macro_name $name -location [list $west_x $y] -orientation MY -exact
        set pin_edge [expr {$west_x + $macro_width}]
        create_blockage -region [list [expr {$pin_edge + $pin_halo + $end_cap}] $y \
            [expr {$pin_edge + $pin_halo + $end_cap + $buffer_strip}] [expr {$y + $macro_height}]] -max_density 40
    } else {
        place_macro -macro_name $name -location [list $east_x $y] -orientation R0 -exact
        set pin_edge $east_x
        create_blockage -region [list [expr {$pin_edge - $pin_halo - $end_cap - $buffer_strip}] $y \
            [expr {$pin_edge - $pin_halo - $end_cap}] [expr {$y + $macro_height}]] -max_density 40
    }
    set inst [$block findInst $name]
    $inst setPlacementStatus FIRM
    set_macro_halo -macro_name $name -halo [list $pin_halo 0 0 0]

    # The pins stand 0.144 um apart on the edge, and an M5 track runs through
    # them on the east column. Vias to it put the pins' M5 stubs into each
    # other, so M5 is closed over the pin edge and the pins leave on M4.
    odb::dbObstruction_create $block $m5 \
        [expr {round(($pin_edge - $pin_access) * $dbu)}] [expr {round($y * $dbu)}] \
        [expr {round(($pin_edge + $pin_access) * $dbu)}] [expr {round(($y + $macro_height) * $dbu)}]
}
