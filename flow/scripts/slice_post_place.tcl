# ============================================================================
# slice_post_place.tcl : scan chains and spare cells after global placement
# ============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDefUnits]

proc inst_x {inst} { lindex [$inst getLocation] 0 }
proc inst_y {inst} { lindex [$inst getLocation] 1 }

# A new cell beside a point, in microns
proc new_cell {master name x y} {
    set block [ord::get_db_block]
    set dbu   [$block getDefUnits]
    set inst  [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    return $inst
}

# Centre of a port's pin, in microns
proc pin_centre {bterm} {
    set dbu [[ord::get_db_block] getDefUnits]
    set box [$bterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

# A net that nothing reads goes, with the buffers and ties that drive only it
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
# Scan chains
# ============================================================================
# Four chains cut the slice into vertical strips by flop position. Each runs
# down the west half of its strip and back up the east half, so both ends sit
# near the scan pins on the north edge. Every link goes QN to SI, so the
# shifted data inverts at each flop.

set chain_count 4
set chain_limit 2000

set flops [lmap inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set inst
}]
set flops [lsort -integer -command {apply {{a b} { expr {[inst_x $a] - [inst_x $b]} }}} $flops]
set chain_length [expr {int(ceil(double([llength $flops]) / $chain_count))}]
if {$chain_length > $chain_limit} {
    error "scan chains: [llength $flops] flops need chains of $chain_length, over $chain_limit"
}

for {set chain 0} {$chain < $chain_count} {incr chain} {
    set strip [lrange $flops [expr {$chain * $chain_length}] [expr {($chain + 1) * $chain_length - 1}]]
    set half  [expr {[llength $strip] / 2}]
    set down  [lsort -integer -decreasing -command {apply {{a b} { expr {[inst_y $a] - [inst_y $b]} }}} [lrange $strip 0 [expr {$half - 1}]]]
    set up    [lsort -integer -command {apply {{a b} { expr {[inst_y $a] - [inst_y $b]} }}} [lrange $strip $half end]]
    set order [concat $down $up]

    # Scan input through a port buffer
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set in_net  [$scan_in getNet]
    if {$in_net eq "NULL"} {
        set in_net [odb::dbNet_create $block "scan_in\[$chain\]"]
        $scan_in connect $in_net
    }
    lassign [pin_centre $scan_in] x y
    set buffer [new_cell BUFx2_ASAP7_75t_R scan_in_buffer_$chain $x [expr {$y - 2.0}]]
    [$buffer findITerm A] connect $in_net
    set link [odb::dbNet_create $block scan_link_${chain}_0]
    [$buffer findITerm Y] connect $link

    set position 0
    foreach flop $order {
        [$flop findITerm SI] connect $link
        set link [[$flop findITerm QN] getNet]
        if {$link eq "NULL"} {
            set link [odb::dbNet_create $block scan_link_${chain}_[incr position]]
            [$flop findITerm QN] connect $link
        }
    }

    # Scan output through a port buffer, in place of the constant driver
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set old_net  [$scan_out getNet]
    $scan_out disconnect
    if {$old_net ne "NULL"} {
        # The constant may still feed other loads; a net that keeps the port's
        # name would read as a second driver of the port in a netlist.
        $old_net rename "scan_out_constant_$chain"
        remove_unread $old_net
    }
    set out_net [odb::dbNet_create $block "scan_out_port_$chain"]
    $scan_out connect $out_net
    lassign [pin_centre $scan_out] x y
    set buffer [new_cell BUFx2_ASAP7_75t_R scan_out_buffer_$chain $x [expr {$y - 2.0}]]
    [$buffer findITerm A] connect $link
    [$buffer findITerm Y] connect $out_net

    puts "scan chain $chain: [llength $order] flops"
}

# ============================================================================
# Port buffers
# ============================================================================
# Every port's own buffer is set to RVT and held, so that the repairs neither
# size it nor swap it to a faster Vt. Timing-driven placement may already
# have swapped some. The slice's timing views then keep the port delays that
# the top was budgeted with.

set port_buffers 0
set swapped 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getSigType] in {POWER GROUND} || $net eq "NULL"} continue
    set iterms [$net getITerms]
    if {[llength $iterms] != 1} continue
    set buffer [[lindex $iterms 0] getInst]
    if {![regexp {^(BUFx\d+f?_ASAP7_75t_)(L|SL|R)$} [[$buffer getMaster] getName] -> size vt]} continue
    if {$vt ne "R"} {
        $buffer swapMaster [$db findMaster ${size}R]
        incr swapped
    }
    $buffer setDoNotTouch 1
    incr port_buffers
}
puts "port buffers: $port_buffers held, $swapped set to RVT"

# ============================================================================
# Spare cells
# ============================================================================
# Groups of spare gates with tied inputs, two large ones beside the address
# generator, where the late segment mask lands, and four small ones over the
# central strip.

set spare_gates {
    NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R INVx1_ASAP7_75t_R AOI22x1_ASAP7_75t_R
    OAI21x1_ASAP7_75t_R XOR2x1_ASAP7_75t_R BUFx2_ASAP7_75t_R NAND3x1_ASAP7_75t_R
}

set count 0
set sum_x 0.0
set sum_y 0.0
foreach inst [$block getInsts] {
    if {![string match u_addr_gen* [$inst getName]]} continue
    set sum_x [expr {$sum_x + [inst_x $inst]}]
    set sum_y [expr {$sum_y + [inst_y $inst]}]
    incr count
}
if {!$count} {
    error "spare cells: no instance of u_addr_gen"
}
set gen_x [expr {$sum_x / $count / $dbu}]
set gen_y [expr {$sum_y / $count / $dbu}]

set core    [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]
set mid_x   [expr {($core_x0 + $core_x1) / 2}]
set height  [expr {$core_y1 - $core_y0}]

set groups [list \
    [list [expr {$gen_x - 2.0}] $gen_y 2] \
    [list [expr {$gen_x + 2.0}] $gen_y 2] \
    [list [expr {$mid_x - 8.0}] [expr {$core_y0 + 0.25 * $height}] 1] \
    [list [expr {$mid_x + 8.0}] [expr {$core_y0 + 0.25 * $height}] 1] \
    [list [expr {$mid_x - 8.0}] [expr {$core_y0 + 0.75 * $height}] 1] \
    [list [expr {$mid_x + 8.0}] [expr {$core_y0 + 0.75 * $height}] 1]]

set spares 0
set group 0
foreach entry $groups {
    lassign $entry x y repeat
    set tie [new_cell TIELOx1_ASAP7_75t_R spare_tie_$group $x $y]
    set tie_net [odb::dbNet_create $block spare_tie_net_$group]
    [$tie findITerm L] connect $tie_net
    $tie setDoNotTouch 1
    set index 0
    for {set pass 0} {$pass < $repeat} {incr pass} {
        foreach master $spare_gates {
            set gate [new_cell $master spare_${group}_$index \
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

puts "spare cells: $spares gates in $group groups, address generator at [format {%.1f %.1f} $gen_x $gen_y]"
