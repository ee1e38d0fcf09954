# ============================================================================
# views_timing.tcl : port timing of a routed level at one corner
# ============================================================================

set label "views timing"
foreach name {VIEWS_INPUTS VIEWS_OUTPUTS VIEWS_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "$label FAIL: $name is not set"
        exit 1
    }
}
source [file join [file dirname [info script]] layout_corner.tcl]

# The model's arcs hold no uncertainty: the integrating level adds its own.
set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold  0 [all_clocks]

# ============================================================================
# Ports timed from the clock edge at the clock port
# ============================================================================

set inputs  [get_ports -filter "direction == input" $::env(VIEWS_INPUTS)]
set outputs [get_ports -filter "direction == output" $::env(VIEWS_OUTPUTS)]
if {![llength $inputs] || ![llength $outputs]} {
    finish_fail "no ports match '$::env(VIEWS_INPUTS)' or '$::env(VIEWS_OUTPUTS)'"
}

# Each port keeps the clock of its budget, now counted from the clock port.
set port_clock {}
foreach port [concat $inputs $outputs] {
    set name [get_full_name $port]
    set clock [expr {[string match apb_* $name] ? "pclk" : "vclk"}]
    dict set port_clock $name $clock
}
unset_input_delay  $inputs
unset_output_delay $outputs
foreach port $inputs {
    set_input_delay 0 -clock [dict get $port_clock [get_full_name $port]] $port
}
foreach port $outputs {
    set_output_delay 0 -clock [dict get $port_clock [get_full_name $port]] $port
}

set out [open $::env(VIEWS_OUT) w]
puts $out "# port\tclock\tarc\tps"

# Setup and hold of an input, from its worst path into the level. The slack
# of an input that drives nothing reads 0 rather than none, so such an input
# is told by its timing graph, which has no edge out of it.
foreach port $inputs {
    set name   [get_full_name $port]
    set clock  [dict get $port_clock $name]
    set period [get_property [get_clocks $clock] period]
    set edges  [[lindex [[sta::get_port_pin $port] vertices] 0] out_edge_iterator]
    set driven [$edges has_next]
    $edges finish
    if {!$driven} {
        puts $out "$name\t$clock\tunread\t0"
        continue
    }
    set slacks {}
    foreach edge {rise fall} {
        dict set slacks setup_$edge [get_property $port slack_max_$edge]
        dict set slacks hold_$edge  [get_property $port slack_min_$edge]
    }
    dict for {arc slack} $slacks {
        if {![string is double -strict $slack] || abs($slack) >= 1e6} {
            continue
        }
        set value [expr {[string match setup_* $arc] ? $period - $slack : -$slack}]
        puts $out "$name\t$clock\t$arc\t[format %.2f $value]"
    }
}

# Clock to output, late and early, and the load outside the port
foreach port $outputs {
    set name   [get_full_name $port]
    set clock  [dict get $port_clock $name]
    set vertex [lindex [[sta::get_port_pin $port] vertices] 0]
    puts $out "$name\t$clock\tload\t[format %.3f [sta::capacitance_sta_ui [sta::port_ext_pin_cap $port max]]]"
    foreach edge {rise fall} {
        foreach {arc limit} {late max early min} {
            set path [sta::vertex_worst_arrival_path_rf $vertex $edge $limit]
            if {$path ne "NULL" && $path ne ""} {
                puts $out "$name\t$clock\t${arc}_$edge\t[format %.2f [sta::time_sta_ui [$path arrival]]]"
            }
        }
    }
}
close $out
puts "views timing: [llength $inputs] inputs and [llength $outputs] outputs at $::env(VIEWS_CORNER), slew $slew ps"
