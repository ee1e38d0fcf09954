# ============================================================================
# slice_taps.tcl : well taps and end caps
# ============================================================================
# A step of 20 um keeps every cell well within 30 um of a tap. Rows are cut a
# half micron clear of the banks' pin edges and one row above and below them.

tapcell \
    -distance       20 \
    -tapcell_master TAPCELL_ASAP7_75t_R \
    -endcap_master  TAPCELL_ASAP7_75t_R \
    -halo_width_x   0.54 \
    -halo_width_y   0.27
