# ============================================================================
# check_floorplan.tcl : placed slice against its floorplan and scan targets
# ============================================================================
# PLACED_DB=PLACED.odb openroad -exit -no_init scripts/check_floorplan.tcl
# Fails on any miss. Reads the flow's settings and the slice's limits for the
# routing layers.

set project [file normalize [file dirname [info script]]/..]
set faults 0

proc fault {text} {
    global faults
    puts "FLOORPLAN FAIL: $text"
    incr faults
}

proc microns {value} {
    expr {double($value) / [[ord::get_db_block] getDefUnits]}
}

proc box_area {box} {
    expr {[microns [expr {[$box xMax] - [$box xMin]}]] * [microns [expr {[$box yMax] - [$box yMin]}]]}
}

# Overlap in um2 of two boxes given as {x0 y0 x1 y1}
proc overlap {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    set width  [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
    set height [expr {min($ay1, $by1) - max($ay0, $by0)}]
    expr {$width > 0 && $height > 0 ? $width * $height : 0.0}
}

proc box_list {box} {
    list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]
}

read_db $::env(PLACED_DB)
set block [ord::get_db_block]
set die   [box_list [$block getDieArea]]
set core  [box_list [$block getCoreArea]]
lassign $core core_x0 core_y0 core_x1 core_y1
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]

# ============================================================================
# Utilization
# ============================================================================
# The core is sized so that the routed slice fills SLICE_UTILIZATION of it,
# with the cells grown by SLICE_ROUTED_GROWTH from synthesis to routing (flow
# settings). The placed slice has not yet grown by its clock tree, hold
# buffers and routing repair, so it lies between the target divided by the
# growth and the target plus the one point that scripts/check_targets.tcl
# allows on the routed database.

proc setting {settings name} {
    if {![regexp "export\\s+$name\\s*=\\s*(\\S+)" $settings -> value]} {
        fault "the flow settings give no $name"
        return 0.0
    }
    return $value
}
set config [open $project/flow/vrf_slice/config.mk]
set settings [read $config]
close $config
set target [expr {100.0 * [setting $settings SLICE_UTILIZATION]}]
set growth [setting $settings SLICE_ROUTED_GROWTH]
set band_low  [expr {$growth > 0 ? $target / $growth : 100.0}]
set band_high [expr {$target + 1.0}]

set used 0.0
set cells {}
set macros {}
foreach inst [$block getInsts] {
    if {[regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} continue
    set used [expr {$used + [box_area [$inst getBBox]]}]
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    } else {
        lappend cells $inst
    }
}
set utilization [expr {100.0 * $used / $core_area}]
puts [format "floorplan: core %.3f x %.3f um, utilization %.1f%%, %d cells, %d macros" \
    [expr {$core_x1 - $core_x0}] [expr {$core_y1 - $core_y0}] $utilization [llength $cells] [llength $macros]]
if {$utilization < $band_low || $utilization > $band_high} {
    fault [format "utilization %.1f%% outside %.1f to %.1f%%" $utilization $band_low $band_high]
}

# ============================================================================
# Vt share
# ============================================================================

set logic 0
set slvt  0
foreach inst $cells {
    set master [[$inst getMaster] getName]
    if {[string match TAPCELL* $master]} continue
    incr logic
    if {[string match *_ASAP7_75t_SL $master]} {
        incr slvt
    }
}
set slvt_share [expr {100.0 * $slvt / $logic}]
puts [format "floorplan: SLVT %d of %d cells, %.1f%%" $slvt $logic $slvt_share]
if {$slvt_share > 28.0} {
    fault [format "SLVT share %.1f%% over 28%%" $slvt_share]
}

# ============================================================================
# Macros: columns, orientation and keep-outs
# ============================================================================

set pin_halo 0.54
set strips {}
if {[llength $macros] != 8} {
    fault "[llength $macros] macros, 8 expected"
}
foreach inst $macros {
    set name [$inst getName]
    lassign [box_list [$inst getBBox]] x0 y0 x1 y1
    set west [expr {($x0 + $x1) / 2 < ($core_x0 + $core_x1) / 2}]
    set orient [$inst getOrient]
    if {$west && ($orient ne "MY" || abs($x0 - $core_x0) > 0.06)} {
        fault "$name is not mirrored at the west core edge ($orient at $x0)"
    }
    if {!$west && ($orient ne "R0" || abs($x1 - $core_x1) > 0.06)} {
        fault "$name is not upright at the east core edge ($orient at $x1)"
    }

    # Every signal pin on the edge that faces the centre
    set pin_edge [expr {$west ? $x1 : $x0}]
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        lassign [box_list [$iterm getBBox]] px0 py0 px1 py1
        if {abs(($px0 + $px1) / 2 - $pin_edge) > 0.05} {
            fault "$name/[[$iterm getMTerm] getName] does not face the centre"
            break
        }
    }

    # No cell in the halo, and a strip of limited density beyond it
    set halo  [expr {$west ? [list $x1 $y0 [expr {$x1 + $pin_halo}] $y1] : [list [expr {$x0 - $pin_halo}] $y0 $x0 $y1]}]
    foreach cell $cells {
        if {[overlap $halo [box_list [$cell getBBox]]] > 1e-6} {
            fault "[$cell getName] lies in the halo of $name"
            break
        }
    }
    set found 0
    foreach blockage [$block getBlockages] {
        set region [box_list [$blockage getBBox]]
        if {[$blockage getMaxDensity] > 0 && [overlap $region [list {*}[lrange $halo 0 0] $y0 {*}[lrange $halo 2 2] $y1]] == 0.0 \
                && [lindex $region 1] <= $y0 + 0.01 && [lindex $region 3] >= $y1 - 0.01 \
                && abs(($west ? [lindex $region 0] - $x1 : $x0 - [lindex $region 2])) < 1.5} {
            set found 1
            lappend strips [list $name $region [$blockage getMaxDensity]]
        }
    }
    if {!$found} {
        fault "$name has no buffer strip in front of its pins"
    }
}

