# ============================================================================
# synth.tcl : gatesyn synthesis of one level at the slow corner
# ============================================================================
# gatesyn tools/synth.tcl TOP SDC OUT_DIR FILE..
# Writes OUT_DIR/TOP.v, the stages for eqcheck, and the cell and Vt reports.

lassign $argv top sdc out_dir
set sources [lrange $argv 3 end]
file mkdir $out_dir

# ============================================================================
# Libraries
# ============================================================================

set lib_dir /opt/orfs/flow/platforms/asap7/lib/NLDM
foreach vt {LVT RVT SLVT} {
    read_liberty [list \
        $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
        $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib]
}

# The macro's Liberty is in ns and must come last: the first file sets the units.
read_liberty $lib_dir/fakeregfile_128x64.lib

# Only flops with a scan twin (DFFHQN to SDFH) may be used, because the flow
# swaps every flop for its twin. Scan cells and clock gates come from the RTL
# and the flow, and the thin cells crowd the router.
set_dont_use {
    DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL* SDF* ICG*
    *x1p*_ASAP7* *xp*_ASAP7*
}

# ============================================================================
# Design
# ============================================================================

set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_thread_count 8

# Hardened blocks below this level, named in SYNTH_BLACKBOX, keep their ports only.
if {[info exists ::env(SYNTH_BLACKBOX)]} {
    foreach block $::env(SYNTH_BLACKBOX) {
        read_rtl -blackbox $block
    }
}
read_rtl -top $top {*}$sources
link_design $top

# The layout mode leaves scan_en free, as the flow does.
set ::SIGNOFF_MODE layout
read_sdc -read_dir /opt/signoff $sdc

# ============================================================================
# Synthesis
# ============================================================================

synthesize -stages $out_dir/stages

report_results
report_cell_usage > $out_dir/$top.cells.rpt
report_checks -path_count 5 > $out_dir/$top.timing.rpt
write_netlist $out_dir/$top.v

# ============================================================================
# Vt share
# ============================================================================

set cells 0
set slvt  0
set usage [open $out_dir/$top.cells.rpt]
foreach line [split [read $usage] \n] {
    if {[regexp {^\s*(\d+)\s+[\d.]+\s+\S+_ASAP7_75t_(L|R|SL)$} $line -> number vt]} {
        incr cells $number
        if {$vt eq "SL"} {
            incr slvt $number
        }
    }
}
close $usage
puts [format "SLVT %d of %d cells, %.1f%%" $slvt $cells [expr {100.0 * $slvt / $cells}]]
if {$slvt > 0.28 * $cells} {
    error "synthesis: SLVT share over 28%"
}
