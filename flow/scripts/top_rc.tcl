# ============================================================================
# top_rc.tcl : wire estimates of the top, clock on M5
# ============================================================================

source $::env(PLATFORM_DIR)/setRC.tcl

# The platform prices a clock wire at about 51 ohm/um. The trunk and the tree
# are routed on M5 and above (19 ohm/um or less), so they are estimated from
# M5, as the slice's own tree is.
set_wire_rc -clock -layer M5
