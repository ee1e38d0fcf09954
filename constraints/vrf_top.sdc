# ============================================================================
# vrf_top.sdc : top constraints for every mode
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
    error "vrf_top.sdc: unknown mode $mode"
}

# ============================================================================
# Clocks
# ============================================================================

if {$mode eq "shift"} {
    set vclk_period 10000
} else {
    set vclk_period 1000
}
create_clock -name vclk -period $vclk_period [get_ports vclk]
create_clock -name pclk -period 10000        [get_ports pclk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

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

# Functional mode: scan muxes and clock gate test enables off, reset
# synchronizer in use.
if {$mode eq "func"} {
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
}
# Layout mode: test_mode is held as in func. Only scan_en must stay free for
# the hold repair of the shift paths; the bypass paths that test_mode opens
# are timed in mode shift.
if {$mode eq "layout"} {
    set_case_analysis 0 [get_ports test_mode]
}
# Shift mode: test_mode bypasses the reset synchronizer. scan_en stays free,
# so that its setup and hold to every scan mux and clock gate test enable,
# the slices' included, are timed at the shift period, together with both
# inputs of each scan mux.
if {$mode eq "shift"} {
    set_case_analysis 1 [get_ports test_mode]
}

# ============================================================================
# Port drivers and loads
# ============================================================================

if {![info exists ::env(SDC_NO_DRIVERS)]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 3.0  [get_ports {lane*_ready lane*_rvalid lane*_rdata*}]
set_load 10.0 [get_ports {cmd_ready cmd_done cmd_done_tag*}]
set_load 10.0 [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_load 10.0 [get_ports scan_out*]

# ============================================================================
# Clock crossings and asynchronous resets
# ============================================================================

# pclk and vclk are asynchronous. Every crossing goes through a two-flop
# synchronizer or a handshake whose data is held while the request is up, so
# the path is bounded to one vclk period and has no hold check.
if {$mode ne "shift"} {
    set_max_delay 1000 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks vclk]
    set_max_delay 1000 -ignore_clock_latency -from [get_clocks vclk] -to [get_clocks pclk]
    set_false_path -hold -from [get_clocks pclk] -to [get_clocks vclk]
    set_false_path -hold -from [get_clocks vclk] -to [get_clocks pclk]
}
# In mode shift the tester runs both clocks in phase at 10 ns, so they are
# timed together, and scan_en reaches both domains as one input, setup and
# hold. The register-to-register crossings keep setup at 10 ns, but their
# hold is cut: they are the asynchronous crossings of function, and a test
# never captures across them.
if {$mode eq "shift"} {
    set_false_path -hold -from [all_registers -clock pclk] -to [all_registers -clock vclk]
    set_false_path -hold -from [all_registers -clock vclk] -to [all_registers -clock pclk]
}

# The raw resets are asynchronous inputs that reach only their synchronizers
# (and, in test_mode, the reset pipeline), so they are bounded the same way.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {vrst_n prst_n}]
set_false_path -hold -from [get_ports {vrst_n prst_n}]

# ============================================================================
# Port budgets
# ============================================================================

source /opt/signoff/sdc.tcl

# Flat timing across the slices names the reference registers that the top's
# own timing chose, since the slices' registers would join the mean there.
if {[info exists ::port_reference]} {
    set outside  [list -clock vclk -reference_pin [get_pins [dict get $::port_reference vclk]]]
    set apb_side [list -clock pclk -reference_pin [get_pins [dict get $::port_reference pclk]]]
} else {
    set outside  [at_mean_arrival vclk]
    set apb_side [at_mean_arrival pclk]
}

# Lane ports
set lane_inputs  [get_ports {lane*_valid lane*_reg* lane*_elem* lane*_data*}]
set lane_outputs [get_ports {lane*_ready lane*_rvalid lane*_rdata*}]
set_input_delay  {*}$outside -max 380 $lane_inputs
set_input_delay  {*}$outside -min 0   $lane_inputs
set_output_delay {*}$outside -max 380 $lane_outputs
set_output_delay {*}$outside -min 0   $lane_outputs

# Command port
set cmd_inputs  [get_ports {cmd_valid cmd_op* cmd_vd* cmd_vs* cmd_vi* cmd_vl* cmd_stride* cmd_offset* cmd_nf* cmd_tag*}]
set cmd_outputs [get_ports {cmd_ready cmd_done cmd_done_tag*}]
set_input_delay  {*}$outside -max 500 $cmd_inputs
set_input_delay  {*}$outside -min 0   $cmd_inputs
set_output_delay {*}$outside -max 500 $cmd_outputs
set_output_delay {*}$outside -min 0   $cmd_outputs

# APB on pclk
set apb_inputs  [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_input_delay  {*}$apb_side -max 5000 $apb_inputs
set_input_delay  {*}$apb_side -min 0    $apb_inputs
set_output_delay {*}$apb_side -max 5000 $apb_outputs
set_output_delay {*}$apb_side -min 0    $apb_outputs

# Test ports: scan bit 39 is the pclk chain, the others are vclk chains
if {$mode eq "shift"} {
    set scan_budget 4000
} else {
    set scan_budget 380
}
set vclk_scan_in  {}
set vclk_scan_out {}
for {set bit 0} {$bit < 39} {incr bit} {
    lappend vclk_scan_in  "scan_in\[$bit\]"
    lappend vclk_scan_out "scan_out\[$bit\]"
}
set vclk_scan_in  [get_ports $vclk_scan_in]
set vclk_scan_out [get_ports $vclk_scan_out]
set_input_delay  {*}$outside  -max $scan_budget $vclk_scan_in
set_input_delay  {*}$outside  -min 0            $vclk_scan_in
set_output_delay {*}$outside  -max $scan_budget $vclk_scan_out
set_output_delay {*}$outside  -min 0            $vclk_scan_out
set_input_delay  {*}$apb_side -max 4000 [get_ports {scan_in[39]}]
set_input_delay  {*}$apb_side -min 0    [get_ports {scan_in[39]}]
set_output_delay {*}$apb_side -max 4000 [get_ports {scan_out[39]}]
set_output_delay {*}$apb_side -min 0    [get_ports {scan_out[39]}]

# Scan data outside mode shift. The scan ports carry no data in mode func
# (scan_en is low and the specification leaves scan_out undefined), but the
# slices' timing views still hold their scan pins to vclk, and the last flop of
# each chain still drives its port. The setup checks of these paths are cut
# outside mode shift, where they are held to 4 ns; their hold checks stay in
# every mode.
if {$mode ne "shift"} {
    set_false_path -setup -to [get_ports scan_out*]
    set_false_path -setup -from [get_ports scan_in*]
}

# scan_en is free in the layout mode so that its paths and the shift paths
# get hold repair. Its setup is cut here, at the functional period, because
# scan_en changes only while vclk runs at the shift period, where mode shift
# times it.
if {$mode eq "layout"} {
    set_false_path -setup -from [get_ports scan_en]
}
set_input_delay  {*}$outside  -max 500 [get_ports {scan_en test_mode}]
set_input_delay  {*}$outside  -min 0   [get_ports {scan_en test_mode}]

