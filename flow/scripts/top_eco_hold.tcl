# ============================================================================
# top_eco_hold.tcl : last hold misses mended on the routed top
# ============================================================================
# Run four times, as TOP_ECO_STEP says:
#   list    fast corner alone: endpoints under the hold margin
#   check   slow corner alone: the setup slack of each
#   mend    both corners: delay cells swapped on each miss's path, routed
#   verify  fast corner alone: the endpoints still under the margin
# The lane inputs into the slices have a few ps of hold to find and little
# more setup room, which a whole delay buffer (about 20 ps at the fast corner
# and 40 at the slow one) would spend. Low-Vt delay cells slow down less from
# the fast to the slow corner, so an RVT buffer on the path is swapped for an
# SLVT or LVT delay cell that adds hold at the fast corner for little setup
# at the slow one. Each swap is timed at both corners before it is kept.

set step        $::env(TOP_ECO_STEP)
set margin      $::env(TOP_ECO_HOLD_MARGIN)
set setup_keep  $::env(TOP_ECO_SETUP_KEEP)
set misses_file $::env(RESULTS_DIR)/5_4_eco_misses.txt
set slacks_file $::env(RESULTS_DIR)/5_4_eco_slacks.txt

# ============================================================================
# Session
# ============================================================================

switch -- $step {
    list    { set corners fast; set database $::env(TOP_ECO_INPUT) }
    check   { set corners slow; set database $::env(TOP_ECO_INPUT) }
    mend    { set corners {slow fast}; set database $::env(TOP_ECO_INPUT) }
    verify  { set corners fast; set database $::env(TOP_ECO_OUTPUT) }
    default { error "top eco: unknown step $step" }
}

if {[llength $corners] > 1} {
    define_corners {*}$corners
    foreach corner $corners {
        foreach library $::env([string toupper $corner]_LIB_FILES) {
            read_liberty -corner $corner $library
        }
    }
} else {
    foreach library $::env([string toupper $corners]_LIB_FILES) {
        read_liberty $library
    }
}
read_db $database

proc time_extracted {corners} {
    set spef $::env(RESULTS_DIR)/5_4_eco.spef
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
    if {[llength $corners] > 1} {
        foreach corner $corners {
            read_spef -corner $corner $spef
        }
    } else {
        read_spef $spef
    }
    set ::clock_tree_built 1
    read_sdc $::env(TOP_SDC_FILE)
    set_propagated_clock [all_clocks]
}

proc hold_misses {margin} {
    set ends {}
    foreach path [find_timing_paths -path_delay min -group_path_count 100000 \
                      -endpoint_path_count 1 -slack_max $margin] {
        lappend ends [list [sta::get_full_name [get_property $path endpoint]] [get_property $path slack]]
    }
    return $ends
}

proc write_lines {file lines} {
    set channel [open $file w]
    foreach line $lines {
        puts $channel $line
    }
    close $channel
}

proc read_lines {file} {
    set channel [open $file]
    set lines [split [string trim [read $channel]] "\n"]
    close $channel
    lsearch -all -inline -not -exact $lines {}
}

time_extracted $corners

# ============================================================================
# Hold misses at the fast corner
# ============================================================================

if {$step eq "list"} {
    report_worst_slack -min
    set misses [hold_misses $margin]
    write_lines $misses_file $misses
    puts [format "top eco: %d endpoints under a hold margin of %s ps" [llength $misses] $margin]
    exit
}

# ============================================================================
# Setup slack at the slow corner
# ============================================================================

if {$step eq "check"} {
    set slacks {}
    foreach line [read_lines $misses_file] {
        lassign $line name hold
        set path [lindex [find_timing_paths -path_delay max -to [get_pins $name] -group_path_count 1] 0]
        set setup [expr {$path eq "" ? 1e9 : [get_property $path slack]}]
        lappend slacks [list $name $hold $setup]
    }
    write_lines $slacks_file $slacks
    puts [format "top eco: setup slack read at %d endpoints" [llength $slacks]]
    exit
}

# ============================================================================
# Verdict of the mended top
# ============================================================================

if {$step eq "verify"} {
    report_worst_slack -min
    set left [hold_misses $margin]
    foreach line $left {
        puts [format "top eco: %s still under the margin, hold %.1f ps" {*}$line]
    }
    puts [format "top eco: %d endpoints under the hold margin after routing" [llength $left]]
    exit
}

# ============================================================================
# Delay cell swaps at both corners
# ============================================================================

set delay_cells {}
foreach size {HB1xp67 HB2xp67 HB3xp67 HB4xp67 BUFx2} {
    foreach flavour {SL L R} {
        lappend delay_cells ${size}_ASAP7_75t_$flavour
    }
}

