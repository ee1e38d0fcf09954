# ============================================================================
# top_revb_eco.tcl : revision B logic patched into the routed top
# ============================================================================
# The patch file (scripts/top_eco_cones.py) lists the tie cells to swap, the
# cells to add, their pins and the endpoints to move onto new nets. A swapped
# tie cell takes the other master on its own site and keeps its name and its
# net, so only that net is routed again. Each net of revision A is given
# with its copies of the same function in the final netlist, and the copy
# with a pin nearest the new cell serves, so that no far driver takes the
# new load.

foreach library $::env(SLOW_LIB_FILES) {
    read_liberty $library
}
read_db $::env(TOP_REVB_INPUT)
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# Database names keep the netlist's brackets escaped.
proc find_object {kind name} {
    set block [ord::get_db_block]
    set name  [string trimleft $name \\]
    set object [$block find$kind $name]
    if {$object eq "NULL"} {
        set object [$block find$kind [string map {[ \\[ ] \\]} $name]]
    }
    return $object
}

proc pin_iterm {reference} {
    set cut  [string last / $reference]
    set inst [find_object Inst [string range $reference 0 [expr {$cut - 1}]]]
    if {$inst eq "NULL"} {
        error "top revb: no instance for $reference"
    }
    set iterm [$inst findITerm [string range $reference [expr {$cut + 1}] end]]
    if {$iterm eq "NULL"} {
        error "top revb: no pin $reference"
    }
    return $iterm
}

# Distance from a point to the nearest pin of a net
proc net_distance {net x y} {
    set best 1e18
    foreach iterm [$net getITerms] {
        lassign [[$iterm getInst] getLocation] pin_x pin_y
        set best [expr {min($best, abs($pin_x - $x) + abs($pin_y - $y))}]
    }
    return $best
}

# ============================================================================
# Patch file
# ============================================================================

set swaps   {}
set cells   {}
set pins    {}
set sinks   {}
set channel [open $::env(TOP_REVB_PATCH)]
foreach line [split [read $channel] \n] {
    if {$line eq "" || [string index $line 0] eq "#"} continue
    set fields [split $line \t]
    switch -- [lindex $fields 0] {
        swap    { lappend swaps [lrange $fields 1 2] }
        cell    { lappend cells [lrange $fields 1 2] }
        pin     { lappend pins [lrange $fields 1 3] }
        sink    { lappend sinks [lrange $fields 1 2] }
        default { error "top revb: unparsed patch line: $line" }
    }
}
close $channel
if {![llength $swaps] && ![llength $sinks]} {
    error "top revb: the patch changes nothing"
}

# Every reference to revision A is resolved before anything is rewired: each
# names nets of one function, and the one with a pin nearest the new cell
# will serve.
set resolved [dict create]
foreach entry [concat $pins $sinks] {
    set reference [lindex $entry end]
    if {[lindex $reference 0] ne "old" || [dict exists $resolved $reference]} continue
    set nets {}
    foreach name [lrange $reference 1 end] {
        set net [find_object Net $name]
        if {$net ne "NULL"} {
            lappend nets $net
        }
    }
    if {![llength $nets]} {
        error "top revb: no net in the database for $reference"
    }
    dict set resolved $reference $nets
}
puts "top revb: [llength $cells] cells, [llength $sinks] endpoints, [dict size $resolved] nets of revision A"

# ============================================================================
# Anchors
# ============================================================================
# A new cell is placed by the endpoints that it feeds, directly or through
# other new cells.

