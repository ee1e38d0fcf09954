# ============================================================================
# metal_picture.tcl : small PNG of a metal ECO's nets on a routed level
# ============================================================================
# openroad -exit -no_init scripts/metal_picture.tcl, with DEF, PNG, WIDTH,
# AREA (x0 y0 x1 y1 in um), NETS (the nets to highlight) and EXTRA_LEFS in
# the environment. The highlighted nets are drawn over the cells and the
# other signal wires of the area; supply nets and fill are left out.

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

gui::set_display_controls "*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Misc/Instances/names" visible false

foreach name $::env(NETS) {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
        error "metal picture: no net $name"
    }
    select -type Net -name $name -highlight 0
}
save_image -area $::env(AREA) -width $::env(WIDTH) $::env(PNG)
