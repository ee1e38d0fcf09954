# ============================================================================
# top_bumps.tcl : lane pin tracks opened, bump positions written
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
