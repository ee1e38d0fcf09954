# ============================================================================
# vrf_slice.sdc : lane slice constraints for every mode
# ============================================================================
# Times in ps, loads in fF. SIGNOFF_MODE selects func, shift or layout. The
# layout flow reads mode layout, which is func with scan_en left free, so that
# the shift paths get hold repair.

if {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
} else {
    set mode func
}
if {$mode ni {func shift layout}} {
    error "vrf_slice.sdc: unknown mode $mode"
}

# ============================================================================
# Clock
# ============================================================================

if {$mode eq "shift"} {
    set vclk_period 10000
} else {
    set vclk_period 1000
}
create_clock -name vclk -period $vclk_period [get_ports vclk]
set_clock_uncertainty -setup 30 [get_clocks vclk]
set_clock_uncertainty -hold  8  [get_clocks vclk]

# ============================================================================
# Derates
# ============================================================================

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The bank macro has a typical view only, so it gets twice the cell derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# ============================================================================
# Test mode
# ============================================================================

# Functional mode: the scan muxes and the clock gates' test enables are off.
if {$mode eq "func"} {
    set_case_analysis 0 [get_ports scan_en]
}
# Shift mode leaves scan_en free, so that its setup and hold to every scan
# mux and clock gate test enable are timed at the shift period, together with
# both inputs of each scan mux.

# ============================================================================
# Port drivers and loads
# ============================================================================

set lane_inputs  [get_ports {lane_rd*_valid lane_rd*_reg* lane_rd*_elem* lane_wb*_valid lane_wb*_reg* lane_wb*_elem* lane_wb*_data*}]
set lane_outputs [get_ports {lane_rd*_ready lane_rd*_rvalid lane_rd*_rdata* lane_wb*_ready}]
set net_inputs   [get_ports {net_cmd_* net_cand_ready net_pass_valid net_rd_* net_wr_* net_launch net_swap_in net_in_* net_swap_out}]
set net_outputs  [get_ports {net_cand_valid* net_cand_src_* net_cand_dst_* net_cand_zero* net_cand_tag* net_pass_ready* net_out_data*}]

# Views for the top are written without drivers (SDC_NO_DRIVERS), because the
# timing model would otherwise count the clock port's driver into every arc.
if {![info exists ::env(SDC_NO_DRIVERS)]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 3.0 [all_outputs]

# ============================================================================
# Design rules
# ============================================================================

# Repair builds buffer trees for scan_en and the wide enables to this limit.
set_max_fanout 32 [current_design]

# ============================================================================
# Port budgets
# ============================================================================

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival vclk]

# Lane ports. Once the clock tree is built, a lane input may change up to
# 30 ps before the registers' mean clock arrival. The top drives these pins
# from its own ports, whose registers run ahead of the slice's, and only the
# slice can delay the short paths from a lane pin to its input registers
# without slowing the long ones. Before the tree, with ideal clocks, the
# budget is 0, so that the early repair buffers no hold paths.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set lane_hold_budget -30
} else {
    set lane_hold_budget 0
}
set_input_delay  {*}$outside -max 460 $lane_inputs
set_input_delay  {*}$outside -min $lane_hold_budget $lane_inputs
set_output_delay {*}$outside -max 460 $lane_outputs
set_output_delay {*}$outside -min 0   $lane_outputs

# Network ports
set_input_delay  {*}$outside -max 500 $net_inputs
set_input_delay  {*}$outside -min 0   $net_inputs
set_output_delay {*}$outside -max 500 $net_outputs
set_output_delay {*}$outside -min 0   $net_outputs
# The pass handshake and the pass data cross half the die to the spine, where
# the routed top needs about 500 ps of wire and logic before the spine's
# registers and its launch gate: these outputs leave 270 ps inside the slice.
set_output_delay {*}$outside -max 700 [get_ports {net_pass_ready* net_out_data*}]

# Reset and test ports
if {$mode eq "shift"} {
    set scan_budget 5000
} else {
    set scan_budget 500
}
set_input_delay  {*}$outside -max 500 [get_ports {rst_n scan_en}]
set_input_delay  {*}$outside -min 0   [get_ports {rst_n scan_en}]

# The top ties slice_id to constants beside the slice's pins, so it never
# switches in operation. Its budget only bounds the address generator's
# paths from it, which revision B's segment mask lengthens.
set_input_delay  {*}$outside -max 250 [get_ports slice_id*]
set_input_delay  {*}$outside -min 0   [get_ports slice_id*]
set_input_delay  {*}$outside -max $scan_budget [get_ports scan_in*]
set_input_delay  {*}$outside -min 0            [get_ports scan_in*]
set_output_delay {*}$outside -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$outside -min 0            [get_ports scan_out*]
