# ============================================================================
# top_spine.tcl : spine regions from the network's recursion
# ============================================================================
# Runs before global placement. Stage-1 switch s sits in slice s and stage-7
# switch d in slice d. In the recursion of the network, switch q of a stage
# at depth k belongs to the column whose low k bits are the reversed
# subnetwork number of q and whose high bits are its place in that
# subnetwork, so every link joins two columns that differ in one bit. Stages
# 2 and 6 stand in their columns, above the slice pair that they serve. With
# TOP_INNER_AT_CENTRE set, stages 3 to 5 stand in the two middle columns, on
# the side of their column's top bit: their links then cross each cut no more
# often than a full permutation needs, and the longest link is halved.
# Otherwise they stay in their own columns too. Each candidate FIFO stands
# above the column of its slice.

source [file join [file dirname [info script]] top_geometry.tcl]
top_geometry

# The class order's tie net is buffered from here on.
source [file join [file dirname [info script]] top_class_tie.tcl]
class_tie_hold 0

set block [ord::get_db_block]

# Instance name without the escapes of the flat netlist
proc plain_name {inst} {
    string map {\\ {}} [$inst getName]
}

proc microns {value} {
    expr {round($value * [[ord::get_db_block] getDefUnits])}
}

# A region of boxes (x0 y0 x1 y1 in microns) with one group of cells
proc spine_region {name boxes insts} {
    set block  [ord::get_db_block]
    set dbu    [$block getDefUnits]
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        odb::dbBox_create $region [microns $x0] [microns $y0] [microns $x1] [microns $y1]
    }
    set group [odb::dbGroup_create $region $name]
    set area 0.0
    foreach inst $insts {
        $group addInst $inst
        set master [$inst getMaster]
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
    set room 0.0
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        set room [expr {$room + ($x1 - $x0) * ($y1 - $y0)}]
    }
    puts [format "top spine: %-16s %5d cells, %7.1f um2 in %7.1f um2 (%4.1f%%)" \
        $name [llength $insts] $area $room [expr {100.0 * $area / $room}]]
}

# ============================================================================
# Network switches and their columns
# ============================================================================
# A switch is found by its select register: the register's output reaches,
# through buffers and inverters, the 128 cells of the switch's two 64-bit
# multiplexers. Setting bit 8g + q selects switch q of stage g (0 to 6). A
# copy of a setting further down the pipeline feeds only the next copy. The
# select register stands with its switch, so that its wide net stays local
# and only the setting's one wire crosses the band.

set stage_count  7
set switch_count 8

proc bit_reverse {value width} {
    set result 0
    for {set bit 0} {$bit < $width} {incr bit} {
        set result [expr {($result << 1) | (($value >> $bit) & 1)}]
    }
    return $result
}

proc switch_column {stage switch} {
    set depth [expr {min($stage, 6 - $stage)}]
    set place [expr {$switch & ((1 << (3 - $depth)) - 1)}]
    set subnetwork [expr {$switch >> (3 - $depth)}]
    expr {($place << $depth) | [bit_reverse $subnetwork $depth]}
}

# Column in which a switch is placed
proc switch_place {stage switch} {
    set column [switch_column $stage $switch]
    set depth  [expr {min($stage, 6 - $stage)}]
    if {$::env(TOP_INNER_AT_CENTRE) && $depth >= 2} {
        set column [expr {3 + ($column >> 2)}]
    }
    return $column
}

# Cells that a net reaches through buffers and inverters, buffers left out
proc select_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst   [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|INV|HB)} $master]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend loads {*}[select_loads [$output getNet]]
                }
            }
            if {[string match INV* $master]} {
                lappend loads $inst
            }
        } elseif {![string match *DFF* $master] && ![string match SDF* $master]} {
            lappend loads $inst
        }
    }
    return $loads
}

for {set column 0} {$column < 8} {incr column} {
    set column_cells($column) {}
}

