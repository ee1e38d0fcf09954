# ============================================================================
# top_class_tie.tcl : class order tie kept as one cell
# ============================================================================
# The floorplan gives each load of a tie cell a tie of its own. The pass
# selector's class order must stay on one tie cell, so that a revision swaps
# it at one place: its net is held whole through that step and released
# before placement, whose repair then buffers it.

proc class_tie_hold {hold} {
    set name u_spine.u_selector.u_class_order.g_cell.u_tie
    set tie [[ord::get_db_block] findInst $name]
    if {$tie eq "NULL"} {
        error "class tie: no instance $name"
    }
    set nets [lmap iterm [$tie getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        $iterm getNet
    }]
    if {[llength $nets] != 1} {
        error "class tie: $name drives [llength $nets] nets"
    }
    set net [lindex $nets 0]
    $tie setDoNotTouch 1
    $net setDoNotTouch $hold
    puts [format "class tie: %s on %s with %d loads, net %s" $name [[$tie getMaster] getName] \
        [expr {[llength [$net getITerms]] - 1}] [expr {$hold ? "held" : "released"}]]
}
