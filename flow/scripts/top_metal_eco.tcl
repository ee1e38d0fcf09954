# ============================================================================
# top_metal_eco.tcl : a spare-gate patch wired into the routed top in metal
# ============================================================================
# Three sessions, chosen by TOP_METAL_STEP:
#   patch   reads the routed database (TOP_METAL_INPUT), gives each cell of
#           the patch (scripts/top_spare_patch.py) a spare gate of its kind
#           from the nearest group that holds them all, rewires it, moves the
#           endpoints, and destroys the wires of every net that gained or
#           lost a pin. No cell is added, removed, moved or resized. Writes
#           the patched database and DEF and the list of touched nets.
#   route   reads the patched DEF in a scratch session, makes every other
#           net special with its shapes as special wires, so that the router
#           can neither move nor reroute it, routes the touched nets between
#           TOP_METAL_BOTTOM and TOP_METAL_TOP, and writes their wires as
#           text (TOP_METAL_WIRES).
#   splice  reads the patched database, encodes those wires into it and
#           writes TOP_METAL_OUTPUT. Every other net keeps its wires as they
#           were in the routed database.

set step $::env(TOP_METAL_STEP)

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
        error "top metal: no instance for $reference"
    }
    set iterm [$inst findITerm [string range $reference [expr {$cut + 1}] end]]
    if {$iterm eq "NULL"} {
        error "top metal: no pin $reference"
    }
    return $iterm
}

proc read_lines {path} {
    set channel [open $path]
    set lines [split [read $channel] \n]
    close $channel
    return $lines
}

# The highest routing level that a net's wires reach, 0 without wires
proc wire_level {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return 0
    }
    set level 0
    set iterator [odb::new_dbWireShapeItr]
    set shape [odb::new_dbShape]
    $iterator begin $wire
    while {[$iterator next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            set layer [$via getTopLayer]
        } else {
            set layer [$shape getTechLayer]
        }
        set level [expr {max($level, [$layer getRoutingLevel])}]
    }
    return $level
}

# ============================================================================
# Step patch
# ============================================================================

proc spare_state {inst group} {
    set tie_net "spare_tie_net_$group"
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set net [$iterm getNet]
        if {[$iterm isInputSignal]} {
            if {$net eq "NULL" || [$net getName] ne $tie_net} {
                return used
            }
        } elseif {[$iterm isOutputSignal] && $net ne "NULL"} {
            if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} {
                return used
            }
        }
    }
    return free
}

