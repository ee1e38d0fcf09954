# ============================================================================
# slice_eco.tcl : functional ECO of the routed lane slice
# ============================================================================
# Run three times, as SLICE_ECO_STEP says:
#   netlist  the netlist of the routed revision A database
#   trial    the first patch placed and routed once, to name its late signals
#   apply    the final patch of scripts/eco_cones.py placed, routed and filled
# The unchanged cells are locked while the new ones are legalized, and only
# the nets whose pins changed lose their wires.

set step   $::env(SLICE_ECO_STEP)
set source $::env(SLICE_ECO_INPUT)

# ============================================================================
# Routed netlist
# ============================================================================

if {$step eq "netlist"} {
    read_db $source
    write_verilog $::env(SLICE_ECO_NETLIST)
    exit
}
if {$step ni {trial apply}} {
    error "slice eco: unknown step $step"
}

# ============================================================================
# Session
# ============================================================================

define_corners slow fast
foreach corner {slow fast} {
    foreach library $::env([string toupper $corner]_LIB_FILES) {
        read_liberty -corner $corner $library
    }
}
read_db $source

set ::clock_tree_built 1
read_sdc $::env(SLICE_SDC_FILE)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set db    [ord::get_db]

proc time_layout {label} {
    set spef $::env(RESULTS_DIR)/5_4_eco.spef
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
    foreach corner {slow fast} {
        read_spef -corner $corner $spef
    }
    set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
    set hold  [sta::time_sta_ui [sta::worst_slack_cmd min]]
    puts [format "slice eco: %s, worst setup %.1f ps, worst hold %.1f ps" $label $setup $hold]
}

time_layout "revision A"

# ============================================================================
# Patch
# ============================================================================

proc db_name {name} {
    string map {[ \\[ ] \\]} [string map {\\[ [ \\] ]} $name]
}

proc patch_net {name} {
    set block [ord::get_db_block]
    set net [$block findNet $name]
    if {$net eq "NULL" && [string match eco_net_* $name]} {
        set net [odb::dbNet_create $block $name]
    }
    if {$net eq "NULL"} {
        error "slice eco: no net $name"
    }
    return $net
}

proc pin_of {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "slice eco: [$inst getName] has no pin $pin"
    }
    return $iterm
}

remove_fillers
global_route -start_incremental

set original [dict create]
foreach inst [$block getInsts] {
    dict set original [$inst getName] 1
}
set original_nets [dict create]
foreach net [$block getNets] {
    dict set original_nets [$net getName] 1
}

set channel [open $::env(SLICE_ECO_PATCH)]
set patch [split [read $channel] "\n"]
close $channel

set added    {}
set touched  {}
set released {}
set peers    [dict create]
foreach line $patch {
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
        cell - flop {
            lassign $words kind name master_name origin
            set master [$db findMaster $master_name]
            if {$master eq "NULL"} {
                error "slice eco: no master $master_name"
            }
            set name [db_name $name]
            if {[$block findInst $name] ne "NULL"} {
                error "slice eco: $name exists already"
            }
            set inst [odb::dbInst_create $block $master $name]
            lappend added $inst
            if {$kind eq "flop"} {
                dict set peers $inst [$block findInst $origin]
            }
        }
        pin {
            lassign $words kind name pin net_name
            set net [patch_net $net_name]
            [pin_of [$block findInst $name] $pin] connect $net
            lappend touched [$net getName]
        }
        endpoint {
            lassign $words kind name pin old_name net_name
            set inst [$block findInst $name]
            if {$inst eq "NULL"} {
                error "slice eco: no instance $name"
            }
            set iterm [pin_of $inst $pin]
            set old [$iterm getNet]
            if {$old eq "NULL" || [$old getName] ne [[patch_net $old_name] getName]} {
                error "slice eco: $name/$pin is not on $old_name"
            }
            $iterm disconnect
            set net [patch_net $net_name]
            $iterm connect $net
            lappend touched [$old getName] [$net getName]
            lappend released $old
        }
        "" - "#" {}
        default {
            error "slice eco: unread patch line: $line"
        }
    }
}
global_connect
puts "slice eco: [llength $added] cells added, [llength $released] pins rewired"

# ============================================================================
# Sweep
# ============================================================================
# Gates whose outputs no longer reach a load are removed, back along their
# inputs, and never a register, macro or held cell.

