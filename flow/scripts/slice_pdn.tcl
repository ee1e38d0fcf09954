# ============================================================================
# slice_pdn.tcl : slice power grid, M1 to M6
# ============================================================================
# M1 and M2 rails, M5 straps (the flow's strap settings, which slice_pins.tcl
# keeps its pins clear of) and M6 straps, which are the block's supply pins.
# Over each bank, M5 straps cross its M4 supply pins and meet the M6 straps.

# ============================================================================
# Supply nets
# ============================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ============================================================================
# Core grid
# ============================================================================

define_pdn_grid -name core -pins {M6} -starts_with POWER

add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
set strap_width  $::env(SLICE_STRAP_WIDTH)
set strap_pitch  $::env(SLICE_STRAP_PITCH)
set strap_offset $::env(SLICE_STRAP_OFFSET)
add_pdn_stripe -grid core -layer M5 -width $strap_width -pitch $strap_pitch \
    -spacing [expr {$strap_pitch / 2 - $strap_width}] -offset $strap_offset
add_pdn_stripe -grid core -layer M6 -width 0.288 -pitch 5.4 -spacing 2.412 -offset 2.7 -extend_to_boundary

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# ============================================================================
# Bank grid
# ============================================================================

define_pdn_grid -name bank -macro -cells {fakeregfile_128x64} -starts_with POWER -halo {0.54 0.27}

add_pdn_stripe -grid bank -layer M5 -width 0.216 -pitch 2.16 -spacing 0.864 -offset 0.54
add_pdn_connect -grid bank -layers {M4 M5}
add_pdn_connect -grid bank -layers {M5 M6}
