# ============================================================================
# macro_clock_attach.tcl : banks joined to the register tree, then repair
# ============================================================================
# Each bank clock pin joins the leaf net of the nearest flop clock pin. The
# constraints are then read again with the tree built, so that the port
# budgets count from the registers' mean clock arrival.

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

# A leaf counts if only buffers and inverters stand between it and vclk,
# because the banks' clocks must not pass a clock gate.
proc ungated {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        if {[llength [$net getBTerms]]} {
            return 1
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![regexp {^(BUF|INV|CKINV|HB)} [[$driver getMaster] getName]]} {
            return 0
        }
        set net [[$driver findITerm A] getNet]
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

foreach entry $::bank_clock_pins {
    lassign $entry name pin
    set iterm [[$block findInst $name] findITerm $pin]
    lassign [pin_point $iterm] x y
    set best ""
    set best_distance inf
    foreach leaf $leaves {
        lassign $leaf leaf_x leaf_y net
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    $iterm connect $best
}
puts "bank clocks: [llength $::bank_clock_pins] clock pins joined to the register tree"

set ::clock_tree_built 1
read_sdc $::env(SLICE_SDC_FILE)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
