# ============================================================================
# top_metal_timing.tcl : slack of the nets that the metal step touched
# ============================================================================
# One corner a session (CORNERS), on a final database and its extraction
# (TOP_METAL_TIMED, TOP_METAL_TIMED_SPEF). Reports the worst setup and hold
# slack of the whole top by clock, and of the endpoints of the APB read
# data, whose bits 0 and 1 the step rewires; each line starts with
# "top metal timing".

set corner $::env(CORNERS)
if {[llength $corner] != 1} {
    error "top metal timing: one corner expected, got '$corner'"
}
foreach library $::env([string toupper $corner]_LIB_FILES) {
    read_liberty $library
}
read_db $::env(TOP_METAL_TIMED)
read_spef $::env(TOP_METAL_TIMED_SPEF)
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC_FILE)
set_propagated_clock [all_clocks]

proc worst {kind pins} {
    set path [lindex [find_timing_paths -to $pins -path_delay $kind -group_path_count 1] 0]
    if {$path eq ""} {
        error "top metal timing: no $kind path to [llength $pins] pins"
    }
    list [get_property $path slack] [get_full_name [get_property $path endpoint]] \
        [get_full_name [get_property $path startpoint]]
}

set label $::env(TOP_METAL_LABEL)
foreach clock {vclk pclk} {
    foreach kind {max min} {
        set path [lindex [find_timing_paths -path_delay $kind -group_path_count 1 \
                              -to [get_clocks $clock]] 0]
        puts [format "top metal timing: %s %s %-5s %-4s whole top     %8.1f ps at %s" $label $corner \
            $clock $kind [get_property $path slack] [get_full_name [get_property $path endpoint]]]
    }
}
foreach {name pattern} {bit0 {u_apb_regs.rdata_q\[0\]$_DFF_P_/D} bit1 {u_apb_regs.rdata_q\[1\]$_DFF_P_/D}
                         others {u_apb_regs.rdata_q*/D}} {
    set pins [get_pins $pattern]
    foreach kind {max min} {
        lassign [worst $kind $pins] slack end start
        puts [format "top metal timing: %s %s read  %-4s %-13s %8.1f ps at %s from %s" $label $corner \
            $kind $name $slack $end $start]
    }
}
set worst_slew 0
foreach net {eco_metal_0_Y eco_metal_1_Y _000033_ _017800_ _017803_ net10936} {
    foreach pin [get_pins -of_objects [get_nets $net]] {
        set slew [get_property $pin slew_max]
        if {$slew ne "" && $slew > $worst_slew} {
            set worst_slew $slew
            set worst_pin [get_full_name $pin]
        }
    }
}
puts [format "top metal timing: %s %s touched nets' worst slew %.1f ps at %s" $label $corner $worst_slew $worst_pin]
