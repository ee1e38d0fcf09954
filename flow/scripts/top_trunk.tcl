# ============================================================================
# top_trunk.tcl : balanced vclk trunk from the north pin to the slices
# ============================================================================
# Runs after global placement. The root stands under the vclk pin, splits at
# the centre to the quarter points, then the eighth points, and each last
# buffer drives one slice's clock pin at the centre of its north edge. The
# slices are evenly spaced about the die's centre, so every branch has the same
# buffers, repeaters and length of wire. A separate tap off the root drives the
# top's own registers, and the tree builder is given only the nets below it
# (top_clock_nets.tcl).

source [file join [file dirname [info script]] top_geometry.tcl]
top_geometry

set block [ord::get_db_block]
set db    [ord::get_db]

set trunk_cell BUFx12f_ASAP7_75t_R
set ::trunk_master [$db findMaster $trunk_cell]
set ::trunk_nets   {}
if {$::trunk_master eq "NULL"} {
    error "top_trunk: no cell $trunk_cell"
}

# A trunk buffer on the row and site nearest a point, fixed there
proc trunk_buffer {name x y input output} {
    set block [ord::get_db_block]
    set dbu   [$block getDefUnits]
    set inst  [odb::dbInst_create $block $::trunk_master $name]
    set site  [expr {round($::top(site) * $dbu)}]
    set row   [expr {round($::top(row) * $dbu)}]
    set core  [$block getCoreArea]
    set x_dbu [expr {[$core xMin] + round(($x * $dbu - [$core xMin]) / $site) * $site}]
    set y_dbu [expr {[$core yMin] + round(($y * $dbu - [$core yMin]) / $row) * $row}]
    set orient ""
    foreach candidate [$block getRows] {
        set box [$candidate getBBox]
        if {[$box yMin] == $y_dbu && [$box xMin] <= $x_dbu && $x_dbu < [$box xMax]} {
            set orient [$candidate getOrient]
        }
    }
    if {$orient eq ""} {
        error "top_trunk: no row under $name at $x $y"
    }
    $inst setOrient $orient
    $inst setLocation $x_dbu $y_dbu
    $inst setPlacementStatus FIRM
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $output
    $inst setDoNotTouch 1
    return $inst
}

proc trunk_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $net setSigType CLOCK
    lappend ::trunk_nets $net
    return $net
}

# Repeaters on the way from one trunk point to the next, down first and then
# across, one every repeater step. The part across runs lane microns above
# the end, so that the repeaters of one level clear the buffers of the next.
# Returns the net that reaches the end.
set ::repeater_step 60.0
set ::repeaters     0
proc trunk_repeaters {name input x0 y0 x1 y1 lane} {
    set length [expr {abs($y1 - $y0) + abs($x1 - $x0)}]
    set count  [expr {int(ceil($length / $::repeater_step)) - 1}]
    for {set index 1} {$index <= $count} {incr index} {
        set along [expr {$length * $index / ($count + 1)}]
        if {$along <= abs($y1 - $y0)} {
            set x $x0
            set y [expr {$y0 + ($y1 > $y0 ? $along : -$along)}]
        } else {
            set rest [expr {$along - abs($y1 - $y0)}]
            set x [expr {$x0 + ($x1 > $x0 ? $rest : -$rest)}]
            set y [expr {$y1 + $lane}]
        }
        set output [trunk_net ${name}_$index]
        trunk_buffer ${name}_${index}_buffer $x $y $input $output
        set input $output
        incr ::repeaters
    }
    return $input
}

# ============================================================================
# Sinks
# ============================================================================

set clock_port [$block findBTerm vclk]
set vclk [$clock_port getNet]
set slice_pins {}
set top_sinks {}
foreach iterm [$vclk getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
        regexp {(\d+)$} [$inst getName] -> index
        dict set slice_pins $index $iterm
    } else {
        lappend top_sinks $iterm
    }
}
if {[dict size $slice_pins] != 8} {
    error "top_trunk: vclk reaches [dict size $slice_pins] slices, 8 expected"
}

# ============================================================================
# Trunk
# ============================================================================
# The trunk runs along the foot of the band, 2 um above its lower edge, so
# that each last buffer drops straight onto its slice's clock pin.

set trunk_y [expr {$::top(band_y0) + 2.0}]
set root_y  [expr {$::top(band_y1) - 2.0}]

set root_net [trunk_net vclk_trunk_root]
trunk_buffer vclk_trunk_root_buffer $::top(centre_x) $root_y $vclk $root_net

# One drop from the root to the foot of the band serves both halves.
set drop [trunk_repeaters vclk_trunk_drop $root_net $::top(centre_x) $root_y $::top(centre_x) $trunk_y 0.0]

set level_nets [list $drop]
set level [list [list 0 7]]
set level_points [list [list $::top(centre_x) $trunk_y]]
for {set depth 1} {$depth <= 3} {incr depth} {
    set next_nets {}
    set next {}
    set next_points {}
    foreach span $level input $level_nets point $level_points {
        lassign $span first last
        lassign $point from_x from_y
        set half [expr {($last - $first + 1) / 2}]
        foreach part [list [list $first [expr {$first + $half - 1}]] [list [expr {$first + $half}] $last]] {
            lassign $part low high
            set x [expr {([lindex [slice_north_centre $low] 0] + [lindex [slice_north_centre $high] 0]) / 2}]
            set reach [trunk_repeaters vclk_trunk_${depth}_${low}_repeater $input \
                $from_x $from_y $x $trunk_y [expr {1.08 * $depth}]]
            set output [trunk_net vclk_trunk_${depth}_$low]
            trunk_buffer vclk_trunk_${depth}_${low}_buffer $x $trunk_y $reach $output
            lappend next_nets $output
            lappend next $part
            lappend next_points [list $x $trunk_y]
        }
    }
    set level_nets $next_nets
    set level $next
    set level_points $next_points
}

# The last level's nets are one per slice
foreach span $level net $level_nets {
    set index [lindex $span 0]
    set pin [dict get $slice_pins $index]
    $pin disconnect
    $pin connect $net
}

# ============================================================================
# Tap for the top's registers
# ============================================================================
# The tap stands at the band's centre, beside the pass selector. Its tree is
# balanced to the slices after the tree is built: the slices' registers see
# the trunk's delay to their clock pin plus the slice's own insertion delay
# (its timing view's clock latency), and delay cells are put at the head of
# the tap's net with insert_buffer until the top's mean register latency
# matches that sum.

set tap_net [odb::dbNet_create $block vclk_top]
$tap_net setSigType CLOCK
trunk_buffer vclk_top_tap_buffer [expr {$::top(centre_x) + 2.16}] [expr {($::top(band_y0) + $::top(band_y1)) / 2}] \
    $root_net $tap_net
foreach iterm $top_sinks {
    $iterm disconnect
    $iterm connect $tap_net
}

# Repair and the tree builder leave the trunk as it stands
foreach net $::trunk_nets {
    $net setDoNotTouch 1
}

puts [format "top trunk: %d buffers and %d repeaters to 8 slice clock pins, %d top sinks on vclk_top" \
    15 $::repeaters [llength $top_sinks]]
