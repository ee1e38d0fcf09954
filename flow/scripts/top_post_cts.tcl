# ============================================================================
# top_post_cts.tcl : top registers balanced to the slices, then repair
# ============================================================================
# The slices' registers see the trunk's delay to their clock pin plus the
# slice's own insertion delay, read from its timing view. Delay buffers go at
# the head of the top's tap net until the mean latency of the top's
# registers reaches that sum, within one buffer's delay. The constraints are
# then read again, so that the port budgets follow the built tree, and
# timing is repaired.

set block [ord::get_db_block]

set ::clock_tree_built 1
read_sdc $::env(TOP_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ============================================================================
# Latencies
# ============================================================================

proc clock_arrival {pin} {
    set arrival [get_property [get_pins $pin] arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF"} {
        error "top clock: no arrival at $pin"
    }
    return $arrival
}

# Insertion delay of the slice's view: the mean of its clock pin's shortest
# and longest clock tree path, each at the smallest input slew. The longest
# path ends at registers deep inside the slice. Balanced to it, the top's
# registers came about 100 ps after the slice's port registers and missed
# hold on the candidate ports.
proc view_insertion {library} {
    set file [open $library]
    set text [read $file]
    close $file
    set sum 0.0
    foreach kind {min max} {
        set pattern [string map [list KIND $kind] \
            {timing_type\s*:\s*KIND_clock_tree_path\s*;\s*cell_rise\s*\([^)]*\)\s*\{\s*values\s*\(\s*"([\d.]+)}]
        if {![regexp $pattern $text -> value]} {
            error "top clock: no ${kind}_clock_tree_path in $library"
        }
        set sum [expr {$sum + $value}]
    }
    expr {$sum / 2}
}
set insertion [view_insertion $::env(SLICE_LIB_SLOW)]

# Slice: its clock pin's arrival plus the view's insertion delay
set slice_sum 0.0
set slice_count 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set slice_sum [expr {$slice_sum + [clock_arrival [$inst getName]/vclk] + $insertion}]
    incr slice_count
}
set slice_latency [expr {$slice_sum / $slice_count}]

proc top_latency {} {
    set sum 0.0
    set count 0
    foreach pin [get_pins -hierarchical */CLK] {
        set cell [get_cells -of_objects $pin]
        if {![string match SDFH* [get_property [get_lib_cells -of_objects $cell] name]]} continue
        set sum [expr {$sum + [clock_arrival $pin]}]
        incr count
    }
    expr {$sum / $count}
}

# ============================================================================
# Delay at the head of the tap
# ============================================================================

set tap_buffer [$block findInst vclk_top_tap_buffer]
if {$tap_buffer eq "NULL"} {
    error "top clock: no tap buffer vclk_top_tap_buffer"
}
set delay_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_R]
set before [top_latency]
set added 0

# The trunk is held against repair, so it is released while it is edited.
$tap_buffer setDoNotTouch 0
while {[top_latency] < $slice_latency - 10.0 && $added < 24} {
    set input [[$tap_buffer findITerm A] getNet]
    $input setDoNotTouch 0
    set buffer [odb::dbInst_create $block $delay_master vclk_top_delay_$added]
    lassign [$tap_buffer getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block vclk_top_delay_net_$added]
    $net setSigType CLOCK
    [$tap_buffer findITerm A] disconnect
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $net
    [$tap_buffer findITerm A] connect $net
    $buffer setDoNotTouch 1
    $input setDoNotTouch 1
    $net setDoNotTouch 1
    incr added
    estimate_parasitics -placement
}
$tap_buffer setDoNotTouch 1
puts [format "top clock: slices at %.0f ps, top registers from %.0f to %.0f ps with %d delay buffers" \
    $slice_latency $before [top_latency] $added]

# ============================================================================
# Repair
# ============================================================================

# A port buffer that placement's repair folded into the logic comes back here.
source [file join [file dirname [info script]] top_ports.tcl]
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
