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
# Clock gates cloned per column
# ============================================================================
# The layout clones a clock gate whose registers spread across the band
# (NAME_columnN beside NAME). The RTL has one gate, and eqcheck pairs each
# gate's latch with the RTL's, so a clone has no partner and its power-up
# state none in the RTL. A clone is folded back into its gate here only
# where it is the same cell and each of its inputs (CLK, ENA, SE) reaches,
# through buffers alone, the same driver as the gate's; its registers then
# hang on the gate's output. A clone that fails this stops the check.

proc buffer_root {net} {
    while {$net ne "NULL"} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
                break
            }
        }
        if {$driver eq ""} break
        set inst [$driver getInst]
        if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
            return "[$inst getName]/[[$driver getMTerm] getName]"
        }
        set input [$inst findITerm A]
        if {$input eq "NULL"} break
        set net [$input getNet]
    }
    return [expr {$net eq "NULL" ? "" : "net [$net getName]"}]
}

# EQUIV_FOLD_FAULT spoils the first clone (its enable from the test-enable's
# net) to see the fold refuse it once.
if {[info exists ::env(EQUIV_FOLD_FAULT)]} {
    foreach inst [$block getInsts] {
        if {[string match ICG* [[$inst getMaster] getName]] && [regexp {_column[0-9]+$} [$inst getName]]
                && [$block findInst [regsub {_column[0-9]+$} [$inst getName] {}]] ne "NULL"} {
            set se_net [[$inst findITerm SE] getNet]
            [$inst findITerm ENA] disconnect
            [$inst findITerm ENA] connect $se_net
            puts "eqcheck netlist: fault, [$inst getName] enabled from [$se_net getName]"
            break
        }
    }
}

set folded 0
foreach inst [$block getInsts] {
    if {![regexp {^(.+)_column[0-9]+$} [$inst getName] -> base_name]} continue
    set base [$block findInst $base_name]
    if {$base eq "NULL" || ![string match ICG* [[$inst getMaster] getName]]} continue
    if {[[$base getMaster] getName] ne [[$inst getMaster] getName]} {
        error "eqcheck netlist: clone [$inst getName] is not the cell of $base_name"
    }
    foreach pin {CLK ENA SE} {
        set mine   [buffer_root [[$inst findITerm $pin] getNet]]
        set theirs [buffer_root [[$base findITerm $pin] getNet]]
        if {$mine eq "" || $mine ne $theirs} {
            error "eqcheck netlist: clone [$inst getName] pin $pin from '$mine', $base_name from '$theirs'"
        }
    }
    set gated [[$base findITerm GCLK] getNet]
    set clone_net [[$inst findITerm GCLK] getNet]
    foreach iterm [$clone_net getITerms] {
        if {[$iterm getInst] eq $inst} continue
        $iterm disconnect
        $iterm connect $gated
    }
    odb::dbInst_destroy $inst
    incr folded
}
puts "eqcheck netlist: $folded per-column clock gate clones folded into their gates"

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