foreach strip $strips {
    lassign $strip name region limit
    set filled 0.0
    foreach cell $cells {
        set filled [expr {$filled + [overlap $region [box_list [$cell getBBox]]]}]
    }
    lassign $region x0 y0 x1 y1
    set density [expr {100.0 * $filled / (($x1 - $x0) * ($y1 - $y0))}]
    if {$density > $limit + 5.0} {
        fault [format "buffer strip of %s is %.0f%% full, over %.0f%%" $name $density $limit]
    }
}

# ============================================================================
# Pins: sides, layers and order
# ============================================================================

set centre [expr {([lindex $die 0] + [lindex $die 2]) / 2}]
set lane_order {}
foreach k {0 1 2} {
    lappend lane_order lane_rd${k}_valid lane_rd${k}_reg lane_rd${k}_elem \
        lane_rd${k}_ready lane_rd${k}_rvalid lane_rd${k}_rdata
}
foreach k {0 1} {
    lappend lane_order lane_wb${k}_valid lane_wb${k}_reg lane_wb${k}_elem \
        lane_wb${k}_data lane_wb${k}_ready
}

# Core M5 straps, which run the core's height, and whose tracks the edge
# pins must keep clear of
set straps {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M5"} continue
            lassign [box_list $wire] x0 y0 x1 y1
            if {$y1 - $y0 > 0.5 * ($core_y1 - $core_y0)} {
                lappend straps [list $x0 $x1]
            }
        }
    }
}
set strap_spacing 0.040

set lane_pins {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        foreach pin [$bterm getBPins] {
            foreach shape [$pin getBoxes] {
                if {[[$shape getTechLayer] getName] ne "M6"} {
                    fault "supply pin $name on [[$shape getTechLayer] getName], not M6"
                }
            }
        }
        continue
    }
    set pins [$bterm getBPins]
    if {[llength $pins] != 1} {
        fault "port $name has [llength $pins] pins"
        continue
    }
    set shape [lindex [[lindex $pins 0] getBoxes] 0]
    set layer [[$shape getTechLayer] getName]
    lassign [box_list $shape] x0 y0 x1 y1
    set x [expr {($x0 + $x1) / 2}]
    set side [expr {$y0 <= [lindex $die 1] + 0.001 ? "south" : $y1 >= [lindex $die 3] - 0.001 ? "north" : "other"}]
    set wanted [expr {[string match lane_* $name] ? "south" : "north"}]
    if {$layer ne "M5" || $side ne $wanted} {
        fault "port $name on $layer at the $side edge, $wanted M5 expected"
    }
    foreach strap $straps {
        lassign $strap sx0 sx1
        if {$x0 < $sx1 + $strap_spacing && $x1 > $sx0 - $strap_spacing} {
            fault [format "port %s at x %.3f is on the track of an M5 strap" $name $x]
            break
        }
    }
    if {$name eq "vclk" && abs($x - $centre) > 1.0} {
        fault [format "vclk %.2f um from the north edge centre" [expr {$x - $centre}]]
    }
    if {[string match lane_* $name]} {
        regexp {^(.*?)(\[(\d+)\])?$} $name -> port - bit
        set rank [lsearch -exact $lane_order $port]
        lappend lane_pins [list $rank [expr {$bit eq "" ? 0 : $bit}] $x $name]
    }
}
set previous -inf
foreach pin [lsort -integer -index 1 [lsort -integer -index 0 $lane_pins]] {
    lassign $pin rank bit x name
    if {$rank < 0} {
        fault "lane port $name is not in the pipe's order"
    }
}
set sorted [lsort -command {apply {{a b} {
    set order [expr {[lindex $a 0] - [lindex $b 0]}]
    expr {$order ? $order : [lindex $a 1] - [lindex $b 1]}
}}} $lane_pins]
foreach pin $sorted {
    lassign $pin rank bit x name
    if {$x <= $previous} {
        fault "lane pin $name is out of order from west to east"
        break
    }
    set previous $x
}

