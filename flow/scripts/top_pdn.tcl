# ============================================================================
# top_pdn.tcl : top power grid from M1 rails to the M9 mesh
# ============================================================================
# Rails and M5 and M6 straps as in the slice, M7 straps over the whole top
# landing on the slices' M6 pins, and an M8 and M9 mesh under the bumps. M8
# and M9 carry nothing else. The flow runs pdngen after this file.

source [file join [file dirname [info script]] top_geometry.tcl]
top_geometry

set block [ord::get_db_block]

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
# blocked there while the grid is built. top_bumps.tcl opens it again and
# draws the margin's own straps between the lane pins.

set m5 [[[ord::get_db] getTech] findLayer M5]
foreach inst $::top(slices) {
    set box [$inst getBBox]
    odb::dbObstruction_create $block $m5 [$box xMin] 0 [$box xMax] [$box yMin]
}

# ============================================================================
# Core grid
# ============================================================================

define_pdn_grid -name core -pins {M9} -starts_with POWER

add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -pitch 10.8 -spacing 5.280 -offset 2.7
add_pdn_stripe -grid core -layer M6 -width 0.288 -pitch 10.8 -spacing 5.112 -offset 2.7

# The slices draw almost all of the top's power through their M6 pins. M7
# straps every 10.8 um and M8 and M9 at the kit's widest metal (2 um) keep
# the drop at the slice centres within the limit. M9 keeps its 10 um pitch,
# on which the bumps stand.
add_pdn_stripe -grid core -layer M7 -width 0.544 -pitch 10.8 -spacing 4.856 -offset 5.4
add_pdn_stripe -grid core -layer M8 -width 2.000 -pitch 6.0  -spacing 1.000 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 2.000 -pitch 10.0 -spacing 3.000 -offset 2.0

# The M6 pattern leaves VDD alone in the south margin, so one VSS strap is
# added there for the margin's M5 straps to reach.
add_pdn_stripe -grid core -layer M6 -width 0.288 -pitch 10.8 -offset 1.08 -nets VSS -number_of_straps 1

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
