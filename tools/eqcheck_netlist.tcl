# ============================================================================
# eqcheck_netlist.tcl : placed netlist for eqcheck, scan outputs removed
# ============================================================================
# laypnr -exit -no_init tools/eqcheck_netlist.tcl, with EQUIV_DB, EQUIV_NETLIST
# and EQUIV_REMOVE_PORTS set. The database itself is never written back.

read_db $::env(EQUIV_DB)
set block [ord::get_db_block]

# ============================================================================
# Scan outputs
# ============================================================================
# The stitched chains drive them, and the reference leaves them out.

foreach port $::env(EQUIV_REMOVE_PORTS) {
    set removed 0
    foreach bterm [$block getBTerms] {
        if {[$bterm getName] eq $port || [string match "$port\\\[*\\\]" [$bterm getName]]} {
            $bterm disconnect
            odb::dbBTerm_destroy $bterm
            incr removed
        }
    }
    if {!$removed} {
        error "eqcheck netlist: no port $port in [$block getName]"
    }
    puts "eqcheck netlist: $removed bits of $port removed"
}

# ============================================================================
# Netlist
# ============================================================================
# Taps and other cells without signal pins have no function to compare.

set physical {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set signal_pins [lmap mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        set mterm
    }]
    if {![llength $signal_pins]} {
        lappend physical [$master getName]
    }
}
set physical [lsort -unique $physical]
puts "eqcheck netlist: left out [join $physical {, }]"

write_verilog -remove_cells $physical $::env(EQUIV_NETLIST)