set switches 0
foreach inst [$block getInsts] {
    set name [plain_name $inst]
    if {![regexp {^u_spine\.u_network\..*control(_stage)?_q\[(\d+)\]} $name -> - bit]} continue
    set stage  [expr {$bit / $switch_count}]
    set switch [expr {$bit % $switch_count}]
    if {$stage < 1 || $stage > $stage_count - 2} continue
    set output [$inst findITerm QN]
    if {[$output getNet] eq "NULL"} continue
    set loads [lsort -unique [select_loads [$output getNet]]]
    if {[llength $loads] < 64} continue
    if {[info exists switch_found($stage,$switch)]} {
        error "top_spine: switch $switch of stage $stage selected twice"
    }
    set switch_found($stage,$switch) [llength $loads]
    lappend column_cells([switch_place $stage $switch]) $inst {*}$loads
    foreach load $loads {
        set home([$load getName]) [switch_column $stage $switch]
    }
    incr switches
}
if {$switches != ($stage_count - 2) * $switch_count} {
    error "top_spine: $switches spine switches found, [expr {($stage_count - 2) * $switch_count}] expected"
}

# ============================================================================
# Network registers
# ============================================================================
# Register column q after stage g holds the inputs of switch q of stage g + 1,
# and stands in that switch's column. After the last spine stage it drives
# slice q directly. The slice's output valid and setting go with it.

set registers 0
foreach inst [$block getInsts] {
    set name [plain_name $inst]
    if {[regexp {^u_spine\.u_network\.g_stage\[(\d)\]\.g_register\.g_column\[(\d)\]\.} $name -> stage switch]} {
        if {$stage + 1 < $stage_count - 1} {
            set column [switch_column [expr {$stage + 1}] $switch]
            lappend column_cells([switch_place [expr {$stage + 1}] $switch]) $inst
        } else {
            set column $switch
            lappend column_cells($column) $inst
        }
        set home([$inst getName]) $column
        incr registers
    } elseif {[regexp {^u_spine\.u_network\.(in_valid|swap_out)_q\[(\d)\]} $name -> - slice]} {
        lappend column_cells($slice) $inst
    } elseif {[regexp {^u_reset\.slice_q\[(\d)\]} $name -> slice]} {
        lappend column_cells($slice) $inst
    } elseif {[regexp {^g_bcast\[(\d)\]\.} $name -> slice]} {
        lappend column_cells($slice) $inst
    }
}
if {!$registers} {
    error "top_spine: no network register found"
}

# ============================================================================
# Links across the band
# ============================================================================
# Each multiplexer input is traced back to the cell that drives it: a slice's
# stage-1 output, a network register or another switch. A link between
# recursion columns that differ in more than one bit means that the
# recursion above does not match the netlist. The spans count the columns
# in which the cells are placed.

foreach column [array names column_cells] {
    foreach inst $column_cells($column) {
        set placed([$inst getName]) $column
    }
}
set links 0
foreach column [lsort -integer [array names column_cells]] {
    foreach inst $column_cells($column) {
        if {![info exists home([$inst getName])]} continue
        set own $home([$inst getName])
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
            set net [$iterm getNet]
            set source ""
            set source_place ""
            foreach driver [$net getITerms] {
                if {![$driver isOutputSignal]} continue
                set driver_inst [$driver getInst]
                if {[[$driver_inst getMaster] isBlock]} {
                    if {[string match net_out_data* [[$driver getMTerm] getName]]} {
                        regexp {(\d+)$} [$driver_inst getName] -> source
                        set source_place $source
                    }
                } elseif {[info exists home([$driver_inst getName])]} {
                    set source $home([$driver_inst getName])
                    set source_place $placed([$driver_inst getName])
                }
            }
            if {$source eq ""} continue
            set difference [expr {$source ^ $own}]
            if {$difference & ($difference - 1)} {
                error "top_spine: [plain_name $inst] in column $own is fed from column $source"
            }
            if {$source_place == $column} continue
            set net_name [$net getName]
            if {![info exists span($net_name)]} {
                set span($net_name) [list $source_place $source_place]
                incr links
            }
            lassign $span($net_name) low high
            set span($net_name) [list [expr {min($low, $column)}] [expr {max($high, $column)}]]
        }
    }
}
set crossing [lrepeat 7 0]
foreach net_name [array names span] {
    lassign $span($net_name) low high
    for {set cut $low} {$cut < $high} {incr cut} {
        lset crossing $cut [expr {[lindex $crossing $cut] + 1}]
    }
}
puts "top spine: $switches switches, $registers network registers, $links data nets between columns"
puts "top spine: data nets across the cuts between columns: $crossing"

# ============================================================================
# Candidate FIFOs
# ============================================================================

