# ============================================================================
# top_final_rc.tcl : resistance of M8 and M9 for the final report
# ============================================================================

# The platform gives the mesh layers no resistance, and the grid analysis of
# the final report stops on that. The values are those of the extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
