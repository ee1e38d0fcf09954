# ============================================================================
# top_size.tcl : top die and core from the slice outline
# ============================================================================

source [file join [file dirname [info script]] top_geometry.tcl]
top_geometry

set margin $::top(margin)
set ::env(DIE_AREA)  [list 0 0 $::top(die_width) $::top(die_height)]
set ::env(CORE_AREA) [list $margin $margin \
    [expr {$::top(die_width) - $margin}] [expr {$::top(die_height) - $margin}]]

puts [format "top size: slice %s %.3f x %.3f um, channel %.3f um, ends %.3f um" \
    $::top(slice_master) $::top(slice_width) $::top(slice_height) $::top(channel) $::top(end_width)]
puts [format "top size: slices at y %.3f, band %.3f to %.3f um (%.3f um tall)" \
    $::top(slice_y) $::top(band_y0) $::top(band_y1) $::top(band_height)]
puts [format "top size: die %.3f x %.3f um, aspect ratio %.2f" \
    $::top(die_width) $::top(die_height) [expr {$::top(die_width) / $::top(die_height)}]]

# ============================================================================
# Class order tie
# ============================================================================

source [file join [file dirname [info script]] top_class_tie.tcl]
class_tie_hold 1
