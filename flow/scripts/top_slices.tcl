# ============================================================================
# top_slices.tcl : eight slices in one row along the south edge
# ============================================================================
# Slice s stands at the west end plus s slice pitches, in R0, so that its lane
# pins lie over the top's lane pins and its network pins face the band.

source [file join [file dirname [info script]] top_geometry.tcl]
top_geometry

foreach inst $::top(slices) {
    regexp {(\d+)$} [$inst getName] -> index
    place_macro -macro_name [$inst getName] \
        -location [list $::top(slice_x,$index) $::top(slice_y)] -orientation R0 -exact
    $inst setPlacementStatus FIRM
}

# ============================================================================
# Keep-outs
# ============================================================================
# The channels between slices and the strip between the slices and the band
# are left to wires. Only the port buffers under the slices, the ends and the
# band take cells.

set channel_y0 $::top(slice_y)
set band_y0    $::top(band_y0)
for {set s 0} {$s < 7} {incr s} {
    set x0 [expr {$::top(slice_x,$s) + $::top(slice_width)}]
    set x1 $::top(slice_x,[expr {$s + 1}])
    create_blockage -region [list $x0 $channel_y0 $x1 $band_y0]
}
create_blockage -region [list $::top(slice_x,0) $::top(slice_y1) $::top(row_x1) $band_y0]

puts [format "top slices: 8 placed, pitch %.3f um, first at %.3f %.3f um" \
    $::top(slice_pitch) $::top(slice_x,0) $::top(slice_y)]
