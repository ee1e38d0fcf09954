# ============================================================================
# top_eco_setup.tcl : last setup misses mended on the routed top
# ============================================================================
# Run three times, as TOP_ECO_STEP says:
#   mend    slow corner alone: cells resized along each path under the margin,
#           then buffers bypassed at the endpoints still short
#   verify  slow, then fast corner: setup under the margin, hold misses
# The routed repair meets setup on its own extraction, which sign-off reads a
# few ps worse on the long wires from the far slices to the spine. Each cell
# of such a path is tried in every drive and Vt of its function, and the best
# is kept only if the endpoint gains.

set step   $::env(TOP_ECO_STEP)
set margin $::env(TOP_ECO_SETUP_MARGIN)

switch -- $step {
    mend    { set corner slow; set database $::env(TOP_ECO_INPUT) }
    verify  { set corner $::env(CORNERS); set database $::env(TOP_ECO_OUTPUT) }
    default { error "top eco setup: unknown step $step" }
}

foreach library $::env([string toupper $corner]_LIB_FILES) {
    read_liberty $library
}
read_db $database

set spef $::env(RESULTS_DIR)/5_5_eco_setup_$corner.spef
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
read_spef $spef
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC_FILE)
set_propagated_clock [all_clocks]

proc setup_misses {margin} {
    set ends {}
    foreach path [find_timing_paths -path_delay max -group_path_count 1000 \
                      -endpoint_path_count 1 -slack_max $margin] {
        lappend ends [list [get_full_name [get_property $path endpoint]] [get_property $path slack]]
    }
    return $ends
}

proc hold_misses {margin} {
    set ends {}
    foreach path [find_timing_paths -path_delay min -group_path_count 1000 \
                      -endpoint_path_count 1 -slack_max $margin] {
        lappend ends [list [get_full_name [get_property $path endpoint]] [get_property $path slack]]
    }
    return $ends
}

# ============================================================================
# Verdict
# ============================================================================

if {$step eq "verify"} {
    if {$corner eq "slow"} {
        report_worst_slack -max
        set left [setup_misses $margin]
        foreach line $left {
            puts [format "top eco setup: %s still under the margin, setup %.1f ps" {*}$line]
        }
        puts [format "top eco setup: %d endpoints under the setup margin after routing" [llength $left]]
    } else {
        report_worst_slack -min
        set left [hold_misses 0.0]
        foreach line $left {
            puts [format "top eco setup: %s misses hold by %.1f ps" {*}$line]
        }
        puts [format "top eco setup: %d endpoints miss hold after routing" [llength $left]]
    }
    exit
}

# ============================================================================
# Resizing along each path
# ============================================================================

report_worst_slack -max
set misses [setup_misses $margin]
puts [format "top eco setup: %d endpoints under a setup margin of %s ps" [llength $misses] $margin]

# Masters of the same function: the same stem, any drive and Vt
set masters {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        lappend masters [$master getName]
    }
}

proc alternatives {master} {
    if {![regexp {^([A-Z]+[0-9]*)x[0-9p]+f?_ASAP7_75t_(R|L|SL)$} $master -> stem]} {
        return {}
    }
    if {[regexp {^(ICG|TIE|DECAP|FILLER|TAPCELL|DFF|SDF|DLL|DHL)} $stem]} {
        return {}
    }
    lsearch -all -inline -regexp $::masters "^${stem}x\[0-9p\]+f?_ASAP7_75t_(R|L|SL)\$"
}

proc endpoint_slack {pin} {
    get_property [lindex [find_timing_paths -path_delay max -to $pin -group_path_count 1] 0] slack
}

remove_fillers
global_route -start_incremental

set block [ord::get_db_block]
set resized 0
foreach line $misses {
    lassign $line name start
    set pin  [get_pins $name]
    set best_slack $start
    set path [lindex [find_timing_paths -path_delay max -to $pin -group_path_count 1] 0]
    foreach point [get_property $path points] {
        if {$best_slack >= $margin} break
        set driver [get_property $point pin]
        if {[$driver is_top_level_port] || [sta::pin_direction $driver] ne "output"} continue
        set inst [$block findInst [get_full_name [$driver instance]]]
        if {$inst eq "NULL" || [$inst isDoNotTouch] || [[$inst getMaster] isBlock]} continue
        set original [[$inst getMaster] getName]
        set cell [get_cells [$inst getName]]
        set best $original
        foreach master [alternatives $original] {
            if {$master eq $original} continue
            replace_cell $cell $master
            set slack [endpoint_slack $pin]
            if {$slack > $best_slack} {
                set best $master
                set best_slack $slack
            }
        }
        replace_cell $cell $best
        if {$best ne $original} {
            incr resized
            puts [format "top eco setup: %s %s to %s for %s" [$inst getName] $original $best $name]
        }
    }
    puts [format "top eco setup: %s from %.1f to %.1f ps" $name $start $best_slack]
}
report_worst_slack -max
puts [format "top eco setup: %d cells resized" $resized]

# ============================================================================
# Buffers bypassed at the endpoint
# ============================================================================
# An endpoint that resizing leaves short, and whose pin hangs on a buffer
# that drives other loads too, is moved onto the buffer's input net, one
# buffer at a time, while that gains. Both nets lose their wires and are
# routed again.

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

set bypassed 0
foreach line $misses {
    set name [lindex $line 0]
    set pin  [get_pins $name]
    set load [sta::sta_to_db_pin $pin]
    set slack [endpoint_slack $pin]
    while {$slack < $margin} {
        set net    [$load getNet]
        set driver [driver_of $net]
        if {$driver eq "NULL"} break
        set buffer [$driver getInst]
        if {[$buffer isDoNotTouch] || ![regexp {^BUF} [[$buffer getMaster] getName]]} break
        if {[llength [$net getITerms]] < 3} break
        set input [$buffer findITerm A]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} break
        set upstream [$input getNet]
        $load disconnect
        $load connect $upstream
        set moved [endpoint_slack $pin]
        if {$moved <= $slack} {
            $load disconnect
            $load connect $net
            break
        }
        foreach changed [list $net $upstream] {
            set wire [$changed getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
            }
        }
        puts [format "top eco setup: %s moved ahead of %s, %.1f to %.1f ps" $name [$buffer getName] $slack $moved]
        set slack $moved
        incr bypassed
    }
}
report_worst_slack -max
puts [format "top eco setup: %d buffers bypassed" $bypassed]

# ============================================================================
# Routing and fill
# ============================================================================

detailed_placement
check_placement -verbose
global_route -end_incremental

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
detailed_route -output_drc $::env(REPORTS_DIR)/5_5_eco_setup_drc.rpt -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_db $::env(TOP_ECO_OUTPUT)
