# ============================================================================
# top_post_place.tcl : trunk, chains, spares and port buffers after placement
# ============================================================================

set top_scripts [file dirname [info script]]
source [file join $top_scripts top_trunk.tcl]
source [file join $top_scripts top_gate_split.tcl]
source [file join $top_scripts top_scan.tcl]
source [file join $top_scripts top_spares.tcl]
source [file join $top_scripts top_ports.tcl]
