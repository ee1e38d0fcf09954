# ============================================================================
# mode_sdc.tcl : one mode's constraints written out for hand-off
# ============================================================================
# The committed constraints choose their mode from SIGNOFF_MODE and count the
# port budgets from a register near the mean clock arrival. Written out from
# the routed layout at the slow corner, each mode's file names that register
# and needs neither the mode switch nor the sign-off helpers.

set mode   $::env(VIEWS_MODE)
set corner $::env(CORNERS)
if {[llength $corner] != 1} {
    error "mode_sdc: one corner expected, got '$corner'"
}

foreach library $::env([string toupper $corner]_LIB_FILES) {
    read_liberty $library
}
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(RESULTS_DIR)/6_final.spef

set ::clock_tree_built 1
set ::SIGNOFF_MODE $mode
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

write_sdc $::env(VIEWS_SDC_OUT)