set readers [dict create]
foreach entry $pins {
    lassign $entry cell pin reference
    if {[lindex $reference 0] eq "new"} {
        dict lappend readers [lindex $reference 1] $cell
    }
}
set anchors [dict create]
foreach entry $sinks {
    lassign $entry end reference
    if {[lindex $reference 0] ne "new" || [string match port/* $end]} continue
    set driver [regsub {_[A-Z0-9]+$} [lindex $reference 1] {}]
    dict lappend anchors $driver [[[pin_iterm $end] getInst] getLocation]
}
set progress 1
while {$progress} {
    set progress 0
    dict for {net cells_reading} $readers {
        set driver [regsub {_[A-Z0-9]+$} $net {}]
        if {[dict exists $anchors $driver]} continue
        set places {}
        set waiting 0
        foreach cell $cells_reading {
            if {$cell eq $driver} continue
            if {[dict exists $anchors $cell]} {
                lappend places {*}[dict get $anchors $cell]
            } else {
                incr waiting
            }
        }
        if {!$waiting} {
            dict set anchors $driver $places
            set progress 1
        }
    }
}

proc anchor {cell} {
    global anchors
    if {![dict exists $anchors $cell]} {
        error "top revb: no anchor for $cell"
    }
    set sum_x 0
    set sum_y 0
    set places [dict get $anchors $cell]
    foreach place $places {
        incr sum_x [lindex $place 0]
        incr sum_y [lindex $place 1]
    }
    list [expr {$sum_x / [llength $places]}] [expr {$sum_y / [llength $places]}]
}

# ============================================================================
# Incremental session
# ============================================================================

# Fill cells make way only for new cells. A swapped tie keeps its site.
if {[llength $cells]} {
    remove_fillers
}
global_route -start_incremental

# ============================================================================
# Tie cells
# ============================================================================

set touched [dict create]
foreach entry $swaps {
    lassign $entry name master_name
    set inst [find_object Inst $name]
    if {$inst eq "NULL"} {
        error "top revb: no tie cell $name"
    }
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        error "top revb: no master $master_name"
    }
    set old_master [$inst getMaster]
    if {[$master getWidth] != [$old_master getWidth] || [$master getHeight] != [$old_master getHeight]} {
        error "top revb: $master_name does not fit the site of $name"
    }

    set outputs [lmap iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set iterm
    }]
    set new_outputs [lmap mterm [$master getMTerms] {
        if {[$mterm getSigType] ne "SIGNAL" || [$mterm getIoType] ne "OUTPUT"} continue
        set mterm
    }]
    if {[llength $outputs] != 1 || [llength $new_outputs] != 1} {
        error "top revb: $name or $master_name is not a tie cell"
    }
    set net [[lindex $outputs 0] getNet]
    if {$net eq "NULL"} {
        error "top revb: the tie cell $name drives no net"
    }

    # The two kinds of tie name their output pins apart (L and H), so the cell
    # is rebuilt on its site, with its name, orientation and net.
    lassign [$inst getLocation] x y
    set orient [$inst getOrient]
    set status [$inst getPlacementStatus]
    set keep [$inst isDoNotTouch]
    set keep_net [$net isDoNotTouch]
    set old_name [$old_master getName]
    $inst setDoNotTouch 0
    $net setDoNotTouch 0
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus $status
    [$inst findITerm [[lindex $new_outputs 0] getName]] connect $net
    $inst setDoNotTouch $keep
    $net setDoNotTouch $keep_net
    dict set touched [$net getName] 1
    puts "top revb: tie $name from $old_name to $master_name on net [$net getName]"
}
puts "top revb: [llength $swaps] tie cells swapped"

# ============================================================================
# Cells and nets
# ============================================================================
# A spare gate of the same master within reach takes the place of a new cell:
# its inputs leave the tie net.

set spare_reach [expr {round(30 * $dbu)}]
set spares {}
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] && ![string match spare_tie_* [$inst getName]]} {
        lappend spares $inst
    }
}

set new_nets [dict create]
proc new_net {name} {
    global new_nets block
    if {![dict exists $new_nets $name]} {
        dict set new_nets $name [odb::dbNet_create $block $name]
    }
    return [dict get $new_nets $name]
}

proc reference_net {reference x y} {
    global resolved
    if {[lindex $reference 0] eq "new"} {
        return [new_net [lindex $reference 1]]
    }
    set best ""
    foreach net [dict get $resolved $reference] {
        set distance [net_distance $net $x $y]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    return $best
}

set added  0
set reused 0
set new_insts [dict create]
set created [dict create]
foreach entry $cells {
    lassign $entry cell master_name
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        error "top revb: no master $master_name"
    }
    lassign [anchor $cell] x y

    set inst NULL
    foreach spare $spares {
        if {[[$spare getMaster] getName] ne $master_name} continue
        lassign [$spare getLocation] spare_x spare_y
        if {abs($spare_x - $x) + abs($spare_y - $y) <= $spare_reach} {
            set inst $spare
            set spares [lsearch -all -inline -not -exact $spares $spare]
            $inst setDoNotTouch 0
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} {
                    set tie [$iterm getNet]
                    if {$tie eq "NULL"} continue
                    dict set touched [$tie getName] 1
                    $tie setDoNotTouch 0
                    $iterm disconnect
                    $tie setDoNotTouch 1
                }
            }
            puts "top revb: spare [$inst getName] serves $cell"
            incr reused
            break
        }
    }
    if {$inst eq "NULL"} {
        set inst [odb::dbInst_create $block $master $cell]
        dict set new_insts $cell 1
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        incr added
    }
    dict set created $cell $inst
}

foreach entry $pins {
    lassign $entry cell pin reference
    set inst  [dict get $created $cell]
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "top revb: $cell has no pin $pin"
    }
    lassign [$inst getLocation] x y
    set net [reference_net $reference $x $y]
    $iterm connect $net
    dict set touched [$net getName] 1
}

# ============================================================================
# Endpoints
# ============================================================================

set released {}
foreach entry $sinks {
    lassign $entry end reference
    if {[string match port/* $end]} {
        set net [reference_net $reference 0 0]
        set bterm [$block findBTerm [string range $end 5 end]]
        set old [$bterm getNet]
        $bterm disconnect
        $bterm connect $net
    } else {
        set iterm [pin_iterm $end]
        set net [reference_net $reference {*}[[$iterm getInst] getLocation]]
        set old [$iterm getNet]
        $iterm disconnect
        $iterm connect $net
    }
    lappend released $old
    dict set touched [$old getName] 1
    dict set touched [$net getName] 1
}

# ============================================================================
# Sweep
# ============================================================================
# Gates of revision A left without loads go, back to the registers.

set swept 0
set released [lmap net $released {$net getName}]
while {[llength $released]} {
    set net [$block findNet [lindex $released 0]]
    set released [lrange $released 1 end]
    if {$net eq "NULL" || [$net getBTerms] ne ""} continue
    set driver NULL
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } else {
            incr loads
        }
    }
    if {$loads || $driver eq "NULL"} continue
    set master [$driver getMaster]
    if {[$driver isDoNotTouch] || [$master isBlock] || [$master isSequential]} continue
    foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend released [[$iterm getNet] getName]
            dict set touched [[$iterm getNet] getName] 1
        }
    }
    dict unset touched [$net getName]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr swept
}
puts [format "top revb: %d cells added, %d spares used, %d cells swept" $added $reused $swept]

# ============================================================================
# Placement and timing repair of new cells
# ============================================================================
# A patch of tie swaps alone adds no cell and moves none, so both are left out.

if {[llength $cells]} {
    # Only the new cells may move: every other cell, the spares in use too, is
    # locked for the legalizer and gets its own status back.

    set statuses [dict create]
    foreach inst [$block getInsts] {
        if {[dict exists $new_insts [$inst getName]]} continue
        set status [$inst getPlacementStatus]
        if {$status in {PLACED FIRM}} {
            dict set statuses $inst $status
            $inst setPlacementStatus LOCKED
        }
    }
    detailed_placement -max_displacement {40 20}

    # The new cells and the old nets that they load are repaired at the slow
    # corner on estimated wires. Every cell of revision A is kept as it is, so
    # that repair adds buffers and sizes new cells only.

    set ::clock_tree_built 1
    read_sdc $::env(TOP_SDC_FILE)
    set_propagated_clock [all_clocks]

    set kept {}
    foreach inst [$block getInsts] {
        if {![dict exists $new_insts [$inst getName]] && ![$inst isDoNotTouch]} {
            $inst setDoNotTouch 1
            lappend kept $inst
        }
    }
    set before [llength [$block getInsts]]
    estimate_parasitics -placement
    report_worst_slack -max
    repair_design
    repair_timing -setup -setup_margin $::env(TOP_REVB_SETUP_MARGIN) -skip_last_gasp
    report_worst_slack -max
    foreach inst $kept {
        $inst setDoNotTouch 0
    }
    set repaired [expr {[llength [$block getInsts]] - $before}]
    puts [format "top revb: %d cells added by timing repair" $repaired]

    detailed_placement -max_displacement {40 20}
    dict for {inst status} $statuses {
        $inst setPlacementStatus $status
    }
}
check_placement -verbose

# ============================================================================
# Routing
# ============================================================================

set destroyed 0
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr destroyed
    }
}
puts "top revb: wires of $destroyed nets destroyed, [dict size $touched] nets touched"

global_route -end_incremental
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
detailed_route -output_drc $::env(REPORTS_DIR)/5_revb_drc.rpt -verbose 1

if {[llength $cells]} {
    filler_placement $::env(FILL_CELLS)
}
global_connect
check_placement -verbose

write_db $::env(TOP_REVB_OUTPUT)
puts "top revb: written $::env(TOP_REVB_OUTPUT)"
