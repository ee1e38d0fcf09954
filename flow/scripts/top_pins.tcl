# ============================================================================
# top_pins.tcl : top pins, lanes under their slice pins
# ============================================================================
# Lane pins stand on M5 at the south edge, each at the x of the slice pin
# that its net reaches, so their order is the slice's: lanes 0 to 7 from west
# to east, reads then write-backs, LSB first. The flow sources this file
# inside a proc, so the settings that the procs share are global.

source [file join [file dirname [info script]] top_geometry.tcl]
top_geometry

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set die_width  $::top(die_width)
set die_height $::top(die_height)

set ::pin_track_offset 0.012
set ::pin_track_pitch  0.048

# Bits of one port, LSB first
proc top_port_bits {name} {
    set block [ord::get_db_block]
    if {[$block findBTerm $name] ne "NULL"} {
        return [list $name]
    }
    set bits {}
    foreach bterm [$block getBTerms] {
        if {[regexp "^${name}\\\[(\\d+)\\\]$" [$bterm getName] -> index]} {
            lappend bits [list $index [$bterm getName]]
        }
    }
    if {![llength $bits]} {
        error "top_pins: no port $name"
    }
    lmap bit [lsort -integer -index 0 $bits] { lindex $bit 1 }
}

proc top_bits_of {ports} {
    set bits {}
    foreach port $ports {
        lappend bits {*}[top_port_bits $port]
    }
    return $bits
}

# Pins spread evenly along one edge, on every step-th track of the layer
proc top_spread {pins layer from to fixed edge} {
    if {$layer eq "M5"} {
        set offset $::pin_track_offset
        set pitch  $::pin_track_pitch
    } else {
        set offset 0.016
        set pitch  0.064
    }
    set first [expr {int(ceil(($from - $offset) / $pitch))}]
    set last  [expr {int(floor(($to - $offset) / $pitch))}]
    set step  [expr {($last - $first + 1) / [llength $pins]}]
    if {$step < 1} {
        error "top_pins: [llength $pins] pins do not fit on $layer from $from to $to"
    }
    set index [expr {$first + ($last - $first + 1 - $step * [llength $pins]) / 2}]
    foreach pin $pins {
        set along [expr {$offset + $index * $pitch}]
        if {$edge in {south north}} {
            set location [list $along $fixed]
        } else {
            set location [list $fixed $along]
        }
        place_pin -pin_name $pin -layer $layer -location $location -force_to_die_boundary
        incr index $step
    }
}

# ============================================================================
# South edge: lane ports under the slice pins
# ============================================================================

set lane_order {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![regexp {^lane(\d)_} $name -> lane]} continue
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        error "top_pins: $name has no net"
    }
    set slice_pin ""
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} {
            set slice_pin $iterm
        }
    }
    if {$slice_pin eq ""} {
        error "top_pins: $name reaches no slice pin"
    }
    set inst [$slice_pin getInst]
    if {[$inst getName] ne "u_slice$lane"} {
        error "top_pins: $name reaches [$inst getName], not u_slice$lane"
    }
    set box [[$slice_pin getMTerm] getBBox]
    if {[$box yMin] != 0} {
        error "top_pins: slice pin [[$slice_pin getMTerm] getName] is not on the south edge"
    }
    set x [expr {$::top(slice_x,$lane) + ([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    place_pin -pin_name $name -layer M5 -location [list $x 0] -force_to_die_boundary
    lappend lane_order [list $x $lane $name]
}

# The order along the edge must be lane by lane
set previous -1
foreach entry [lsort -real -index 0 $lane_order] {
    lassign $entry x lane name
    if {$lane < $previous} {
        error "top_pins: $name at x $x breaks the lane order"
    }
    set previous $lane
}

# ============================================================================
# South edge, east end: command port
# ============================================================================

set command_pins [top_bits_of {
    cmd_valid cmd_ready cmd_op cmd_vd cmd_vs cmd_vi cmd_vl cmd_stride
    cmd_offset cmd_nf cmd_tag cmd_done cmd_done_tag
}]
top_spread $command_pins M5 [expr {$::top(row_x1) + 3.0}] [expr {$die_width - 3.0}] 0 south

# ============================================================================
# West edge: APB, resets and test
# ============================================================================
# APB and the resets face the band's west end, where their registers and
# synchronizers sit. Scan runs below them, down the slice row.

set west_pins [top_bits_of {
    pclk prst_n apb_psel apb_penable apb_pwrite apb_paddr apb_pwdata
    apb_prdata apb_pready apb_pslverr vrst_n test_mode scan_en
}]
set scan_pins [top_bits_of {scan_in scan_out}]
top_spread [lreverse $west_pins] M6 $::top(band_y0) [expr {$::top(band_y1) - 2.0}] 0 west
top_spread [lreverse $scan_pins] M6 [expr {$::top(slice_y) + 10.0}] [expr {$::top(slice_y1) - 10.0}] 0 west

# ============================================================================
# North edge: the clock at the centre
# ============================================================================

set centre_track [expr {0.016 + round(($::top(centre_x) - 0.016) / 0.064) * 0.064}]
place_pin -pin_name vclk -layer M7 -location [list $centre_track $die_height] -force_to_die_boundary

# ============================================================================
# Every port placed
# ============================================================================

set placed [expr {[llength $lane_order] + [llength $command_pins] + [llength $west_pins] \
    + [llength $scan_pins] + 1}]
set ports 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
        incr ports
    }
}
if {$placed != $ports} {
    error "top_pins: $placed of $ports ports placed"
}
puts "top pins: south [expr {[llength $lane_order] + [llength $command_pins]}]\
 ([llength $lane_order] lane, [llength $command_pins] command),\
 west [expr {[llength $west_pins] + [llength $scan_pins]}], north 1"
