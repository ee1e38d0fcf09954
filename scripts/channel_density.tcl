# ============================================================================
# channel_density.tcl : spine band tracks against its densest cut
# ============================================================================
# Reads the placed top (DENSITY_DB, a database, or DENSITY_DEF with the LEF
# files in DENSITY_LEFS) and fails when the band's usable horizontal tracks
# hold less than a third in reserve over the densest vertical cut.
# DENSITY_BAND_HEIGHT, in microns, replaces the band's height from its foot.
#
# The density of a channel is the largest number of distinct nets that cross
# or touch one vertical cut, and it bounds the channel's track count from
# below ("Nearly Optimal Algorithms and Bounds for Multilayer Channel
# Routing", Section 1). A net here is a signal with all its repeaters.

proc fail {text} {
    puts "channel density FAIL: $text"
    exit 1
}

# Usable share of each horizontal layer's free tracks, from the specification
set layer_shares {M2 0.25 M4 0.60 M6 0.60}
set reserve      [expr {4.0 / 3.0}]

# ============================================================================
# Database
# ============================================================================

if {[info exists ::env(DENSITY_DB)]} {
    if {![file exists $::env(DENSITY_DB)]} {
        fail "no database $::env(DENSITY_DB)"
    }
    read_db $::env(DENSITY_DB)
} elseif {[info exists ::env(DENSITY_DEF)]} {
    if {![info exists ::env(DENSITY_LEFS)]} {
        fail "DENSITY_DEF needs DENSITY_LEFS"
    }
    foreach lef $::env(DENSITY_LEFS) {
        read_lef $lef
    }
    read_def $::env(DENSITY_DEF)
} else {
    fail "neither DENSITY_DB nor DENSITY_DEF is set"
}

set block [ord::get_db_block]
if {$block eq "NULL"} {
    fail "the database holds no design"
}
set dbu  [$block getDefUnits]
set tech [[ord::get_db] getTech]

# ============================================================================
# Band
# ============================================================================
# The band runs from the top of the keep-out above the slices to the top of
# the core, across the whole core.

set slice_top  ""
set row_x0     ""
set row_x1     ""
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    if {![$inst isPlaced]} {
        fail "slice [$inst getName] is not placed"
    }
    set box [$inst getBBox]
    if {$slice_top eq "" || [$box yMax] > $slice_top} {
        set slice_top [$box yMax]
    }
    if {$row_x0 eq "" || [$box xMin] < $row_x0} {
        set row_x0 [$box xMin]
    }
    if {$row_x1 eq "" || [$box xMax] > $row_x1} {
        set row_x1 [$box xMax]
    }
}
if {$slice_top eq ""} {
    fail "no slice instance in the design"
}

set band_y0 $slice_top
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box yMin] >= $slice_top - 1 && [$box yMax] > $band_y0} {
        set band_y0 [$box yMax]
    }
}
set core    [$block getCoreArea]
set band_y1 [$core yMax]
if {[info exists ::env(DENSITY_BAND_HEIGHT)]} {
    set band_y1 [expr {$band_y0 + round($::env(DENSITY_BAND_HEIGHT) * $dbu)}]
}
if {$band_y1 <= $band_y0} {
    fail "the band has no height"
}
set band_height [expr {double($band_y1 - $band_y0) / $dbu}]

# ============================================================================
# Nets and their spans
# ============================================================================
# A terminal belongs to the band when it is a slice pin on the slice's north
# edge, a cell above the slices or in the ends, or a port off the south edge.
# Lane nets, which join the south edge to the slices' south pins, drop out.

proc in_band {x y} {
    global slice_top row_x0 row_x1
    expr {$y >= $slice_top || $x < $row_x0 || $x > $row_x1}
}

# Repeaters split a wire into several nets but need no more tracks, so nets
# joined through a buffer or an inverter count as one signal.
proc signal_of {net} {
    global parent
    set name [$net getName]
    while {[info exists parent($name)] && $parent($name) ne $name} {
        set name $parent($name)
    }
    return $name
}

foreach inst [$block getInsts] {
    if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} continue
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
            if {[$iterm getNet] ne "NULL"} {
                lappend nets [$iterm getNet]
            }
        }
    }
    if {[llength $nets] != 2} continue
    set first  [signal_of [lindex $nets 0]]
    set second [signal_of [lindex $nets 1]]
    if {$first ne $second} {
        set parent($second) $first
    }
}

foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
    set signal [signal_of $net]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} {
            set box [$iterm getBBox]
            if {[$box yMax] >= $slice_top - $dbu} {
                lappend span($signal) [expr {([$box xMin] + [$box xMax]) / 2}]
            }
        } else {
            set box [$inst getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            if {[in_band $x $y]} {
                lappend span($signal) $x
            }
        }
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        if {[$box yMin] > 0} {
            lappend span($signal) [expr {([$box xMin] + [$box xMax]) / 2}]
        }
    }
}

set events {}
set counted 0
foreach signal [array names span] {
    set xs [lsort -integer -unique $span($signal)]
    if {[llength $xs] < 2} continue
    lappend events [list [lindex $xs 0] 0] [list [lindex $xs end] 1]
    incr counted
}
if {!$counted} {
    fail "no net reaches the band"
}

# A net touching the cut counts, so at one x every start comes before any end.
set events   [lsort -integer -index 0 [lsort -integer -index 1 $events]]
set die      [$block getDieArea]
set middle_x [expr {([$die xMin] + [$die xMax]) / 2}]
set density  0
set densest  0
set cut_x    0
set middle   ""
foreach event $events {
    lassign $event x kind
    if {$middle eq "" && $x > $middle_x} {
        set middle $density
    }
    if {$kind == 0} {
        incr density
        if {$density > $densest} {
            set densest $density
            set cut_x $x
        }
    } else {
        incr density -1
    }
}

# ============================================================================
# Tracks of the band at the densest cut
# ============================================================================
# A track is lost where a supply strap on its layer crosses the cut within
# half a wire and one spacing of it. Of the rest, the layer's share is usable.

set usable 0.0
set lines  {}
foreach {layer_name share} $layer_shares {
    set layer [$tech findLayer $layer_name]
    if {$layer eq "NULL" || [$block findTrackGrid $layer] eq "NULL"} {
        fail "no tracks on $layer_name"
    }
    set grid [$block findTrackGrid $layer]
    set clearance [expr {[$layer getSpacing] + [$layer getWidth] / 2}]

    set straps {}
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} continue
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [$box getTechLayer] ne $layer} continue
                if {[$box xMin] > $cut_x || [$box xMax] < $cut_x} continue
                lappend straps [list [expr {[$box yMin] - $clearance}] [expr {[$box yMax] + $clearance}]]
            }
        }
    }

    set tracks 0
    set blocked 0
    foreach y [$grid getGridY] {
        if {$y < $band_y0 || $y > $band_y1} continue
        incr tracks
        foreach strap $straps {
            if {$y > [lindex $strap 0] && $y < [lindex $strap 1]} {
                incr blocked
                break
            }
        }
    }
    set layer_usable [expr {int(($tracks - $blocked) * $share)}]
    set usable [expr {$usable + $layer_usable}]
    lappend lines [format "channel density: %s %d tracks, %d under straps, %d usable (%.0f%%)" \
        $layer_name $tracks $blocked $layer_usable [expr {100 * $share}]]
}

# ============================================================================
# Verdict
# ============================================================================

set needed [expr {int(ceil($densest * $reserve))}]
puts [format "channel density: band %.3f to %.3f um (%.3f um), %d signals reach it" \
    [expr {double($band_y0) / $dbu}] [expr {double($band_y1) / $dbu}] $band_height $counted]
foreach line $lines {
    puts $line
}
puts [format "channel density: middle cut at x %.3f um, %d signals" [expr {double($middle_x) / $dbu}] $middle]
if {$usable >= $densest} {
    set spare [format "%.0f%% over the density" [expr {100.0 * ($usable - $densest) / $densest}]]
} else {
    set spare [format "%.0f%% short of the density" [expr {100.0 * ($densest - $usable) / $densest}]]
}
set summary [format "densest cut %d signals at x %.3f um, band %.3f um, %d usable tracks, %d needed with a third in reserve (%s)" \
    $densest [expr {double($cut_x) / $dbu}] $band_height [expr {int($usable)}] $needed $spare]
if {$usable < $needed} {
    fail $summary
}
puts "channel density PASS: $summary"
