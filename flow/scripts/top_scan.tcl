# ============================================================================
# top_scan.tcl : the top's scan chains, stitched by location
# ============================================================================
# Runs after global placement. The scan flops of each clock domain are cut
# by height into stripes along the band, one chain each, and each chain runs
# east along the lower half of its stripe and back west along the upper
# half, so that both its ends lie at the west edge beside the scan ports.
# Every link goes QN to SI, so the shifted data inverts at each flop.
# Synchronizer first stages are plain flops and stay off the chains.

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

set first_bit    [expr {int($::env(TOP_SCAN_FIRST_BIT))}]
set vclk_chains  [expr {int($::env(TOP_SCAN_VCLK_CHAINS))}]
set pclk_chains  [expr {int($::env(TOP_SCAN_PCLK_CHAINS))}]
set chain_limit  2000

proc flop_x {inst} { lindex [$inst getLocation] 0 }
proc flop_y {inst} { lindex [$inst getLocation] 1 }

# Clock port that a clock pin's net comes from, through buffers and clock gates
proc clock_source {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set next ""
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            foreach input {A CLK} {
                set pin [$inst findITerm $input]
                if {$pin ne "NULL" && [$pin getNet] ne "NULL"} {
                    set next [$pin getNet]
                    break
                }
            }
        }
        if {$next eq ""} {
            return ""
        }
        set net $next
    }
    return ""
}

# A new cell beside a point, in database units
proc scan_cell {master name x y} {
    set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $inst
}

proc pin_point {bterm} {
    set box [$bterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# A net that nothing reads goes, with the ties and buffers that drive only it
proc remove_unread {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            return
        }
    }
    if {[llength [$net getBTerms]]} {
        return
    }
    set drivers [lmap iterm [$net getITerms] { $iterm getInst }]
    odb::dbNet_destroy $net
    foreach driver $drivers {
        set inputs [lmap iterm [$driver getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
            $iterm getNet
        }]
        odb::dbInst_destroy $driver
        foreach input $inputs {
            remove_unread $input
        }
    }
}

# ============================================================================
# Flops by clock domain
# ============================================================================

set domain_flops(vclk) {}
set domain_flops(pclk) {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set source [clock_source [[$inst findITerm CLK] getNet]]
    if {$source ni {vclk pclk}} {
        error "top_scan: [$inst getName] is clocked from '$source'"
    }
    lappend domain_flops($source) $inst
}

# ============================================================================
# Chains
# ============================================================================

set bit $first_bit
foreach {domain count} [list vclk $vclk_chains pclk $pclk_chains] {
    set flops [lsort -integer -command {apply {{a b} { expr {[flop_y $a] - [flop_y $b]} }}} $domain_flops($domain)]
    set length [expr {int(ceil(double([llength $flops]) / $count))}]
    if {$length > $chain_limit} {
        error "top_scan: [llength $flops] $domain flops need chains of $length, over $chain_limit"
    }

    for {set chain 0} {$chain < $count} {incr chain} {
        set strip [lrange $flops [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
        set middle_y [lindex [lsort -integer [lmap flop $strip { flop_y $flop }]] [expr {[llength $strip] / 2}]]
        set lower {}
        set upper {}
        foreach flop $strip {
            if {[flop_y $flop] < $middle_y} {
                lappend lower $flop
            } else {
                lappend upper $flop
            }
        }
        set order [concat \
            [lsort -integer -command {apply {{a b} { expr {[flop_x $a] - [flop_x $b]} }}} $lower] \
            [lsort -integer -decreasing -command {apply {{a b} { expr {[flop_x $a] - [flop_x $b]} }}} $upper]]

        set scan_in  [$block findBTerm "scan_in\[$bit\]"]
        set scan_out [$block findBTerm "scan_out\[$bit\]"]
        if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
            error "top_scan: no port scan_in\[$bit\] or scan_out\[$bit\] for $domain chain $chain"
        }

        # Scan input through a port buffer
        set in_net [$scan_in getNet]
        if {$in_net eq "NULL"} {
            set in_net [odb::dbNet_create $block "scan_in\[$bit\]"]
            $scan_in connect $in_net
        }
        lassign [pin_point $scan_in] x y
        set buffer [scan_cell BUFx2_ASAP7_75t_R scan_in_buffer_$bit [expr {$x + 2 * $dbu}] $y]
        [$buffer findITerm A] connect $in_net
        set link [odb::dbNet_create $block scan_link_${bit}_0]
        [$buffer findITerm Y] connect $link

        set position 0
        foreach flop $order {
            [$flop findITerm SI] connect $link
            set link [[$flop findITerm QN] getNet]
            if {$link eq "NULL"} {
                set link [odb::dbNet_create $block scan_link_${bit}_[incr position]]
                [$flop findITerm QN] connect $link
            }
        }

        # Scan output through a port buffer, in place of the constant driver
        set old_net [$scan_out getNet]
        $scan_out disconnect
        if {$old_net ne "NULL"} {
            # The constant may still feed other loads; a net that keeps the
            # port's name would read as a second driver of the port in a netlist.
            $old_net rename "scan_out_constant_$bit"
            remove_unread $old_net
        }
        set out_net [odb::dbNet_create $block scan_out_port_$bit]
        $scan_out connect $out_net
        lassign [pin_point $scan_out] x y
        set buffer [scan_cell BUFx2_ASAP7_75t_R scan_out_buffer_$bit [expr {$x + 2 * $dbu}] $y]
        [$buffer findITerm A] connect $link
        [$buffer findITerm Y] connect $out_net

        puts "top scan chain $bit: $domain, [llength $order] flops"
        incr bit
    }
}
