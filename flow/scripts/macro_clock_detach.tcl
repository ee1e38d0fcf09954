# ============================================================================
# macro_clock_detach.tcl : banks' clock pins off the net before the tree
# ============================================================================
# The tree builder would put the banks on a macro tree of their own, clocked
# well before the flops. Their clock pins are taken off here and joined to the
# register tree's leaves once it is built (macro_clock_attach.tcl).

set block [ord::get_db_block]
set ::bank_clock_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin {rclk wclk} {
        set iterm [$inst findITerm $pin]
        lappend ::bank_clock_pins [list [$inst getName] $pin [[$iterm getNet] getName]]
        $iterm disconnect
    }
}
puts "bank clocks: [llength $::bank_clock_pins] clock pins taken off"
