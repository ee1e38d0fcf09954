# ============================================================================
# slice_rc.tcl : wire estimates of the slice, clock on M5
# ============================================================================

source $::env(PLATFORM_DIR)/setRC.tcl

# The platform's clock wire is priced at about 51 ohm/um. The tree is routed
# on M5 (19 ohm/um), so the tree and the repairs are estimated from that layer.
set_wire_rc -clock -layer M5
