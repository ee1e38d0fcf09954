# ============================================================================
# top_gate_split.tcl : wide clock gates cloned per column
# ============================================================================
# A gate whose registers spread over more than TOP_GATE_SPLIT um of the band
# gets one clone for each further column of its registers, with the same
# clock, enable and test enable, placed at the middle of that column's
# registers. The tree below each gate is then local, so the top's tree does
# not grow with the band's width. 0 turns the split off.

if {![info exists ::env(TOP_GATE_SPLIT)] || $::env(TOP_GATE_SPLIT) <= 0} {
    return
}

source [file join [file dirname [info script]] top_geometry.tcl]
top_geometry

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

proc nearest_column {x} {
    set nearest 0
    for {set column 1} {$column < 8} {incr column} {
        if {abs($x - [lindex [slice_north_centre $column] 0]) <
            abs($x - [lindex [slice_north_centre $nearest] 0])} {
            set nearest $column
        }
    }
    return $nearest
}

# ============================================================================
# Wide gates
# ============================================================================

set wide {}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated eq "NULL"} continue
    set xs {}
    foreach iterm [$gated getITerms] {
        if {[$iterm isOutputSignal]} continue
        lappend xs [expr {double([lindex [[$iterm getInst] getLocation] 0]) / $dbu}]
    }
    if {[llength $xs] < 2} continue
    if {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] > $::env(TOP_GATE_SPLIT)} {
        lappend wide $inst
    }
}

# ============================================================================
# Clones
# ============================================================================
# The original keeps the column that holds most of its registers.

set clones 0
set moved 0
foreach inst $wide {
    set name  [$inst getName]
    set gated [[$inst findITerm GCLK] getNet]
    set columns [dict create]
    foreach iterm [$gated getITerms] {
        if {[$iterm isOutputSignal]} continue
        set x [expr {double([lindex [[$iterm getInst] getLocation] 0]) / $dbu}]
        dict lappend columns [nearest_column $x] $iterm
    }
    set keep [lindex [lsort -integer -decreasing -stride 2 -index 1 \
        [dict map {column sinks} $columns {llength $sinks}]] 0]
    dict for {column sinks} $columns {
        if {$column == $keep} continue
        set clone [odb::dbInst_create $block [$inst getMaster] ${name}_column$column]
        set sum_x 0.0
        set sum_y 0.0
        foreach iterm $sinks {
            lassign [[$iterm getInst] getLocation] x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
        }
        $clone setLocation [expr {round($sum_x / [llength $sinks])}] [expr {round($sum_y / [llength $sinks])}]
        $clone setPlacementStatus PLACED
        foreach pin {CLK ENA SE} {
            [$clone findITerm $pin] connect [[$inst findITerm $pin] getNet]
        }
        set net [odb::dbNet_create $block ${name}_column${column}_gclk]
        $net setSigType CLOCK
        [$clone findITerm GCLK] connect $net
        foreach iterm $sinks {
            $iterm disconnect
            $iterm connect $net
            incr moved
        }
        incr clones
    }
}
puts "top gate split: [llength $wide] gates over $::env(TOP_GATE_SPLIT) um, $clones clones, $moved registers moved"