for {set slice 0} {$slice < 8} {incr slice} {
    set fifo_cells($slice) {}
}
foreach inst [$block getInsts] {
    if {[string match BUF* [[$inst getMaster] getName]]} continue
    if {[regexp {^u_spine\.g_fifo\[(\d)\]\.} [plain_name $inst] -> slice]} {
        lappend fifo_cells($slice) $inst
    }
}

set groups {}
for {set column 0} {$column < 8} {incr column} {
    if {![llength $fifo_cells($column)]} {
        error "top_spine: no cell of the candidate FIFO of slice $column"
    }
    dict set groups network_$column $column_cells($column)
    dict set groups fifo_$column $fifo_cells($column)
}

# ============================================================================
# Logic of each group
# ============================================================================
# The flat netlist names registers only. A gate joins a group when every
# cell that it shares a net with already belongs to that group, so only logic
# enclosed by one group joins it. Nets of more than 32 pins (selects, resets
# and enables) do not count. Each round takes in one more level of gates.

dict for {group insts} $groups {
    foreach inst $insts {
        set owner([$inst getName]) $group
    }
}
for {set round 0} {$round < 4} {incr round} {
    set joined {}
    foreach inst [$block getInsts] {
        if {[info exists owner([$inst getName])] || [[$inst getMaster] isBlock]} continue
        if {[string match BUF* [[$inst getMaster] getName]] || ![string match _* [$inst getName]]} continue
        set found ""
        set enclosed 1
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
            if {[llength [$net getITerms]] > 32} continue
            if {[llength [$net getBTerms]]} {
                set enclosed 0
            }
            foreach other [$net getITerms] {
                set other_name [[$other getInst] getName]
                if {$other_name eq [$inst getName]} continue
                if {![info exists owner($other_name)]} {
                    set enclosed 0
                } elseif {$found eq ""} {
                    set found $owner($other_name)
                } elseif {$found ne $owner($other_name)} {
                    set enclosed 0
                }
            }
        }
        if {$found ne "" && $enclosed} {
            lappend joined [list $inst $found]
        }
    }
    foreach entry $joined {
        lassign $entry inst group
        set owner([$inst getName]) $group
        dict lappend groups $group $inst
    }
}

# ============================================================================
# Regions
# ============================================================================
# Each box holds its group at the density below and leaves the rest of the
# band to the gates of no group and to repair. The network takes the foot of
# the band, next to the slices' network pins, and each FIFO the tier above
# its column. The selector, the switch setter and the pass control are left
# free: they connect to every column, so the placer draws them to the
# centre, where a fence would only push their logic out around its edges.

set fill   0.40
set y0     $::top(band_y0)
set y1     $::top(band_y1)

proc group_area {insts} {
    set dbu  [[ord::get_db_block] getDefUnits]
    set area 0.0
    foreach inst $insts {
        set master [$inst getMaster]
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
    return $area
}

# Box of a given area, centred on x, from y upwards, at most max_width wide
proc group_box {area x y max_width min_height} {
    set width  [expr {min($max_width, sqrt($area) * 3.0)}]
    set height [expr {max($min_height, ceil($area / $width / 0.27) * 0.27)}]
    set width  [expr {$area / $height}]
    list [expr {$x - $width / 2}] $y [expr {$x + $width / 2}] [expr {$y + $height}]
}

set network_top $y0
for {set column 0} {$column < 8} {incr column} {
    set area [expr {[group_area [dict get $groups network_$column]] / $fill}]
    set x [lindex [slice_north_centre $column] 0]
    set box [group_box $area $x [expr {$y0 + 0.54}] [expr {$::top(slice_width) - 8.0}] 4.0]
    set network_top [expr {max($network_top, [lindex $box 3])}]
    spine_region network_$column [list $box] [dict get $groups network_$column]
}

set fifo_top $network_top
for {set slice 0} {$slice < 8} {incr slice} {
    set area [expr {[group_area [dict get $groups fifo_$slice]] / $fill}]
    set x [lindex [slice_north_centre $slice] 0]
    set box [group_box $area $x [expr {$network_top + 2.16}] [expr {$::top(slice_width) - 8.0}] 4.0]
    set fifo_top [expr {max($fifo_top, [lindex $box 3])}]
    spine_region fifo_$slice [list $box] [dict get $groups fifo_$slice]
}