proc step_patch {} {
    read_db $::env(TOP_METAL_INPUT)
    set block [ord::get_db_block]

    # ------------------------------------------------------------------------
    # Patch file
    # ------------------------------------------------------------------------
    set cells {}
    set pins  {}
    set sinks {}
    foreach line [read_lines $::env(TOP_METAL_PATCH)] {
        if {$line eq "" || [string index $line 0] eq "#"} continue
        set fields [split $line \t]
        switch -- [lindex $fields 0] {
            cell    { lappend cells [lrange $fields 1 2] }
            pin     { lappend pins [lrange $fields 1 3] }
            sink    { lappend sinks [lrange $fields 1 2] }
            default { error "top metal: unparsed patch line: $line" }
        }
    }
    if {![llength $sinks]} {
        error "top metal: the patch changes nothing"
    }

    # ------------------------------------------------------------------------
    # Spare groups: free gates by kind, and each group's centre
    # ------------------------------------------------------------------------
    set free [dict create]
    set sum_x [dict create]
    set sum_y [dict create]
    set members [dict create]
    foreach inst [$block getInsts] {
        if {![regexp {^spare_(\d+)_(\d+)$} [$inst getName] -> group index]} continue
        lassign [$inst getLocation] x y
        dict incr sum_x $group $x
        dict incr sum_y $group $y
        dict incr members $group
        if {[spare_state $inst $group] eq "free"} {
            dict lappend free $group [list $index [[$inst getMaster] getName] $inst]
        }
    }
    if {![dict size $members]} {
        error "top metal: the database holds no spare gate"
    }

    # The endpoints that the patch drives give the place of the change.
    set anchor_x 0
    set anchor_y 0
    foreach entry $sinks {
        lassign [[[pin_iterm [lindex $entry 0]] getInst] getLocation] x y
        incr anchor_x $x
        incr anchor_y $y
    }
    set anchor_x [expr {$anchor_x / [llength $sinks]}]
    set anchor_y [expr {$anchor_y / [llength $sinks]}]

    set needed [dict create]
    foreach entry $cells {
        dict incr needed [lindex $entry 1]
    }

    # The nearest group that holds every kind in the number needed
    set best ""
    foreach group [lsort -integer [dict keys $members]] {
        set centre_x [expr {[dict get $sum_x $group] / [dict get $members $group]}]
        set centre_y [expr {[dict get $sum_y $group] / [dict get $members $group]}]
        set distance [expr {abs($centre_x - $anchor_x) + abs($centre_y - $anchor_y)}]
        set fits 1
        dict for {master count} $needed {
            set have 0
            if {[dict exists $free $group]} {
                foreach gate [dict get $free $group] {
                    if {[lindex $gate 1] eq $master} {
                        incr have
                    }
                }
            }
            if {$have < $count} {
                set fits 0
            }
        }
        puts [format "top metal: group %d at %.1f %.1f um, %.1f um from the endpoints, %s" $group \
            [expr {$centre_x / 1000.0}] [expr {$centre_y / 1000.0}] [expr {$distance / 1000.0}] \
            [expr {$fits ? "holds the patch" : "too few gates of a kind"}]]
        if {$fits && ($best eq "" || $distance < $best_distance)} {
            set best $group
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "top metal: no spare group holds the patch"
    }
    puts "top metal: group $best serves"
    set tie_net [$block findNet spare_tie_net_$best]

    # ------------------------------------------------------------------------
    # Spares for the patch's cells
    # ------------------------------------------------------------------------
    set touched [dict create]
    set created [dict create]
    set gates [lsort -integer -index 0 [dict get $free $best]]
    foreach entry $cells {
        lassign $entry cell master
        set index [lsearch -index 1 $gates $master]
        set inst [lindex $gates $index 2]
        set gates [lreplace $gates $index $index]
        dict set created $cell $inst
        # Spares and their tie net are do-not-touch; the mark is lifted for
        # the rewiring and set again after it.
        $inst setDoNotTouch 0
        $tie_net setDoNotTouch 0
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                dict set touched [[$iterm getNet] getName] 1
                $iterm disconnect
            }
        }
        $tie_net setDoNotTouch 1
        puts "top metal: spare [$inst getName] ($master) serves $cell"
    }

    # Each old reference names nets of one function; the one with a pin
    # nearest the spare serves, among those whose wires stay at or below
    # TOP_METAL_TOP. A touched net is routed again between TOP_METAL_BOTTOM
    # and TOP_METAL_TOP, so a net with wires above would lose them, and the
    # held layers would change.
    set tech [[ord::get_db] getTech]
    set top_level [[$tech findLayer $::env(TOP_METAL_TOP)] getRoutingLevel]
    set new_nets [dict create]
    foreach entry $pins {
        lassign $entry cell pin reference
        set inst  [dict get $created $cell]
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} {
            error "top metal: $cell has no pin $pin"
        }
        if {[lindex $reference 0] eq "new"} {
            set name [lindex $reference 1]
            if {![dict exists $new_nets $name]} {
                dict set new_nets $name [odb::dbNet_create $block $name]
            }
            set net [dict get $new_nets $name]
        } else {
            lassign [$inst getLocation] x y
            set net ""
            set high {}
            foreach name [lrange $reference 1 end] {
                set candidate [find_object Net $name]
                if {$candidate eq "NULL"} continue
                if {[wire_level $candidate] > $top_level} {
                    lappend high [$candidate getName]
                    continue
                }
                set distance 1e18
                foreach other [$candidate getITerms] {
                    lassign [[$other getInst] getLocation] other_x other_y
                    set distance [expr {min($distance, abs($other_x - $x) + abs($other_y - $y))}]
                }
                if {$net eq "" || $distance < $net_distance} {
                    set net $candidate
                    set net_distance $distance
                }
            }
            foreach name $high {
                puts "top metal: $name passed over, its wires reach above $::env(TOP_METAL_TOP)"
            }
            if {$net eq ""} {
                error "top metal: no net in the database for $reference with wires at or below $::env(TOP_METAL_TOP)"
            }
        }
        $iterm connect $net
        dict set touched [$net getName] 1
        puts "top metal: [$inst getName]/$pin on [$net getName]"
    }

    # Endpoints move to the new nets; their old nets keep their drivers.
    foreach entry $sinks {
        lassign $entry end reference
        if {[lindex $reference 0] ne "new"} {
            error "top metal: endpoint $end is not driven by a spare"
        }
        set net [dict get $new_nets [lindex $reference 1]]
        set iterm [pin_iterm $end]
        set old [$iterm getNet]
        $iterm disconnect
        $iterm connect $net
        dict set touched [$old getName] 1
        dict set touched [$net getName] 1
        puts "top metal: $end from [$old getName] to [$net getName]"
    }

    # No spare input may float.
    foreach inst [dict values $created] {
        $inst setDoNotTouch 1
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
                error "top metal: [$inst getName]/[[$iterm getMTerm] getName] floats"
            }
        }
    }

    # ------------------------------------------------------------------------
    # Wires of the touched nets
    # ------------------------------------------------------------------------
    set names [lsort [dict keys $touched]]
    foreach name $names {
        set net [$block findNet $name]
        if {[wire_level $net] > $top_level} {
            error "top metal: touched net $name has wires above $::env(TOP_METAL_TOP), which routing again would change"
        }
    }
    set channel [open $::env(TOP_METAL_TOUCHED) w]
    foreach name $names {
        set net [$block findNet $name]
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        puts $channel $name
    }
    close $channel
    puts "top metal: [dict size $created] spare gates used, [llength $names] nets touched, 0 cells added or moved"

    write_db $::env(TOP_METAL_PATCHED)
    write_def $::env(TOP_METAL_PATCHED_DEF)
}

