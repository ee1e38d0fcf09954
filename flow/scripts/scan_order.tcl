# ============================================================================
# scan_order.tcl : chains reordered by clock arrival on the built tree
# ============================================================================
# Each chain keeps its flops and its ends. Its flops are grouped by leaf net
# of the tree, and the groups follow one another from the latest clock to the
# earliest, so that no link is captured later than it is launched. Inside a
# group the skew is a few ps, and a link needs no hold buffer.

set block [ord::get_db_block]

proc is_buffer {inst} {
    regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]
}

# The one scan load that a net reaches through buffers: an SI pin or a
# scan_out port. Buffers passed on the way are noted in ::chain_buffers.
proc scan_load {net} {
    set found {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets current]
        foreach bterm [$current getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
                lappend found $bterm
            }
        }
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[is_buffer $inst]} {
                lappend ::chain_buffers $inst
                set output [$inst findITerm Y]
                if {[$output getNet] ne "NULL"} {
                    lappend nets [$output getNet]
                }
            } elseif {[[$iterm getMTerm] getName] eq "SI"} {
                lappend found $iterm
            }
        }
    }
    if {[llength $found] != 1} {
        error "scan order: [$net getName] reaches [llength $found] scan loads"
    }
    return [lindex $found 0]
}

set chain_count 4
set ::chain_buffers {}
set moved_links 0

for {set chain 0} {$chain < $chain_count} {incr chain} {

    # Flops in their present order
    set head [[$block findInst scan_in_buffer_$chain] findITerm Y]
    set tail [[$block findInst scan_out_buffer_$chain] findITerm A]
    set flops {}
    set net [$head getNet]
    while 1 {
        set load [scan_load $net]
        if {[string match *BTerm* $load]} break
        set flop [$load getInst]
        lappend flops $flop
        set net [[$flop findITerm QN] getNet]
        if {[llength $flops] > 2000} {
            error "scan order: chain $chain does not end"
        }
    }

    # Groups by leaf net, latest first
    set groups {}
    foreach flop $flops {
        dict lappend groups [[[$flop findITerm CLK] getNet] getName] $flop
    }
    set ranked {}
    dict for {leaf members} $groups {
        set sum 0.0
        foreach flop $members {
            set sum [expr {$sum + [get_property [get_pins [$flop getName]/CLK] arrival_max_rise]}]
        }
        set members [lsort -command {apply {{a b} {
            lassign [$a getLocation] ax ay
            lassign [$b getLocation] bx by
            expr {$ay != $by ? $ay - $by : $ax - $bx}
        }}} $members]
        lappend ranked [list [expr {$sum / [llength $members]}] $members]
    }
    set order {}
    foreach entry [lsort -real -decreasing -index 0 $ranked] {
        lappend order {*}[lindex $entry 1]
    }

    # Links again, QN to SI. The held port buffer is let go for the move.
    foreach flop $order {
        [$flop findITerm SI] disconnect
    }
    set port_buffer [$tail getInst]
    $port_buffer setDoNotTouch 0
    $tail disconnect
    set net [$head getNet]
    foreach flop $order {
        [$flop findITerm SI] connect $net
        set net [[$flop findITerm QN] getNet]
    }
    $tail connect $net
    $port_buffer setDoNotTouch 1
    incr moved_links [llength $order]
    puts "scan order: chain $chain, [llength $order] flops in [dict size $groups] leaf groups"
}

# Buffers left without a load go
foreach buffer [lsort -unique $::chain_buffers] {
    set output [[$buffer findITerm Y] getNet]
    if {$output eq "NULL"} continue
    set loads [llength [$output getBTerms]]
    foreach iterm [$output getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        }
    }
    if {!$loads && ![$buffer isDoNotTouch]} {
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $output
    }
}
