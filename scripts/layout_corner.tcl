# ============================================================================
# layout_corner.tcl : a routed level at one corner in OpenSTA
# ============================================================================
# Sourced by views_timing.tcl and port_clocks.tcl, which set label.

proc finish_fail {text} {
    puts "$::label FAIL: $text"
    exit 1
}

foreach name {VIEWS_CORNER VIEWS_DEF VIEWS_SPEF VIEWS_LEFS VIEWS_LIBS VIEWS_SDC VIEWS_SLEW} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        finish_fail "$name is not set"
    }
}
foreach file [concat $::env(VIEWS_LEFS) $::env(VIEWS_LIBS) \
        [list $::env(VIEWS_DEF) $::env(VIEWS_SPEF) $::env(VIEWS_SDC)]] {
    if {![file isfile $file]} {
        finish_fail "no file $file"
    }
}

foreach lef $::env(VIEWS_LEFS) {
    read_lef $lef
}
foreach library $::env(VIEWS_LIBS) {
    read_liberty $library
}
read_def $::env(VIEWS_DEF)
read_spef $::env(VIEWS_SPEF)

# Mode func without port drivers, as the views are written. Port budgets are
# not used here, so the constraints are read as before the tree and the mean
# clock arrival is not looked up.
set ::SIGNOFF_MODE func
set ::env(SDC_NO_DRIVERS) 1
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]

# Every port switches with the representative slew, clocks too.
set slew $::env(VIEWS_SLEW)
set_input_transition $slew [all_inputs]
