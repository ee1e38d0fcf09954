# ============================================================================
# top_post_route.tcl : laypnr hook, top timing repaired on extracted wires
# ============================================================================
# The port budgets count from the register whose clock arrival is nearest the
# mean (the -reference_pin that the constraints choose). The route stage reads
# the constraints as written at global route, with the register chosen on
# estimated wires; on the routed top that register's fast-corner arrival was
# 22 ps later than the mean, so the lane inputs' hold into the slices read
# 22 ps better here than in sign-off (runs/top_layout_02.rst). The
# constraints are therefore read again on extracted wires, the register is
# chosen afresh, and setup and hold are repaired with the top's margins.

set extraction [list -ext_model_file $::env(RCX_RULES)]

extract_parasitics {*}$extraction -for_timing
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC_FILE)
set_propagated_clock [all_clocks]
puts "top post-route: constraints read again on extracted wires"
report_worst_slack -min
report_worst_slack -max

repair_routed_timing \
    -setup_margin $::env(TOP_SETUP_MARGIN) \
    -hold_margin  $::env(TOP_HOLD_MARGIN) \
    -extract_args $extraction

# Once more on the repaired top, so that the written constraints name the
# register nearest the mean as it now stands.
extract_parasitics {*}$extraction -for_timing
read_sdc $::env(TOP_SDC_FILE)
set_propagated_clock [all_clocks]
puts "top post-route: constraints read again after repair"
report_worst_slack -min
report_worst_slack -max
