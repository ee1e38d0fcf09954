# ============================================================================
# top_bumps.tcl : margin straps, lane pin tracks and bump positions
# ============================================================================
# Runs after pdngen. The bump list and the sign-off power sources are written
# beside the database.

source [file join [file dirname [info script]] top_geometry.tcl]

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# ============================================================================
# Lane pin tracks
# ============================================================================

set opened 0
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq "M5" && [$box yMin] == 0} {
        odb::dbObstruction_destroy $obstruction
        incr opened
    }
}
if {$opened != 8} {
    error "top_bumps: $opened M5 blocks under the slices found, 8 expected"
}

# ============================================================================
# Margin straps
# ============================================================================
# The rails in the south margin under a slice reach no M5 strap of the core
# grid, so a second pass adds straps there. The slice leaves a gap between
# its lane pins every 1.35 um for its own M5 straps, and the margin's straps
# take every second gap, VDD and VSS in turn. M5 is blocked above the margin
# and along the south edge during the pass, so that the straps stop short of
# the slices and of the lane pins' ends.

top_geometry
set core      [$block getCoreArea]
set core_x0   [expr {double([$core xMin]) / $dbu}]
set gap_pitch 1.35

pdngen -reset
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -existing
define_pdn_grid -name margin -starts_with POWER

foreach inst $::top(slices) {
    set box [$inst getBBox]
    set x0  [expr {double([$box xMin]) / $dbu}]
    set x1  [expr {double([$box xMax]) / $dbu}]

    # Lane pins under the slice
    set pins {}
    foreach bterm [$block getBTerms] {
        set pin_box [$bterm getBBox]
        set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
        if {[regexp {^lane\d_} [$bterm getName]] && $x > $x0 && $x < $x1} {
            lappend pins $x
        }
    }
    set pins [lsort -real $pins]

    # Phase of the gap centres, on the site grid
    set phases {}
    foreach left [lrange $pins 0 end-1] right [lrange $pins 1 end] {
        if {$right - $left > 0.5} {
            set centre [expr {($left + $right) / 2.0 - $x0}]
            lappend phases [expr {$centre - $gap_pitch * round($centre / $gap_pitch)}]
        }
    }
    if {[llength $phases] < 10} {
        error "top_bumps: [llength $phases] gaps between the lane pins under [$inst getName]"
    }
    set phase [expr {[tcl::mathop::+ {*}$phases] / [llength $phases]}]
    set phase [expr {$::top(site) * round($phase / $::top(site))}]
    while {$phase < 0.5} {
        set phase [expr {$phase + $gap_pitch}]
    }

    # Every strap must clear the pins by more than its own width
    for {set x [expr {$x0 + $phase}]} {$x < $x1} {set x [expr {$x + 2 * $gap_pitch}]} {
        foreach pin $pins {
            if {abs($pin - $x) < 0.2} {
                error [format "top_bumps: margin strap at x %.3f meets a lane pin at %.3f" $x $pin]
            }
        }
    }

    set pairs [expr {int(($x1 - $x0 - $phase - 2 * $gap_pitch) / (4 * $gap_pitch)) + 1}]
    add_pdn_stripe -grid margin -layer M5 -width 0.120 -pitch [expr {4 * $gap_pitch}] \
        -spacing [expr {2 * $gap_pitch - 0.120}] -offset [expr {$x0 + $phase - $core_x0}] \
        -number_of_straps $pairs -extend_to_boundary
}

add_pdn_connect -grid margin -layers {M2 M5}
add_pdn_connect -grid margin -layers {M5 M6}

set m5       [[[ord::get_db] getTech] findLayer M5]
set die      [$block getDieArea]
set slice_y0 [[[lindex $::top(slices) 0] getBBox] yMin]
set keepouts [list \
    [odb::dbObstruction_create $block $m5 [$die xMin] $slice_y0 [$die xMax] [$die yMax]] \
    [odb::dbObstruction_create $block $m5 [$die xMin] [$die yMin] [$die xMax] [expr {[$core yMin] / 2}]]]
pdngen
foreach keepout $keepouts {
    odb::dbObstruction_destroy $keepout
}

# ============================================================================
# Bumps
# ============================================================================
# VDD bumps stand over every fifth VDD strap of M9, one bump pitch apart in
# both directions, and VSS bumps halfway between them in both. Each bump
# feeds its strap at four points under its pad.

proc strap_centres {net_name layer_name} {
    set block [ord::get_db_block]
    set dbu   [$block getDefUnits]
    set centres {}
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne $layer_name} continue
            lappend centres [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        }
    }
    lsort -real -unique $centres
}

set pitch [top_setting TOP_BUMP_PITCH]
set pad   [top_setting TOP_BUMP_PAD]
set core  [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]

set vdd_straps [strap_centres VDD M9]
set vss_straps [strap_centres VSS M9]
if {[llength $vdd_straps] < 2 || [llength $vss_straps] < 2} {
    error "top_bumps: M9 straps missing"
}
set first_x ""
foreach centre $vdd_straps {
    if {$first_x eq "" && $centre >= $core_x0 + $pad / 2} {
        set first_x $centre
    }
}
set first_y [expr {$core_y0 + $pitch / 2.0}]

set bumps {}
foreach {net shift} [list VDD 0.0 VSS [expr {$pitch / 2.0}]] {
    set straps [expr {$net eq "VDD" ? $vdd_straps : $vss_straps}]
    for {set x [expr {$first_x + $shift}]} {$x <= $core_x1 - $pad / 2} {set x [expr {$x + $pitch}]} {
        set strap_x ""
        foreach centre $straps {
            if {abs($centre - $x) < 0.01} {
                set strap_x $centre
            }
        }
        if {$strap_x eq ""} {
            error [format "top_bumps: no %s strap on M9 under a bump at x %.3f" $net $x]
        }
        for {set y [expr {$first_y + $shift}]} {$y <= $core_y1 - $pad / 2} {set y [expr {$y + $pitch}]} {
            lappend bumps [list $net $strap_x $y]
        }
    }
}

set bump_file    [open $::env(RESULTS_DIR)/vrf_top.bumps w]
set sources_file [open $::env(RESULTS_DIR)/vrf_top.power_sources.toml w]
foreach net {VDD VSS} {
    set points {}
    foreach bump $bumps {
        lassign $bump bump_net x y
        if {$bump_net ne $net} continue
        puts $bump_file [format "%s %.3f %.3f" $net $x $y]
        foreach step {-6 -2 2 6} {
            lappend points [format {["M9", %.3f, %.3f]} $x [expr {$y + $step}]]
        }
    }
    puts $sources_file "sources.$net = \[[join $points {, }]\]"
}
close $bump_file
close $sources_file

puts [format "top bumps: %d bumps at a pitch of %.1f um, pads of %.1f um" [llength $bumps] $pitch $pad]