set removed {}
set queue $released
while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[llength [$net getBTerms]]} continue
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } elseif {[$iterm isInputSignal]} {
            incr loads
        }
    }
    if {$loads || $driver eq "" || [$driver isDoNotTouch]} continue
    set master [$driver getMaster]
    if {[$master isBlock] || [$master isSequential] || [$master getType] ne "CORE"} continue
    set outputs_free 1
    foreach iterm [$driver getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach other [[$iterm getNet] getITerms] {
            if {[$other isInputSignal]} {
                set outputs_free 0
            }
        }
        if {[llength [[$iterm getNet] getBTerms]]} {
            set outputs_free 0
        }
    }
    if {!$outputs_free} continue
    set inputs {}
    foreach iterm [$driver getITerms] {
        set pin_net [$iterm getNet]
        if {$pin_net eq "NULL" || [$pin_net getSigType] in {POWER GROUND}} continue
        if {[$iterm isInputSignal]} {
            lappend inputs $pin_net
        }
        lappend touched [$pin_net getName]
    }
    lappend removed [$driver getName]
    odb::dbInst_destroy $driver
    lappend queue {*}$inputs
}
set empty 0
foreach name [lsort -unique $touched] {
    set net [$block findNet $name]
    if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
        odb::dbNet_destroy $net
        incr empty
    }
}
puts "slice eco: [llength $removed] cells swept, $empty nets emptied"
foreach name $removed {
    puts "slice eco: swept $name"
}

# ============================================================================
# Placement
# ============================================================================
# A new cell starts at the mean of the cells it shares small nets with, a new
# flop at its clock peer, and the legalizer moves only new cells.

set added_set [dict create]
foreach inst $added {
    dict set added_set $inst 1
}

proc spot {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set location [dict create]
foreach inst $added {
    if {[dict exists $peers $inst]} {
        dict set location $inst [spot [dict get $peers $inst]]
    }
}
for {set pass 0} {$pass < 8} {incr pass} {
    foreach inst $added {
        if {[dict exists $peers $inst]} continue
        set sum_x 0
        set sum_y 0
        set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
            set others [$net getITerms]
            if {[llength $others] > 16} continue
            foreach other $others {
                set cell [$other getInst]
                if {$cell eq $inst} continue
                if {[dict exists $added_set $cell]} {
                    if {![dict exists $location $cell]} continue
                    lassign [dict get $location $cell] x y
                } else {
                    lassign [spot $cell] x y
                }
                set sum_x [expr {$sum_x + $x}]
                set sum_y [expr {$sum_y + $y}]
                incr count
            }
        }
        if {$count} {
            dict set location $inst [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
        }
    }
}
foreach inst $added {
    if {![dict exists $location $inst]} {
        error "slice eco: no connected cell places [$inst getName]"
    }
}

foreach inst $added {
    lassign [dict get $location $inst] x y
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
}

# ============================================================================
# Setup repair of the new logic
# ============================================================================
# The restored bits of the source path run from the network ports, whose
# budget leaves them short as synthesized. Only the new cells are resized,
# rebuilt or buffered, and the revision A cells on the late paths may only
# change threshold, which keeps their footprint. Every other cell is held
# in place, the clock tree with it. A round repairs, legalizes the new cells
# and routes the nets that changed.

# Area counts for little in a patch of a hundred cells.
set_dont_use $::env(DONT_USE_CELLS)
set_opt_config -area_per_period 30 -effort high
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

proc new_cells {} {
    global original
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![dict exists $original [$inst getName]]} {
            lappend cells $inst
        }
    }
    return $cells
}

