# ============================================================================
# rtl_synth.tcl : gatesyn synthesis of one RTL unit for an RTL change's proof
# ============================================================================
# gatesyn tools/rtl_synth.tcl TOP OUT_DIR FILE..
# Writes OUT_DIR/TOP.v and OUT_DIR/stages, with every register kept under its
# RTL name, so that eqcheck can pair the registers of two RTL versions.

lassign $argv top out_dir
set sources [lrange $argv 2 end]
file mkdir $out_dir

set lib_dir /opt/orfs/flow/platforms/asap7/lib/NLDM
foreach vt {LVT RVT SLVT} {
    read_liberty [list \
        $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
        $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib]
}
set_dont_use {DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL* SDF* ICG*}

set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_thread_count 4

read_rtl -top $top {*}$sources
link_design $top
synthesize -stages $out_dir/stages
report_results
write_netlist $out_dir/$top.v
