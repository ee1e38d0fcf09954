# ============================================================================
# macro_clock_attach.tcl : banks joined to the register tree
# ============================================================================

set block [ord::get_db_block]

proc pin_point {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    list $x $y
}

# Net that feeds the buffer or inverter driving a net, or "" at the port or
# at any other driver
proc feeding_net {net} {
    if {[llength [$net getBTerms]]} {
        return ""
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
            if {![regexp {^(BUF|INV|CKINV|HB)} [[$driver getMaster] getName]]} {
                return ""
            }
            return [[$driver findITerm A] getNet]
        }
    }
    return ""
}

# A leaf counts if only buffers and inverters stand between it and vclk,
# because the banks' clocks must not pass a clock gate.
proc ungated {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        if {[llength [$net getBTerms]]} {
            return 1
        }
        set net [feeding_net $net]
        if {$net eq ""} {
            return 0
        }
    }
    return 0
}

set leaves {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set clock [$inst findITerm CLK]
    if {![ungated [$clock getNet]]} continue
    lappend leaves [list {*}[pin_point $clock] [$clock getNet]]
}
if {![llength $leaves]} {
    error "bank clocks: no ungated leaf of the register tree"
}

# Each bank gets a buffer of its own, fed from the tree three levels above
# the nearest flops' leaf. The buffer keeps the bank's two 25 fF clock pins
# off the upper net, whose slew they would spoil, and the bank is clocked
# about two buffer delays before the flops when the repairs after the tree
# pad its inputs, which need 50 ps of hold. Each input comes from a register
# beside its bank, so setup has room for that. A net takes a buffer only
# while it stays within the constraints' fanout limit.
set lead_levels   3
set fanout_limit  32
set buffer_offset 6.0

set banks {}
foreach entry $::bank_clock_pins {
    lassign $entry name pin
    dict lappend banks $name $pin
}

dict for {name pins} $banks {
    set inst [$block findInst $name]
    set iterms [lmap pin $pins { $inst findITerm $pin }]
    lassign [pin_point [lindex $iterms 0]] x y

    set nearest ""
    set nearest_distance inf
    foreach leaf $leaves {
        lassign $leaf leaf_x leaf_y net
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$distance < $nearest_distance} {
            set nearest $net
            set nearest_distance $distance
        }
    }

    # The leaf buffer's cell serves the bank too
    foreach iterm [$nearest getITerms] {
        if {[$iterm isOutputSignal]} {
            set master [[$iterm getInst] getMaster]
        }
    }
    if {![string match BUF* [$master getName]]} {
        error "bank clocks: the leaf of $name is driven by [$master getName], no buffer"
    }

    set chosen ""
    set net $nearest
    for {set level 0} {$level <= $lead_levels && $net ne ""} {incr level} {
        if {[llength [$net getITerms]] < $fanout_limit} {
            set chosen $net
        }
        set net [feeding_net $net]
    }
    if {$chosen eq ""} {
        error "bank clocks: no net of the tree with room for $name"
    }

    # The buffer stands a few microns into the core, past the short rows in
    # front of the bank, whose rails are fed from one side only.
    set core [$block getCoreArea]
    set inward [expr {round($buffer_offset * [$block getDefUnits])}]
    set x [expr {$x < ([$core xMin] + [$core xMax]) / 2 ? $x + $inward : $x - $inward}]
    set label [string map {. _} $name]
    set buffer [odb::dbInst_create $block $master bank_clock_buffer_$label]
    $buffer setLocation [expr {round($x)}] [expr {round($y)}]
    $buffer setPlacementStatus PLACED
    set bank_net [odb::dbNet_create $block bank_clock_$label]
    $bank_net setSigType CLOCK
    [$buffer findITerm A] connect $chosen
    [$buffer findITerm Y] connect $bank_net
    foreach iterm $iterms {
        $iterm connect $bank_net
    }
    $buffer setDoNotTouch 1
}
global_connect
puts "bank clocks: [llength $::bank_clock_pins] clock pins on [dict size $banks] buffers of the register tree"