proc repair_round {label} {
    global touched original_nets
    set block [ord::get_db_block]
    set added_set [dict create]
    foreach inst [new_cells] {
        dict set added_set $inst 1
    }

    set held {}
    set locked {}
    foreach inst [$block getInsts] {
        if {[dict exists $added_set $inst]} continue
        if {![$inst isDoNotTouch]} {
            $inst setDoNotTouch 1
            lappend held $inst
        }
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    repair_timing -setup -setup_margin $::env(SLICE_SETUP_MARGIN) -remap \
        -skip_cell_moves -skip_placing_again -skip_last_gasp

    set swappable {}
    foreach path [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 4 \
                      -slack_max $::env(SLICE_SETUP_MARGIN)] {
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {[$pin is_top_level_port] || [sta::pin_direction $pin] ne "output"} continue
            set inst [$block findInst [get_full_name [$pin instance]]]
            if {$inst eq "NULL" || [[$inst getMaster] isSequential]} continue
            if {[lsearch -exact $held $inst] >= 0} {
                lappend swappable $inst
            }
        }
    }
    foreach inst [lsort -unique $swappable] {
        $inst setDoNotTouch 0
    }
    repair_timing -setup -setup_margin $::env(SLICE_SETUP_MARGIN) -sequence vt_swap \
        -skip_cell_moves -skip_placing_again -skip_last_gasp
    foreach inst $held {
        $inst setDoNotTouch 0
    }

    set added [new_cells]
    foreach inst $added {
        dict set added_set $inst 1
    }
    foreach net [$block getNets] {
        if {![dict exists $original_nets [$net getName]]} {
            lappend touched [$net getName]
        }
        foreach iterm [$net getITerms] {
            if {[dict exists $added_set [$iterm getInst]]} {
                lappend touched [$net getName]
                break
            }
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
    puts [format "slice eco: %s, %d cells added, %d revision A cells on late paths free to change threshold" \
        $label [llength $added] [llength [lsort -unique $swappable]]]

    global_route -end_incremental
    set rerouted 0
    foreach name [lsort -unique $touched] {
        set net [$block findNet $name]
        if {$net eq "NULL"} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr rerouted
        }
    }
    puts "slice eco: $label, $rerouted more nets lose their wires"
    detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -droute_end_iter 64 -verbose 1
}

# The first round times the new cells on estimated wires, the second on the
# extracted wires of the first.
estimate_parasitics -placement
repair_round "placed"
time_layout "routed once"

# ============================================================================
# Late signals
# ============================================================================
# The trial names, on each path that still misses, the first patch net whose
# own arrival leads every other input of the gates behind it by a margin.
# scripts/eco_cones.py then splits it off those gates, so that it passes
# one selecting gate instead.

# A lead of 40 ps pays for the selecting gate and the inverter of the signal.
if {$step eq "trial"} {
    set lead 40
    set late {}
    foreach path [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
                      -slack_max 0] {
        set points [get_property $path points]
        set on_path {}
        foreach point $points {
            lappend on_path [get_full_name [get_property $point pin]]
        }
        for {set index 0} {$index < [llength $points]} {incr index} {
            set pin [get_property [lindex $points $index] pin]
            if {[$pin is_top_level_port] || [sta::pin_direction $pin] ne "output"} continue
            set net [get_full_name [get_nets -of_objects $pin]]
            if {![string match eco_net_* $net]} continue
            set arrival [get_property [lindex $points $index] arrival]
            set tail {}
            set side -1e9
            foreach point [lrange $points [expr {$index + 1}] end] {
                set next [get_property $point pin]
                if {[$next is_top_level_port] || [sta::pin_direction $next] ne "output"} continue
                set cell [$next instance]
                lappend tail $cell
                foreach input [get_pins -of_objects $cell -filter "direction == input"] {
                    if {[get_full_name $input] in $on_path} continue
                    set through [lindex [find_timing_paths -path_delay max -through $input -group_path_count 1] 0]
                    if {$through eq ""} continue
                    foreach other [get_property $through points] {
                        if {[get_full_name [get_property $other pin]] eq [get_full_name $input]} {
                            set side [expr {max($side, [get_property $other arrival])}]
                        }
                    }
                }
            }
            if {[llength $tail] >= 2 && $arrival - $side >= $lead} {
                lappend late $net
                puts [format "slice eco: late signal %s at %.1f ps, the rest of its gates' inputs by %.1f ps" \
                    $net $arrival $side]
                break
            }
        }
    }
    set channel [open $::env(SLICE_ECO_LATE) w]
    puts $channel [join [lsort -unique $late] "\n"]
    close $channel
    exit
}

set touched {}
global_route -start_incremental
repair_round "extracted"

# ============================================================================
# Fill
# ============================================================================

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

if {![design_is_routed]} {
    error "slice eco: unrouted nets after the ECO"
}

time_layout "revision B"
write_db $::env(SLICE_ECO_OUTPUT)
