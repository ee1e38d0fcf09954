# ============================================================================
# flat_timing.tcl : top and routed slices timed flat at one corner
# ============================================================================

set started [clock seconds]

proc finish {verdict text} {
    puts "$::label $verdict: $text"
    exit [expr {$verdict eq "PASS" ? 0 : 1}]
}

set label "flat timing"
foreach name {FLAT_STEP FLAT_CORNER FLAT_TOP_NETLIST FLAT_TOP_SPEF FLAT_SLICE_NETLIST FLAT_SLICE_SPEFS \
              FLAT_LEFS FLAT_LIB_DIR FLAT_MACRO_LIB FLAT_SDC FLAT_SLICE_LEF FLAT_SLICE_LIB \
              FLAT_REFERENCE} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        finish FAIL "$name is not set"
    }
}
set step   $::env(FLAT_STEP)
set corner $::env(FLAT_CORNER)
set label  "flat timing $corner"
if {$step ni {reference flat}} {
    finish FAIL "unknown step $step"
}

# Liberty corner of each flow corner
set corner_codes {slow SS typical TT fast FF}
if {![dict exists $corner_codes $corner]} {
    finish FAIL "unknown corner $corner, not one of [dict keys $corner_codes]"
}
set code [dict get $corner_codes $corner]

set inputs [concat $::env(FLAT_LEFS) [list $::env(FLAT_TOP_NETLIST) $::env(FLAT_TOP_SPEF) \
    $::env(FLAT_MACRO_LIB) $::env(FLAT_SDC)]]
if {$step eq "reference"} {
    lappend inputs $::env(FLAT_SLICE_LEF) $::env(FLAT_SLICE_LIB)
} else {
    lappend inputs {*}$::env(FLAT_SLICE_SPEFS) $::env(FLAT_SLICE_NETLIST) $::env(FLAT_REFERENCE)
}
foreach file $inputs {
    if {![file isfile $file]} {
        finish FAIL "no file $file"
    }
}

# ============================================================================
# Libraries and netlists
# ============================================================================

foreach lef $::env(FLAT_LEFS) {
    read_lef $lef
}

# The cell groups carry the platform's release dates. A group may stand
# compressed or not, so the plain file is taken where both exist.
set groups {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120}
foreach vt {LVT RVT SLVT} {
    dict for {group date} $groups {
        set stem [file join $::env(FLAT_LIB_DIR) asap7sc7p5t_${group}_${vt}_${code}_nldm_${date}.lib]
        if {[file isfile $stem]} {
            read_liberty $stem
        } elseif {[file isfile $stem.gz]} {
            read_liberty $stem.gz
        } else {
            finish FAIL "no Liberty $stem or $stem.gz"
        }
    }
}
read_liberty $::env(FLAT_MACRO_LIB)

# ============================================================================
# Port budget reference
# ============================================================================
# The top is signed off with its slices as timing views, and its port budgets
# count from the register nearest the mean latency of the top's own
# registers. Flat, the slices' registers would join that mean and move the
# reference later. So the top is first timed with the slices' views, as at
# sign-off, in a session of its own, and the flat session counts from the
# registers chosen there.

if {$step eq "reference"} {
    read_lef $::env(FLAT_SLICE_LEF)
    read_liberty $::env(FLAT_SLICE_LIB)
    read_verilog $::env(FLAT_TOP_NETLIST)
    link_design vrf_top
    read_spef $::env(FLAT_TOP_SPEF)
    set ::SIGNOFF_MODE func
    set ::clock_tree_built 1
    read_sdc $::env(FLAT_SDC)
    set reference [dict create]
    foreach clock {vclk pclk} {
        set words [at_mean_arrival $clock]
        set at [lsearch -exact $words -reference_pin]
        if {$at < 0} {
            finish FAIL "no reference register for $clock"
        }
        set pin [get_full_name [lindex $words $at+1]]
        dict set reference $clock $pin
        puts "$label reference $clock: $pin"
    }
    set file [open $::env(FLAT_REFERENCE) w]
    puts $file [list set ::port_reference $reference]
    close $file
    finish PASS "reference registers written to $::env(FLAT_REFERENCE)"
}

