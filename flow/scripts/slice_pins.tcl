# ============================================================================
# slice_pins.tcl : slice pins on M5, lanes south and network north
# ============================================================================
# Pins stand on free M5 tracks between the core grid's M5 straps, whose width,
# pitch and offset are the flow's settings that slice_pdn.tcl draws with. The
# flow sources this file inside a proc, so the settings that the procs share
# are global.

set block  [ord::get_db_block]
set dbu    [$block getDefUnits]
set die    [$block getDieArea]
set die_x0 [expr {double([$die xMin]) / $dbu}]
set die_x1 [expr {double([$die xMax]) / $dbu}]
set die_y1 [expr {double([$die yMax]) / $dbu}]
set core   [$block getCoreArea]
set ::core_x0 [expr {double([$core xMin]) / $dbu}]

set ::track_offset 0.012
set ::track_pitch  0.048
set ::strap_offset $::env(SLICE_STRAP_OFFSET)
set ::strap_step   [expr {$::env(SLICE_STRAP_PITCH) / 2.0}]
set ::strap_width  $::env(SLICE_STRAP_WIDTH)

# Bits of one port, LSB first
proc port_bits {name} {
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
        error "slice_pins: no port $name"
    }
    lmap bit [lsort -integer -index 0 $bits] { lindex $bit 1 }
}

# Free M5 tracks from x0 to x1
proc free_tracks {x0 x1} {
    global track_offset track_pitch core_x0 strap_offset strap_step strap_width
    set tracks {}
    set first [expr {int(ceil(($x0 - $track_offset) / $track_pitch))}]
    for {set i $first} {$track_offset + $i * $track_pitch <= $x1} {incr i} {
        set x [expr {$track_offset + $i * $track_pitch}]
        set phase [expr {fmod($x - $core_x0 - $strap_offset + $strap_step, $strap_step)}]
        if {$phase > $strap_step - 0.25 || $phase < $strap_width + 0.25} continue
        lappend tracks $x
    }
    return $tracks
}

# Spread pins evenly over the free tracks of a span
proc spread_pins {pins x0 x1 y} {
    set tracks [free_tracks $x0 $x1]
    set step [expr {[llength $tracks] / [llength $pins]}]
    if {$step < 1} {
        error "slice_pins: [llength $pins] pins do not fit between $x0 and $x1"
    }
    set start [expr {([llength $tracks] - $step * [llength $pins]) / 2}]
    set index $start
    foreach pin $pins {
        place_pin -pin_name $pin -layer M5 -location [list [lindex $tracks $index] $y] -force_to_die_boundary
        incr index $step
    }
}

proc bits_of {ports} {
    set bits {}
    foreach port $ports {
        lappend bits {*}[port_bits $port]
    }
    return $bits
}

# ============================================================================
# South edge: lane ports in the top's order
# ============================================================================

set lane_ports {}
foreach k {0 1 2} {
    lappend lane_ports lane_rd${k}_valid lane_rd${k}_reg lane_rd${k}_elem \
        lane_rd${k}_ready lane_rd${k}_rvalid lane_rd${k}_rdata
}
foreach k {0 1} {
    lappend lane_ports lane_wb${k}_valid lane_wb${k}_reg lane_wb${k}_elem \
        lane_wb${k}_data lane_wb${k}_ready
}
set lane_pins [bits_of $lane_ports]
spread_pins $lane_pins [expr {$die_x0 + 3.0}] [expr {$die_x1 - 3.0}] 0.0

# ============================================================================
# North edge: network, clock, reset and test
# ============================================================================

set centre [expr {($die_x0 + $die_x1) / 2}]

set west_pins [bits_of {
    net_cmd_valid net_cmd_tag net_cmd_op net_cmd_vd net_cmd_vs net_cmd_vi
    net_cmd_vl net_cmd_stride net_cmd_offset net_cmd_nf
    net_cand_ready net_cand_valid net_cand_src_slice net_cand_src_bank
    net_cand_src_addr net_cand_dst_bank net_cand_dst_addr net_cand_zero
    net_cand_tag net_pass_valid net_pass_ready net_out_data
}]
set centre_west_pins [bits_of {rst_n slice_id scan_en scan_in}]
set centre_east_pins [bits_of {scan_out}]
set east_pins [bits_of {
    net_rd_valid net_rd_bank net_rd_addr net_rd_tag
    net_wr_valid net_wr_zero net_wr_bank net_wr_addr
    net_launch net_swap_in net_in_valid net_swap_out net_in_data
}]

# vclk on the free track nearest the centre, its neighbours packed beside it
set tracks [free_tracks [expr {$centre - 3.0}] [expr {$centre + 3.0}]]
set nearest 0
foreach x $tracks {
    if {abs($x - $centre) < abs([lindex $tracks $nearest] - $centre)} {
        set nearest [lsearch -exact $tracks $x]
    }
}
place_pin -pin_name vclk -layer M5 -location [list [lindex $tracks $nearest] $die_y1] -force_to_die_boundary
set index [expr {$nearest - 2 * [llength $centre_west_pins]}]
foreach pin $centre_west_pins {
    place_pin -pin_name $pin -layer M5 -location [list [lindex $tracks $index] $die_y1] -force_to_die_boundary
    incr index 2
}
set index [expr {$nearest + 2}]
foreach pin $centre_east_pins {
    place_pin -pin_name $pin -layer M5 -location [list [lindex $tracks $index] $die_y1] -force_to_die_boundary
    incr index 2
}

spread_pins $west_pins [expr {$die_x0 + 3.0}] [expr {$centre - 3.2}] $die_y1
spread_pins $east_pins [expr {$centre + 3.2}] [expr {$die_x1 - 3.0}] $die_y1

# ============================================================================
# Every port placed
# ============================================================================

set placed [expr {[llength $lane_pins] + [llength $west_pins] + [llength $east_pins] \
    + [llength $centre_west_pins] + [llength $centre_east_pins] + 1}]
set ports 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
        incr ports
    }
}
if {$placed != $ports} {
    error "slice_pins: $placed of $ports ports placed"
}