# ============================================================================
# Step route
# ============================================================================

proc step_route {} {
    read_lef $::env(TECH_LEF)
    foreach lef $::env(SC_LEF) {
        read_lef $lef
    }
    foreach lef $::env(ADDITIONAL_LEFS) {
        read_lef $lef
    }
    read_def $::env(TOP_METAL_PATCHED_DEF)
    set block [ord::get_db_block]

    set touched [dict create]
    foreach name [read_lines $::env(TOP_METAL_TOUCHED)] {
        if {$name ne ""} {
            dict set touched $name 1
        }
    }

    # Every other signal net becomes special, its shapes special wires: the
    # router takes them as fixed.
    set held 0
    set shapes 0
    set iterator [odb::new_dbWireShapeItr]
    set shape [odb::new_dbShape]
    foreach net [$block getNets] {
        if {[$net isSpecial] || [dict exists $touched [$net getName]]} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            set swire [odb::dbSWire_create $net ROUTED]
            $iterator begin $wire
            while {[$iterator next $shape]} {
                if {[$shape isVia]} {
                    lassign [$shape getViaXY] x y
                    set via [$shape getTechVia]
                    if {$via eq "NULL"} {
                        set via [$shape getVia]
                    }
                    odb::dbSBox_create $swire $via $x $y NONE
                } else {
                    odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] \
                        [$shape xMax] [$shape yMax] NONE
                }
                incr shapes
            }
            odb::dbWire_destroy $wire
        }
        $net setSpecial
        incr held
    }
    puts "top metal: $held nets held as special wiring, $shapes shapes"

    set cells_before [llength [$block getInsts]]
    set layers "$::env(TOP_METAL_BOTTOM)-$::env(TOP_METAL_TOP)"
    set_routing_layers -signal $layers
    global_route -verbose
    detailed_route -bottom_routing_layer $::env(TOP_METAL_BOTTOM) -top_routing_layer $::env(TOP_METAL_TOP) \
        -output_drc $::env(TOP_METAL_DRC) -verbose 1
    if {[llength [$block getInsts]] != $cells_before} {
        error "top metal: routing added cells"
    }
    # Each touched net with two pins or more has wires now.
    foreach name [dict keys $touched] {
        set net [$block findNet $name]
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
            error "top metal: $name is not routed"
        }
    }

    # ------------------------------------------------------------------------
    # The touched nets' wires as text
    # ------------------------------------------------------------------------
    set decoder [odb::new_dbWireDecoder]
    set channel [open $::env(TOP_METAL_WIRES) w]
    set routed 0
    foreach name [dict keys $touched] {
        set net [$block findNet $name]
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            puts $channel "net $name none"
            continue
        }
        puts $channel "net $name"
        $decoder begin $wire
        while {1} {
            set op [$decoder next]
            switch -- $op {
                0 {
                    if {[$decoder getRule] ne "NULL"} {
                        error "top metal: $name has a non-default rule"
                    }
                    puts $channel "path [[$decoder getLayer] getName] [$decoder getWireType]"
                }
                1 { puts $channel "junction [$decoder getJunctionValue] [$decoder getWireType]" }
                2 { puts $channel "short [$decoder getJunctionValue] [$decoder getWireType]" }
                3 { puts $channel "vwire [$decoder getJunctionValue] [$decoder getWireType]" }
                4 { puts $channel "point [$decoder getPoint] [$decoder getJunctionId]" }
                5 { puts $channel "ext [$decoder getPoint_ext] [$decoder getJunctionId]" }
                6 { puts $channel "via [[$decoder getVia] getName] [$decoder getJunctionId]" }
                7 { puts $channel "techvia [[$decoder getTechVia] getName] [$decoder getJunctionId]" }
                8 { puts $channel "rect [$decoder getRect]" }
                9 {
                    set iterm [$decoder getITerm]
                    puts $channel "iterm [[$iterm getInst] getName] [[$iterm getMTerm] getName]"
                }
                10 { puts $channel "bterm [[$decoder getBTerm] getName]" }
                11 { error "top metal: $name has a rule in its wire" }
                12 { break }
                default { error "top metal: unknown wire code $op in $name" }
            }
        }
        puts $channel "end"
        incr routed
    }
    close $channel
    puts "top metal: wires of $routed nets written"
}