# The slices stay hierarchical, since read_spef -path needs their ports.
# Linking names each instance's copy of the module after the instance
# (vrf_slice_u_slice1), all but the first.
read_verilog $::env(FLAT_SLICE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design -hier vrf_top

set slices [lsort -dictionary [lmap cell [get_cells -quiet -filter "ref_name =~ vrf_slice*" *] {
    get_full_name $cell
}]]
set slice_spefs $::env(FLAT_SLICE_SPEFS)
if {[llength $slices] != 8} {
    finish FAIL "[llength $slices] instances of vrf_slice in the top, not 8"
}
if {[llength $slice_spefs] != [llength $slices]} {
    finish FAIL "[llength $slice_spefs] slice parasitics files for [llength $slices] instances"
}
puts "$label slices: $slices"

# ============================================================================
# Parasitics
# ============================================================================

read_spef $::env(FLAT_TOP_SPEF)
foreach slice $slices spef $slice_spefs {
    read_spef -path $slice $spef
}

# A driver without loads has no wire and so no parasitics. Every other
# unannotated driver inside a slice fails the check.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set unannotated [dict create top 0]
set dangling    [dict create top 0]
foreach slice $slices {
    dict set unannotated $slice 0
    dict set dangling $slice 0
}
set top_examples {}
foreach line [split $annotation "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} continue
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        finish FAIL "unannotated driver $name is no pin of the design"
    }
    set loads 0
    foreach vertex [$pin vertices] {
        set edges [$vertex out_edge_iterator]
        while {[$edges has_next]} {
            if {[[$edges next] role] eq "wire"} {
                incr loads
            }
        }
        $edges finish
    }
    set owner top
    regexp {^([^/]+)/} $name -> owner
    if {$owner ni $slices} {
        set owner top
    }
    if {$loads} {
        dict incr unannotated $owner
        if {$owner eq "top" && [llength $top_examples] < 5} {
            lappend top_examples $name
        }
    } else {
        dict incr dangling $owner
    }
}
set missing {}
foreach slice $slices {
    puts [format "%s annotation %s: %d drivers with loads unannotated, %d without loads" \
        $label $slice [dict get $unannotated $slice] [dict get $dangling $slice]]
    if {[dict get $unannotated $slice]} {
        lappend missing $slice
    }
}
set examples [expr {[llength $top_examples] ? " ([join $top_examples {, }])" : ""}]
puts [format "%s annotation top: %d drivers with loads unannotated%s, %d without loads" \
    $label [dict get $unannotated top] $examples [dict get $dangling top]]

# ============================================================================
# Constraints
# ============================================================================

source $::env(FLAT_REFERENCE)
dict for {clock pin} $::port_reference {
    if {[get_pins -quiet $pin] eq ""} {
        finish FAIL "reference register $pin of $clock is not in the flat netlist"
    }
    puts "$label reference $clock: $pin"
}

# A constraint whose object is missing in the flat netlist is warned about
# and dropped, so the warnings are caught and count as a failure.
set ::SIGNOFF_MODE func
set ::clock_tree_built 1
with_output_to_variable sdc_messages { read_sdc $::env(FLAT_SDC) }
puts -nonewline $sdc_messages
set unmatched [lsearch -all -inline -regexp [split $sdc_messages "\n"] {not found}]
foreach line $unmatched {
    puts "$label constraint matches nothing: $line"
}
set_propagated_clock [all_clocks]

# ============================================================================
# Slack overall and inside the slices
# ============================================================================

proc worst {delay args} {
    set paths [find_timing_paths -path_delay $delay -group_path_count 1 -endpoint_path_count 1 \
        -sort_by_slack {*}$args]
    if {![llength $paths]} {
        return {}
    }
    set path [lindex $paths 0]
    list [get_property $path slack] [get_full_name [get_property $path endpoint]]
}

set slice_cells [get_cells [lmap slice $slices { string cat $slice /* }]]
set figures {}
foreach {check delay} {setup max hold min} {
    set overall [worst $delay]
    set inside  [worst $delay -to $slice_cells]
    if {![llength $overall] || ![llength $inside]} {
        finish FAIL "no timed $check path"
    }
    puts [format "%s %s: worst %.1f ps at %s" $label $check {*}$overall]
    puts [format "%s %s inside slices: worst %.1f ps at %s" $label $check {*}$inside]
    dict set figures $check [lindex $overall 0]
    dict set figures "$check inside" [lindex $inside 0]
}

set hold_paths [find_timing_paths -path_delay min -group_path_count 10 -endpoint_path_count 1 -sort_by_slack]
set rank 0
foreach path [lrange $hold_paths 0 9] {
    incr rank
    puts [format "%s hold path %d: %.1f ps at %s from %s" $label $rank [get_property $path slack] \
        [get_full_name [get_property $path endpoint]] [get_full_name [get_property $path startpoint]]]
}

puts "$label run time: [expr {[clock seconds] - $started}] s"

# ============================================================================
# Verdict
# ============================================================================

set summary [format "setup %.1f ps (slices %.1f), hold %.1f ps (slices %.1f)" \
    [dict get $figures setup] [dict get $figures "setup inside"] \
    [dict get $figures hold] [dict get $figures "hold inside"]]
set faults {}
if {[llength $missing]} {
    lappend faults "unannotated nets in [join $missing {, }]"
}
if {[llength $unmatched]} {
    lappend faults "[llength $unmatched] constraints match nothing"
}
foreach check {setup hold} {
    if {[dict get $figures $check] < 0} {
        lappend faults "negative $check slack"
    }
}
if {[llength $faults]} {
    finish FAIL "[join $faults {; }]; $summary"
}
finish PASS "$summary, [llength $slices] slices annotated"