# ============================================================================
# Scan chains
# ============================================================================

# Pins that a net reaches through buffers and inverters
proc reached {net} {
    set found {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets current]
        foreach bterm [$current getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                lappend found $bterm
            }
        }
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend nets [$output getNet]
                    }
                }
            } else {
                lappend found $iterm
            }
        }
    }
    return $found
}

# Port that a clock pin comes from, through buffers and clock gates
proc clock_root {iterm} {
    for {set depth 0} {$depth < 40} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return "" }
        if {[llength [$net getBTerms]]} { return [[lindex [$net getBTerms] 0] getName] }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} { set driver [$other getInst] }
        }
        if {$driver eq ""} { return "" }
        set iterm [$driver findITerm A]
        if {$iterm eq "NULL"} { set iterm [$driver findITerm CLK] }
        if {$iterm eq "NULL"} { return "" }
    }
    return ""
}

set chain_limit 2000
set flop_count 0
foreach inst $cells {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        incr flop_count
    }
}
set stitched 0
for {set chain 0} {$chain < 4} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        fault "scan_in\[$chain\] drives nothing"
        continue
    }
    set net [$port getNet]
    set length 0
    set roots {}
    set ended 0
    while {$length <= $chain_limit + 1} {
        set sinks [lmap pin [reached $net] {
            if {[string match *BTerm* $pin] ? [string match scan_out* [$pin getName]] : [[$pin getMTerm] getName] eq "SI"} {
                set pin
            } else {
                continue
            }
        }]
        if {[llength $sinks] != 1} {
            fault "chain $chain: [llength $sinks] scan loads after $length flops"
            break
        }
        set sink [lindex $sinks 0]
        if {[string match *BTerm* $sink]} {
            if {[$sink getName] ne "scan_out\[$chain\]"} {
                fault "chain $chain ends at [$sink getName]"
            }
            set ended 1
            break
        }
        set flop [$sink getInst]
        dict set roots [clock_root [$flop findITerm CLK]] 1
        incr length
        set net [[$flop findITerm QN] getNet]
    }
    incr stitched $length
    puts "floorplan: chain $chain, $length flops, clocks [dict keys $roots]"
    if {!$ended} {
        fault "chain $chain does not reach scan_out\[$chain\]"
    }
    if {$length > $chain_limit} {
        fault "chain $chain holds over $chain_limit flops"
    }
    if {[dict size $roots] != 1} {
        fault "chain $chain spans the clocks [dict keys $roots]"
    }
}
if {$stitched != $flop_count} {
    fault "$stitched of $flop_count scan flops are on a chain"
}

set enable_pins [lmap pin [reached [[$block findBTerm scan_en] getNet]] {
    if {[string match *BTerm* $pin]} continue
    set pin
}]
if {[llength $enable_pins] < $flop_count} {
    fault "scan_en reaches [llength $enable_pins] pins, fewer than the $flop_count scan flops"
}

# Every net of the scan_en tree within the constraints' fanout limit
set fanout_limit 32
set nets [list [[$block findBTerm scan_en] getNet]]
set tree_nets 0
set depth 0
set widest 0
while {[llength $nets]} {
    set next {}
    foreach net $nets {
        set loads 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            incr loads
            set inst [$iterm getInst]
            if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} continue
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend next [$output getNet]
                }
            }
        }
        set widest [expr {max($widest, $loads)}]
        if {$loads > $fanout_limit} {
            fault "scan_en tree net [$net getName] has $loads loads, over $fanout_limit"
        }
        incr tree_nets
    }
    set nets $next
    incr depth
}
puts "floorplan: scan_en reaches [llength $enable_pins] pins over $tree_nets nets, $depth levels, widest $widest loads"

# ============================================================================
# Routing layers
# ============================================================================

set limits [open $project/signoff/vrf_slice.limits.toml]
regexp {top_layer\s*=\s*"(\w+)"} [read $limits] -> top_layer
close $limits
set config [open $project/flow/vrf_slice/config.mk]
set settings [read $config]
close $config
if {![regexp {MAX_ROUTING_LAYER\s*=\s*(\w+)} $settings -> max_layer]} {
    fault "the flow sets no MAX_ROUTING_LAYER"
} elseif {$max_layer ne $top_layer} {
    fault "the flow routes up to $max_layer, the limit is $top_layer"
}
set top_level [[[ord::get_db_tech] findLayer $top_layer] getRoutingLevel]
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            set layer [$wire getTechLayer]
            if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
                fault "[$net getName] has grid wires on [$layer getName], above $top_layer"
                break
            }
        }
    }
}
puts "floorplan: routing up to $top_layer"

if {$faults} {
    puts "FLOORPLAN FAIL: $faults faults"
    exit 1
}
puts "floorplan: all checks pass"
