# ============================================================================
# check_targets.tcl : utilization, SLVT, channels and aspect of a DEF
# ============================================================================
# TARGET=utilization|slvt|channels|aspect DEF=FILE LEFS="FILE ..." \
#     openroad -exit -no_init scripts/check_targets.tcl
# LABEL names the level or stage in the result line.

set utilization_target 46.0
set utilization_band   1.0
set slvt_limit         28.0
set channel_limit      12.0
set aspect_min         2.9
set aspect_max         3.1

proc finish {verdict text} {
    puts "$::label $verdict: $text"
    exit [expr {$verdict eq "PASS" ? 0 : 1}]
}

foreach name {TARGET DEF LEFS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "check_targets FAIL: $name is not set"
        exit 1
    }
}
set target $::env(TARGET)
set label  [expr {[info exists ::env(LABEL)] ? "$::env(LABEL) $target" : $target}]
if {$target ni {utilization slvt channels aspect}} {
    finish FAIL "unknown target $target"
}
foreach file [concat $::env(LEFS) [list $::env(DEF)]] {
    if {![file isfile $file]} {
        finish FAIL "no file $file"
    }
}

# ============================================================================
# Layout
# ============================================================================

foreach lef $::env(LEFS) {
    read_lef $lef
}
read_def $::env(DEF)
set block [ord::get_db_block]
if {$block eq "NULL" || [llength [$block getInsts]] == 0} {
    finish FAIL "$::env(DEF) holds no placed design"
}
set dbu [$block getDefUnits]

proc area_um2 {box} {
    global dbu
    expr {double([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin]) / $dbu / $dbu}
}

# Fill and decap cells are placed after routing and count as empty core.
proc is_fill {master} {
    regexp {^(FILLER|DECAP)} [$master getName]
}

set unplaced 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isFiller] && [$inst getPlacementStatus] in {NONE UNPLACED}} {
        incr unplaced
    }
}
if {$unplaced} {
    finish FAIL "$unplaced instances are not placed"
}

# ============================================================================
# Utilization: cells and macros over the core
# ============================================================================

if {$target eq "utilization"} {
    set core_area [area_um2 [$block getCoreArea]]
    if {$core_area <= 0} {
        finish FAIL "the DEF has no rows, so no core"
    }
    set cell_area  0.0
    set macro_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[is_fill $master]} continue
        set area [area_um2 [$inst getBBox]]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
        } else {
            set cell_area [expr {$cell_area + $area}]
        }
    }
    set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
    set text [format "%.1f%% (cells %.0f um2, macros %.0f um2, core %.0f um2), target %.0f +- %.0f%%" \
        $utilization $cell_area $macro_area $core_area $utilization_target $utilization_band]
    finish [expr {abs($utilization - $utilization_target) <= $utilization_band ? "PASS" : "FAIL"}] $text
}

# ============================================================================
# SLVT share of the level's own cells
# ============================================================================

if {$target eq "slvt"} {
    set cells 0
    set slvt  0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [is_fill $master] || [regexp {^TAPCELL} [$master getName]]} continue
        incr cells
        if {[string match *_ASAP7_75t_SL [$master getName]]} {
            incr slvt
        }
    }
    if {$cells == 0} {
        finish FAIL "no standard cells"
    }
    set share [expr {100.0 * $slvt / $cells}]
    set text [format "%.1f%% (%d of %d cells), limit %.0f%%" $share $slvt $cells $slvt_limit]
    finish [expr {$share <= $slvt_limit ? "PASS" : "FAIL"}] $text
}

# ============================================================================
# Aspect ratio of the die
# ============================================================================

if {$target eq "aspect"} {
    set die    [$block getDieArea]
    set width  [expr {double([$die xMax] - [$die xMin]) / $dbu}]
    set height [expr {double([$die yMax] - [$die yMin]) / $dbu}]
    if {$height <= 0} {
        finish FAIL "the DEF has no die area"
    }
    set ratio [expr {$width / $height}]
    set text [format "%.3f x %.3f um, %.2f to 1, target %.1f to %.1f" \
        $width $height $ratio $aspect_min $aspect_max]
    finish [expr {$ratio >= $aspect_min && $ratio <= $aspect_max ? "PASS" : "FAIL"}] $text
}

# ============================================================================
# Channels between neighbouring slices
# ============================================================================
# Slices that overlap in y are neighbours in one row, and the channel is the
# gap between their outlines.

set slices {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "vrf_slice"} {
        set box [$inst getBBox]
        lappend slices [list [$box xMin] [$box xMax] [$box yMin] [$box yMax] [$inst getName]]
    }
}
if {[llength $slices] < 2} {
    finish FAIL "[llength $slices] instances of vrf_slice, so no channel"
}
set slices [lsort -integer -index 0 $slices]
set widest -1.0
set narrowest inf
set channels 0
for {set i 0} {$i < [llength $slices]} {incr i} {
    lassign [lindex $slices $i] x0 x1 y0 y1 name
    for {set j [expr {$i + 1}]} {$j < [llength $slices]} {incr j} {
        lassign [lindex $slices $j] nx0 nx1 ny0 ny1 next
        if {$ny1 <= $y0 || $ny0 >= $y1} continue
        set gap [expr {double($nx0 - $x1) / $dbu}]
        if {$gap < 0} {
            finish FAIL "$name and $next overlap"
        }
        set widest    [expr {max($widest, $gap)}]
        set narrowest [expr {min($narrowest, $gap)}]
        incr channels
        break
    }
}
if {$channels != [llength $slices] - 1} {
    finish FAIL "[llength $slices] slices form $channels channels, not one row"
}
set text [format "widest %.3f um, narrowest %.3f um over %d channels, limit %.0f um" \
    $widest $narrowest $channels $channel_limit]
finish [expr {$widest <= $channel_limit ? "PASS" : "FAIL"}] $text
