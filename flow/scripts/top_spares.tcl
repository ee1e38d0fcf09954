# ============================================================================
# top_spares.tcl : spare gates of the top after global placement
# ============================================================================
# Groups of gates with tied inputs: four large ones around the pass selector,
# where the late retry-priority change lands, and one small one over each
# slice column of the band.

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

proc spare_cell {master name x y} {
    set block [ord::get_db_block]
    set dbu   [$block getDefUnits]
    set inst  [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    return $inst
}

set spare_gates {
    NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R INVx1_ASAP7_75t_R AOI22x1_ASAP7_75t_R
    OAI21x1_ASAP7_75t_R XOR2x1_ASAP7_75t_R BUFx2_ASAP7_75t_R NAND3x1_ASAP7_75t_R
}

# ============================================================================
# Where the selector stands
# ============================================================================

set count 0
set sum_x 0.0
set sum_y 0.0
foreach inst [$block getInsts] {
    if {![string match {u_spine.u_selector.*} [string map {\\ {}} [$inst getName]]]} continue
    lassign [$inst getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    incr count
}
if {!$count} {
    error "top_spares: no instance of u_spine.u_selector"
}
set selector_x [expr {$sum_x / $count / $dbu}]
set selector_y [expr {$sum_y / $count / $dbu}]

# ============================================================================
# Groups
# ============================================================================
# Each entry is a centre and the number of gate sets there.

set groups {}
foreach {dx dy} {-4 -2 4 -2 -4 2 4 2} {
    lappend groups [list [expr {$selector_x + $dx}] [expr {$selector_y + $dy}] 2]
}
source [file join [file dirname [info script]] top_geometry.tcl]
top_geometry
set band_middle [expr {($::top(band_y0) + $::top(band_y1)) / 2}]
for {set slice 0} {$slice < 8} {incr slice} {
    lappend groups [list [lindex [slice_north_centre $slice] 0] $band_middle 1]
}

set spares 0
set group  0
foreach entry $groups {
    lassign $entry x y sets
    set tie [spare_cell TIELOx1_ASAP7_75t_R spare_tie_$group $x $y]
    set tie_net [odb::dbNet_create $block spare_tie_net_$group]
    [$tie findITerm L] connect $tie_net
    $tie setDoNotTouch 1
    set index 0
    for {set set 0} {$set < $sets} {incr set} {
        foreach master $spare_gates {
            set gate [spare_cell $master spare_${group}_$index \
                [expr {$x + 0.6 * ($index % 4)}] [expr {$y + 0.27 * ($index / 4)}]]
            foreach iterm [$gate getITerms] {
                if {[$iterm isInputSignal]} {
                    $iterm connect $tie_net
                }
            }
            $gate setDoNotTouch 1
            incr index
            incr spares
        }
    }
    $tie_net setDoNotTouch 1
    incr group
}
global_connect

puts [format "top spares: %d gates in %d groups, selector at %.1f %.1f um" $spares $group $selector_x $selector_y]
