# ============================================================================
# top_post_route.tcl : laypnr hook, top timing repaired on extracted wires
# ============================================================================
# The hold of the lane inputs into the slices depends on the trunk's arrival
# at each slice's clock pin, which the estimated wires of the tree stage read
# about 35 ps early at the fast corner. Setup and hold are therefore repaired
# again on extracted wires once the top is routed, with the top's margins.

set extraction [list -ext_model_file $::env(RCX_RULES)]

repair_routed_timing \
    -setup_margin $::env(TOP_SETUP_MARGIN) \
    -hold_margin  $::env(TOP_HOLD_MARGIN) \
    -extract_args $extraction
