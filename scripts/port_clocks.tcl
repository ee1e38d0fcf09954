# ============================================================================
# port_clocks.tcl : clock insertion and skew at the port registers
# ============================================================================

set label "port clocks"
foreach name {PORT_GROUPS PORT_LABEL} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "$label FAIL: $name is not set"
        exit 1
    }
}
source [file join [file dirname [info script]] layout_corner.tcl]
set label "port clocks $::env(PORT_LABEL)"

# Latency of a register's clock pin, midway between early and late, as the
# port budgets count it
proc latency {pin} {
    set vertex [lindex [$pin vertices] 0]
    set arrivals {}
    foreach limit {min max} {
        set path [sta::vertex_worst_arrival_path_rf $vertex rise $limit]
        if {$path eq "NULL" || $path eq ""} {
            return ""
        }
        lappend arrivals [sta::time_sta_ui [$path arrival]]
    }
    expr {([lindex $arrivals 0] + [lindex $arrivals 1]) / 2.0}
}

# Clock pin of every edge-triggered register. Clock gates are no registers
# here. Hard macros (PORT_BLOCKS) are counted apart at their clock pins,
# because their own registers lie behind their timing views.
set register_clock {}
foreach pin [all_registers -edge_triggered -clock_pins] {
    dict set register_clock [get_full_name [get_cells -of_objects $pin]] $pin
}
set blocks [expr {[info exists ::env(PORT_BLOCKS)] ? $::env(PORT_BLOCKS) : ""}]

proc instance_of {pin} {
    if {[catch {get_cells -of_objects $pin} instance] || ![llength $instance]} {
        return ""
    }
    return $instance
}

proc print_row {group latencies} {
    if {![llength $latencies]} {
        puts [format "%-28s %-13s %5d %8s %8s %8s %8s" $::env(PORT_LABEL) $group 0 - - - -]
        return
    }
    set low  [tcl::mathfunc::min {*}$latencies]
    set high [tcl::mathfunc::max {*}$latencies]
    set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
    puts [format "%-28s %-13s %5d %8.1f %8.1f %8.1f %8.1f" $::env(PORT_LABEL) $group \
        [llength $latencies] $low $mean $high [expr {$high - $low}]]
}

# ============================================================================
# Registers behind each group of ports
# ============================================================================

set paths {-path_delay max -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint}
set found 0
dict for {group patterns} $::env(PORT_GROUPS) {
    set inputs  [get_ports -quiet -filter "direction == input" $patterns]
    set outputs [get_ports -quiet -filter "direction == output" $patterns]
    if {![llength $inputs] && ![llength $outputs]} {
        finish_fail "group $group: no ports match '$patterns'"
    }

    # Path ends with the clock pin of the far end
    set ends {}
    if {[llength $inputs]} {
        foreach path_end [find_timing_paths -from $inputs {*}$paths] {
            lappend ends [get_property $path_end endpoint] [get_property $path_end endpoint_clock_pin]
        }
    }
    if {[llength $outputs]} {
        foreach path_end [find_timing_paths -to $outputs {*}$paths] {
            set pin [get_property $path_end startpoint]
            lappend ends $pin $pin
        }
    }

    set clock_pins {registers {} blocks {}}
    foreach {pin clock} $ends {
        set instance [instance_of $pin]
        if {$instance eq ""} {
            continue
        }
        set name [get_full_name $instance]
        if {[get_property $instance ref_name] in $blocks} {
            if {[dict exists $register_clock $name]} {
                set clock [dict get $register_clock $name]
            }
            if {$clock ne "" && [get_property $clock direction] eq "input"} {
                dict set clock_pins blocks [get_full_name $clock] $clock
            }
        } elseif {[dict exists $register_clock $name]} {
            set clock [dict get $register_clock $name]
            dict set clock_pins registers [get_full_name $clock] $clock
        }
    }

    dict for {kind pins} $clock_pins {
        set latencies {}
        dict for {name pin} $pins {
            set value [latency $pin]
            if {$value eq ""} {
                finish_fail "group $group: no clock arrival at $name"
            }
            lappend latencies $value
        }
        if {$kind eq "registers"} {
            print_row $group $latencies
            incr found [llength $latencies]
        } elseif {[llength $latencies]} {
            print_row "$group macros" $latencies
        }
    }
}
if {!$found} {
    finish_fail "no port registers found"
}
puts "$label: done, clock ports at $slew ps"