# Earliest arrival at the fast corner and latest at the slow one. An
# endpoint with no setup path (a scan input from a port whose setup the
# constraints cut) costs no setup room, so its late arrival counts as 0.
proc arrivals {pin} {
    set early [lindex [find_timing_paths -path_delay min -to $pin -corner fast -group_path_count 1] 0]
    set late  [lindex [find_timing_paths -path_delay max -to $pin -corner slow -group_path_count 1] 0]
    if {$early eq ""} {
        error "top eco: no hold path to [get_full_name $pin] at the fast corner"
    }
    set late_arrival [expr {$late eq "" ? 0.0 : [get_property $late arrival]}]
    list [get_property $early arrival] $late_arrival $early
}

# Delay cells of the top between the port and the endpoint, nearest first
proc path_cells {path} {
    set block [ord::get_db_block]
    set cells {}
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[$pin is_top_level_port] || [sta::pin_direction $pin] ne "output"} continue
        set name [get_full_name [$pin instance]]
        set inst [$block findInst $name]
        if {$inst eq "NULL" || [$inst isDoNotTouch]} continue
        if {![regexp {^(BUF|HB)\S+_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName]]} continue
        set cells [linsert $cells 0 $name]
    }
    return $cells
}

remove_fillers
global_route -start_incremental

set swaps 0
set left {}
foreach line [read_lines $slacks_file] {
    lassign $line name hold setup
    set pin  [get_pins $name]
    set need [expr {$margin - $hold}]
    set room [expr {$setup - $setup_keep}]
    lassign [arrivals $pin] fast_start slow_start path
    foreach cell [path_cells $path] {
        if {$need <= 0} break
        set inst     [get_cells $cell]
        set original [get_property $inst ref_name]
        set best ""
        foreach master $::delay_cells {
            if {$master eq $original} continue
            replace_cell $inst $master
            lassign [arrivals $pin] fast slow
            set gain [expr {$fast - $fast_start}]
            set cost [expr {$slow - $slow_start}]
            if {$gain > 0 && $cost <= $room} {
                set enough [expr {$gain >= $need}]
                set score  [expr {$enough ? -$cost : $gain - 1e6}]
                if {$best eq "" || $score > $best_score} {
                    set best $master
                    set best_score $score
                }
            }
        }
        if {$best eq ""} {
            replace_cell $inst $original
            continue
        }
        replace_cell $inst $best
        lassign [arrivals $pin] fast slow
        set need [expr {$need - ($fast - $fast_start)}]
        set room [expr {$room - ($slow - $slow_start)}]
        set fast_start $fast
        set slow_start $slow
        puts [format "top eco: %s %s to %s for %s" $cell $original $best $name]
        incr swaps
    }
    if {$need > 0} {
        lappend left [list $name $need $room]
        puts [format "top eco: %s left %.1f ps short, setup room %.1f ps" $name $need $room]
    }
}
puts [format "top eco: %d swaps, %d endpoints left short" $swaps [llength $left]]

# ============================================================================
# Delay cells inserted
# ============================================================================
# An endpoint that no swap mends, such as a slice pin driven straight from a
# register, gets one delay cell ahead of it: the cheapest at the slow corner
# that covers the rest of the margin at the fast one.

set block    [ord::get_db_block]
set inserted 0
set short    {}
foreach entry $left {
    lassign $entry name need room
    set pin [get_pins $name]
    set old_net [[sta::sta_to_db_pin $pin] getNet]
    lassign [arrivals $pin] fast_start slow_start
    set created [insert_buffer -load_pins $name -buffer_cell [lindex $::delay_cells 0] \
        -buffer_name eco_hold_buffer -net_name eco_hold_net]
    set buffer [$created getName]
    set inst [get_cells $buffer]
    set best ""
    foreach master $::delay_cells {
        replace_cell $inst $master
        lassign [arrivals $pin] fast slow
        set gain [expr {$fast - $fast_start}]
        set cost [expr {$slow - $slow_start}]
        if {$gain >= $need && $cost <= $room && ($best eq "" || $cost < $best_cost)} {
            set best $master
            set best_cost $cost
        }
    }
    # Where no cell fits the setup room, an endpoint that already meets hold
    # keeps its path and stays short of the margin alone: a delay cell there
    # would trade a met hold for a setup miss.
    if {$best eq "" && $need <= $margin} {
        set load [sta::sta_to_db_pin $pin]
        set new_net [$load getNet]
        $load disconnect
        $load connect $old_net
        odb::dbInst_destroy [$block findInst $buffer]
        odb::dbNet_destroy $new_net
        lappend short $name
        puts [format "top eco: %s meets hold, %.1f ps short of the margin, no cell within %.1f ps of setup room" \
            $name $need $room]
        continue
    }
    if {$best eq ""} {
        set best [lindex $::delay_cells end]
        lappend short $name
    }
    replace_cell $inst $best
    set wire [$old_net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr inserted
    puts [format "top eco: %s %s inserted for %s" $buffer $best $name]
}
puts [format "top eco: %d delay cells inserted, %d endpoints still short" $inserted [llength $short]]

# ============================================================================
# Routing and fill
# ============================================================================

detailed_placement
check_placement -verbose
global_route -end_incremental

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_db $::env(TOP_ECO_OUTPUT)