# ============================================================================
# Step splice
# ============================================================================

proc step_splice {} {
    read_db $::env(TOP_METAL_PATCHED)
    set block [ord::get_db_block]
    set tech  [[ord::get_db] getTech]

    set encoder [odb::new_dbWireEncoder]
    set net NULL
    set spliced 0
    foreach line [read_lines $::env(TOP_METAL_WIRES)] {
        if {$line eq ""} continue
        set words [split $line]
        switch -- [lindex $words 0] {
            net {
                set net [$block findNet [lindex $words 1]]
                if {$net eq "NULL"} {
                    error "top metal: no net [lindex $words 1]"
                }
                if {[$net getWire] ne "NULL"} {
                    error "top metal: [lindex $words 1] has wires already"
                }
                if {[lindex $words 2] eq "none"} {
                    set net NULL
                    continue
                }
                set ids [dict create]
                $encoder begin [odb::dbWire_create $net]
            }
            path {
                $encoder newPath [$tech findLayer [lindex $words 1]] [lindex $words 2]
            }
            junction {
                $encoder newPath [dict get $ids [lindex $words 1]] [lindex $words 2]
            }
            short - vwire {
                error "top metal: [$net getName] has a [lindex $words 0] path"
            }
            point {
                dict set ids [lindex $words 3] [$encoder addPoint [lindex $words 1] [lindex $words 2]]
            }
            ext {
                dict set ids [lindex $words 4] \
                    [$encoder addPoint [lindex $words 1] [lindex $words 2] [lindex $words 3]]
            }
            via {
                set via [$block findVia [lindex $words 1]]
                if {$via eq "NULL"} {
                    error "top metal: no via [lindex $words 1] in the database"
                }
                dict set ids [lindex $words 2] [$encoder addVia $via]
            }
            techvia {
                set via [$tech findVia [lindex $words 1]]
                if {$via eq "NULL"} {
                    error "top metal: no via [lindex $words 1] in the technology"
                }
                dict set ids [lindex $words 2] [$encoder addTechVia $via]
            }
            rect {
                $encoder addRect {*}[lrange $words 1 4]
            }
            iterm {
                set inst [$block findInst [lindex $words 1]]
                $encoder addITerm [$inst findITerm [lindex $words 2]]
            }
            bterm {
                $encoder addBTerm [$block findBTerm [lindex $words 1]]
            }
            end {
                $encoder end
                incr spliced
            }
            default {
                error "top metal: unparsed wire line: $line"
            }
        }
    }
    puts "top metal: wires of $spliced nets spliced in"
    # Every touched net with two pins or more has its wires again.
    foreach name [read_lines $::env(TOP_METAL_TOUCHED)] {
        if {$name eq ""} continue
        set net [$block findNet $name]
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
            error "top metal: $name has no wires after the splice"
        }
    }
    write_db $::env(TOP_METAL_OUTPUT)
    puts "top metal: written $::env(TOP_METAL_OUTPUT)"
}

switch -- $step {
    patch   { step_patch }
    route   { step_route }
    splice  { step_splice }
    default { error "top metal: unknown step $step" }
}
