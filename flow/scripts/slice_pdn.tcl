# ============================================================================
# slice_pdn.tcl : slice power grid, M1 to M6
# ============================================================================
# M1 and M2 rails, M5 straps (the flow's strap settings, which slice_pins.tcl
# keeps its pins clear of) and M6 straps, which are the block's supply pins.
# Over each bank, M5 straps cross its M4 supply pins and meet the M6 straps.
# The slice's own M4 wires cover those pins.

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

# ============================================================================
# Bank supply pins
# ============================================================================
# Each M4 supply pin of a bank is covered by a wire of the slice, so that the
# via pads stay legal where the bank's pins are not drawn, as in the top's DRC.
# A pad alone is 96 nm high and 216 nm long, which breaks the M4 width rule
# (M4.W.3). The wires stop at the edge of the bank's M4 obstruction, because
# the pins run on to within 24 nm of the slice's wires to the signal pins.
# The flow runs pdngen after this script, and it keeps these wires.

set bank_wires [dict create]
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getName] ne "fakeregfile_128x64"} {
        continue
    }

    set blocked {}
    foreach obstruction [$master getObstructions] {
        if {[[$obstruction getTechLayer] getName] eq "M4"} {
            set box [$obstruction getBox]
            [$inst getTransform] apply $box
            lappend blocked $box
        }
    }

    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {![dict exists $bank_wires $net]} {
            dict set bank_wires $net [odb::dbSWire_create $net ROUTED]
        }
        foreach shape [$iterm getGeometries] {
            lassign $shape layer pin
            if {[$layer getName] ne "M4"} {
                continue
            }
            foreach box $blocked {
                set wire [$pin intersect $box]
                if {[$wire dx] > 0 && [$wire dy] > 0} {
                    odb::dbSBox_create [dict get $bank_wires $net] $layer \
                        [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax] STRIPE
                }
            }
        }
    }
}
