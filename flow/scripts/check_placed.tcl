# ============================================================================
# check_placed.tcl : constraints, macros and supplies of the placed slice
# ============================================================================
# Reads the placed database at the slow corner in the mode of SIGNOFF_MODE and
# fails on an unconstrained endpoint, a constraint that matches nothing, an
# illegal macro or an unconnected supply pin. Prints the placed slack.

set lib_dir /opt/orfs/flow/platforms/asap7/lib/NLDM
set project [file normalize [file dirname [info script]]/../..]
set mode    $::env(SIGNOFF_MODE)
set sdc     $project/constraints/vrf_slice.sdc
if {[info exists ::env(CHECK_SDC)]} {
    set sdc $::env(CHECK_SDC)
}
set faults  0

proc fault {text} {
    global faults
    puts "check FAIL: $text"
    incr faults
}

foreach vt {RVT LVT SLVT} {
    foreach file [glob $lib_dir/asap7sc7p5t_*_${vt}_SS_nldm_2*.lib*] {
        if {![string match *SIMPLE*250407* $file]} {
            read_liberty $file
        }
    }
}
read_liberty $lib_dir/fakeregfile_128x64.lib
read_db $::env(PLACED_DB)

# ============================================================================
# Constraints
# ============================================================================

with_output_to_variable text [list read_sdc $sdc]
foreach line [split $text \n] {
    if {[regexp -nocase {warning|error} $line]} {
        fault "constraints: $line"
    }
}
source /opt/orfs/flow/platforms/asap7/setRC.tcl
estimate_parasitics -placement

set report [file rootname $::env(PLACED_DB)].$mode.setup.rpt
check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks > $report
set setup [open $report]
set lines [split [string trim [read $setup]] \n]
close $setup
foreach line $lines {
    if {[string trim $line] ne ""} {
        fault "setup: $line"
    }
}

# ============================================================================
# Macros and supplies
# ============================================================================

set block [ord::get_db_block]
set die   [$block getDieArea]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set box [$inst getBBox]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
            fault "macro [$inst getName] is not fixed"
        }
        if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
            fault "macro [$inst getName] lies outside the die"
        }
    }
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            fault "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
        }
    }
}
set macro_boxes [lmap inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    list [$inst getName] [$inst getBBox]
}]
foreach first $macro_boxes {
    foreach second $macro_boxes {
        lassign $first name_a box_a
        lassign $second name_b box_b
        if {[string compare $name_a $name_b] >= 0} continue
        if {[$box_a xMin] < [$box_b xMax] && [$box_b xMin] < [$box_a xMax] \
                && [$box_a yMin] < [$box_b yMax] && [$box_b yMin] < [$box_a yMax]} {
            fault "macros $name_a and $name_b overlap"
        }
    }
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        fault "grid $net: $message"
    }
}
if {[catch {check_placement -verbose} message]} {
    fault "placement: $message"
}

# ============================================================================
# Slack at the slow corner
# ============================================================================

puts [format "timing %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $mode \
    [worst_slack -max] [total_negative_slack -max] [worst_slack -min]]

if {$faults} {
    puts "check $mode: $faults faults"
    exit 1
}
puts "check $mode: clean"
