# ============================================================================
# layout_picture.tcl : small PNG of a routed level from its DEF
# ============================================================================
# openroad -exit -no_init scripts/layout_picture.tcl, with DEF, PNG, WIDTH and
# EXTRA_LEFS (more LEFs, such as a block's abstract) in the environment.

set platform $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $platform/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/fakeregfile_128x64.lef
if {[info exists ::env(EXTRA_LEFS)]} {
    foreach lef $::env(EXTRA_LEFS) {
        read_lef $lef
    }
}
read_def $::env(DEF)

# Wires, macros and cells; fill and supply nets would hide the floorplan.
gui::set_display_controls "*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Misc/Instances/names" visible false

set width 800
if {[info exists ::env(WIDTH)]} {
    set width $::env(WIDTH)
}
save_image -width $width $::env(PNG)
