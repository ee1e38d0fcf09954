# ============================================================================
# top_taps.tcl : well taps and end caps in the top's rows
# ============================================================================
# Rows stop one row clear of the slices. A step of 20 um keeps every cell well
# within 30 um of a tap.

tapcell \
    -distance       20 \
    -tapcell_master TAPCELL_ASAP7_75t_R \
    -endcap_master  TAPCELL_ASAP7_75t_R \
    -halo_width_x   1.08 \
    -halo_width_y   0.27
