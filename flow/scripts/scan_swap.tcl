# ============================================================================
# scan_swap.tcl : every flop becomes its scan twin
# ============================================================================
# DFFHQNx<n> becomes SDFHx<n> of the same Vt. Both give QN only, so the stored
# value keeps its polarity. SE joins scan_en, SI stays open until the chains
# are stitched after global placement. A synchronizer's first stage keeps its
# plain flop.

set block [ord::get_db_block]
set db    [ord::get_db]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block scan_en]
    [$block findBTerm scan_en] connect $scan_enable
}

set swapped 0
set kept    0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^DFFHQNx(\d)_(ASAP7_75t_\w+)$} [$master getName] -> drive suffix]} continue
    set name [$inst getName]
    if {[string match *stage1_q* $name]} {
        incr kept
        continue
    }

    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst

    set twin [odb::dbInst_create $block [$db findMaster SDFHx${drive}_$suffix] $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$twin findITerm $pin] connect $net
        }
    }
    [$twin findITerm SE] connect $scan_enable
    incr swapped
}

# Any other flop would break a chain.
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[regexp {^(DFF|DHL|DLL)} $name] && ![string match *stage1_q* [$inst getName]]} {
        error "scan_swap: [$inst getName] ($name) has no scan twin"
    }
}

puts "scan_swap: $swapped flops swapped, $kept synchronizer stages kept"
