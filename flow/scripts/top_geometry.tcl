# ============================================================================
# top_geometry.tcl : top outline, slice row and spine band
# ============================================================================
# Every top stage sources this file and calls top_geometry, so that size,
# pins, slices, grid and clock trunk agree on one set of figures. Sizes come
# from the slice's own outline in its abstract and from the settings in
# flow/vrf_top/config.mk. Lengths are in microns.

proc top_setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "top_geometry: $name is not set"
    }
    return $::env($name)
}

proc snap_up {value grid} {
    expr {ceil($value / $grid - 1e-6) * $grid}
}

proc top_geometry {} {
    set block [ord::get_db_block]

    # Slice instances and their outline
    set slices {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] && [regexp {^u_slice(\d+)$} [$inst getName] -> index]} {
            lappend slices [list $index $inst]
        }
    }
    set slices [lmap entry [lsort -integer -index 0 $slices] { lindex $entry 1 }]
    if {[llength $slices] != 8} {
        error "top_geometry: [llength $slices] slice instances found, 8 expected"
    }
    set master [[lindex $slices 0] getMaster]
    set dbu    [$block getDefUnits]
    set ::top(slices)       $slices
    set ::top(slice_master) [$master getName]
    set ::top(slice_width)  [expr {double([$master getWidth]) / $dbu}]
    set ::top(slice_height) [expr {double([$master getHeight]) / $dbu}]

    # Grids: sites and M5 tracks across, rows up
    set site  0.054
    set row   0.270
    set cross 0.432
    set ::top(site)   $site
    set ::top(row)    $row
    set ::top(margin) 1.080

    # Slice row
    set ::top(end_width)   [snap_up [top_setting TOP_END_WIDTH] $cross]
    set ::top(slice_pitch) [snap_up [expr {$::top(slice_width) + [top_setting TOP_CHANNEL_WIDTH]}] $cross]
    set ::top(channel)     [expr {$::top(slice_pitch) - $::top(slice_width)}]
    if {$::top(channel) > 12.0} {
        error [format "top_geometry: channel %.3f um is over 12 um" $::top(channel)]
    }
    set ::top(slice_y) [snap_up [top_setting TOP_SOUTH_MARGIN] [expr {4 * $row}]]
    for {set s 0} {$s < 8} {incr s} {
        set ::top(slice_x,$s) [expr {$::top(end_width) + $s * $::top(slice_pitch)}]
    }
    set ::top(row_x1) [expr {$::top(slice_x,7) + $::top(slice_width)}]
    set ::top(slice_y1) [expr {$::top(slice_y) + $::top(slice_height)}]

    # Spine band over the slices
    set ::top(band_y0) [snap_up [expr {$::top(slice_y1) + [top_setting TOP_BAND_GAP]}] $row]
    set ::top(band_y1) [snap_up [expr {$::top(band_y0) + [top_setting TOP_BAND_HEIGHT]}] $row]
    set ::top(band_height) [expr {$::top(band_y1) - $::top(band_y0)}]

    # Die symmetric about the centre of the slice row
    set ::top(die_width)  [expr {$::top(row_x1) + $::top(end_width)}]
    set ::top(die_height) [expr {$::top(band_y1) + $::top(margin)}]
    set ::top(centre_x)   [expr {$::top(die_width) / 2}]
}

# Centre of a slice's north edge
proc slice_north_centre {index} {
    list [expr {$::top(slice_x,$index) + $::top(slice_width) / 2}] $::top(slice_y1)
}
