# ============================================================================
# slice_post_route.tcl : laypnr hook, routed clock tree evened, timing repaired
# ============================================================================
# The tree is balanced on estimated wires, and the routed wires leave a few
# thin buffers slow. The registers at the ports must stay within 50 ps of
# their mean arrival, so the routed tree is evened out to a 40 ps skew and
# rerouted where it changed. Setup and hold are then repaired on extracted
# wires, with the flow's margins.

set extraction [list -ext_model_file $::env(RCX_RULES)]

repair_clock_tree -max_skew 40 -extract_args $extraction

repair_routed_timing \
    -setup_margin $::env(SLICE_SETUP_MARGIN) \
    -hold_margin  $::env(SLICE_HOLD_MARGIN) \
    -extract_args $extraction
