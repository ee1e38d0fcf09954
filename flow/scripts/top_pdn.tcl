# ============================================================================
# top_pdn.tcl : top power grid, M1 to M9, and bump positions
# ============================================================================
# Rails and M5 and M6 straps as in the slice, M7 straps over the whole top
# landing on the slices' M6 pins, and an M8 and M9 mesh under the bumps. The
# bump list is written beside the database for the sign-off power sources.

source [file join [file dirname [info script]] top_geometry.tcl]
top_geometry

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# ============================================================================
# Supply nets
# ============================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ============================================================================
# Lane pin tracks
# ============================================================================
# The top's M5 straps would land on the tracks of the lane pins under the
# slices, because the slice pitch is no multiple of the strap pitch. M5 is
# blocked there while the grid is built, and opened again after it.

set m5 [[[ord::get_db] getTech] findLayer M5]
set lane_blocks {}
foreach inst $::top(slices) {
    set box [$inst getBBox]
    lappend lane_blocks [odb::dbObstruction_create $block $m5 [$box xMin] 0 [$box xMax] [$box yMin]]
}

# ============================================================================
# Core grid
# ============================================================================

define_pdn_grid -name core -pins {M9} -starts_with POWER

add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -pitch 10.8 -spacing 5.280 -offset 2.7
add_pdn_stripe -grid core -layer M6 -width 0.288 -pitch 10.8 -spacing 5.112 -offset 2.7
add_pdn_stripe -grid core -layer M7 -width 0.544 -pitch 21.6 -spacing 10.256 -offset 5.4
add_pdn_stripe -grid core -layer M8 -width 1.600 -pitch 10.0 -spacing 3.400 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.600 -pitch 10.0 -spacing 3.400 -offset 2.0

# Cut pitches of 78 nm on V6 and 114 nm on V8 keep the via arrays within the
# kit's cut spacing, which the default arrays break.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ============================================================================
# Slice grid
# ============================================================================

define_pdn_grid -name slice -macro -cells $::top(slice_master) -starts_with POWER -halo {0 0 0 0}

add_pdn_connect -grid slice -layers {M6 M7} -cut_pitch 0.078

pdngen

foreach obstruction $lane_blocks {
    odb::dbObstruction_destroy $obstruction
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
    error "top grid: M9 straps missing"
}
set first_x [lindex $vdd_straps 0]
while {$first_x < $core_x0 + $pad / 2} {
    set first_x [expr {$first_x + $pitch}]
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
            error [format "top grid: no %s strap on M9 under a bump at x %.3f" $net $x]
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

puts [format "top grid: %d bumps at a pitch of %.1f um, pads of %.1f um" [llength $bumps] $pitch $pad]
