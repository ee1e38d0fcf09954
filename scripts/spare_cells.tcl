# ============================================================================
# spare_cells.tcl : spare cells of a routed database, by kind and place
# ============================================================================
# SPARE_DB names the database and SPARE_LABEL the run on each line. A spare
# gate counts as unconnected while every input is on its group's tie net and
# its output drives nothing; an ECO that takes it over breaks one or both.

foreach name {SPARE_DB SPARE_LABEL} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "spare_cells: $name is not set"
    }
}
set label $::env(SPARE_LABEL)
if {![file readable $::env(SPARE_DB)]} {
    puts "spare cells $label FAIL: no database $::env(SPARE_DB)"
    exit 1
}
read_db $::env(SPARE_DB)

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

proc um {value} {
    format %.3f [expr {double($value) / $::dbu}]
}

# Module path of an instance, two levels at most
proc module_of {name} {
    set name [string map {\\ {}} $name]
    set parts [split $name .]
    if {[llength $parts] < 2} {
        return ""
    }
    join [lrange $parts 0 [expr {min(1, [llength $parts] - 2)}]] .
}

# ============================================================================
# Spare gates and tie cells
# ============================================================================

set gates {}
set ties [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {^spare_tie_(\d+)$} $name -> group]} {
        dict set ties $group $inst
    } elseif {[regexp {^spare_(\d+)_(\d+)$} $name -> group index]} {
        lappend gates [list $group $index $inst]
    }
}
if {![llength $gates]} {
    puts "spare cells $label FAIL: no spare gate in $::env(SPARE_DB)"
    exit 1
}

# ============================================================================
# Connection state
# ============================================================================

proc gate_state {inst group} {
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
    return unconnected
}

set kinds  [dict create]
set groups [dict create]
set used   {}
set failed 0
foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $gates]] {
    lassign $entry group index inst
    set master [[$inst getMaster] getName]
    if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED}} {
        puts "spare cells $label FAIL: [$inst getName] is not placed"
        set failed 1
    }
    set state [gate_state $inst $group]
    lassign [$inst getLocation] x y

    dict incr kinds $master,placed
    dict incr groups $group,placed
    dict lappend groups $group,x $x
    dict lappend groups $group,y $y
    if {$state eq "unconnected"} {
        dict incr kinds $master,unconnected
        dict incr groups $group,unconnected
    } else {
        lappend used [list [$inst getName] $master $x $y]
    }
}

# ============================================================================
# Place of each group
# ============================================================================
# The module with the most cells within 8 um of the group's centre names the
# place. Only registers keep a module path in the flat netlist, so gates,
# buffers, fill and the spares themselves are not counted.

set reach [expr {8.0 * $dbu}]
set centres [dict create]
foreach group [lsort -integer [lsort -unique [lmap entry $gates {lindex $entry 0}]]] {
    set xs [dict get $groups $group,x]
    set ys [dict get $groups $group,y]
    dict set centres $group [list \
        [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}] \
        [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys])}]]
}
set nearby [dict create]
foreach inst [$block getInsts] {
    set module [module_of [$inst getName]]
    if {$module eq ""} continue
    lassign [$inst getLocation] x y
    dict for {group centre} $centres {
        lassign $centre cx cy
        if {abs($x - $cx) <= $reach && abs($y - $cy) <= $reach} {
            dict incr nearby $group,$module
        }
    }
}

# ============================================================================
# Report
# ============================================================================

set total 0
set unconnected 0
dict for {group centre} $centres {
    lassign $centre cx cy
    set best "no register"
    set best_count 0
    foreach key [dict keys $nearby $group,*] {
        if {[dict get $nearby $key] > $best_count} {
            set best_count [dict get $nearby $key]
            set best [string range $key [string length $group,] end]
        }
    }
    set placed [dict get $groups $group,placed]
    set free [expr {[dict exists $groups $group,unconnected] ? [dict get $groups $group,unconnected] : 0}]
    if {[dict exists $ties $group]} {
        lassign [[dict get $ties $group] getLocation] tx ty
        set tie "tie at ([um $tx], [um $ty])"
    } else {
        set tie "no tie cell"
        if {$free} {
            puts "spare cells $label FAIL: group $group has unconnected gates but no tie cell"
            set failed 1
        }
    }
    puts [format "spare cells %s group %-2s centre (%8s, %8s) um  %3d gates  %3d unconnected  near %s, %s" \
        $label $group [um $cx] [um $cy] $placed $free $best $tie]
    incr total $placed
    incr unconnected $free
}

foreach key [lsort [dict keys $kinds *,placed]] {
    set master [string range $key 0 end-7]
    set free [expr {[dict exists $kinds $master,unconnected] ? [dict get $kinds $master,unconnected] : 0}]
    puts [format "spare cells %s kind %-22s %3d placed  %3d unconnected" \
        $label $master [dict get $kinds $key] $free]
}

foreach entry $used {
    lassign $entry name master x y
    puts [format "spare cells %s used %-14s %-22s at (%s, %s) um" $label $name $master [um $x] [um $y]]
}

puts [format "spare cells %s: %d gates and %d tie cells in %d groups, %d unconnected, %d used" \
    $label $total [dict size $ties] [dict size $centres] $unconnected [llength $used]]
if {$failed} {
    exit 1
}
