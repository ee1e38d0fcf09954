# ============================================================================
# metal_picture.tcl : small PNG of a metal ECO's nets on a routed level
# ============================================================================
# openroad -gui -exit -no_init scripts/metal_picture.tcl, with
# QT_QPA_PLATFORM=offscreen, DEF, PNG, WIDTH, AREA (x0 y0 x1 y1 in um), NETS
# (the nets to show) and EXTRA_LEFS in the environment. Only the given nets keep their wires in this session (the
# file is not written), so the picture shows them over the cells of the
# area; supply nets and fill are left out.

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
foreach control {"Tracks/*" "Heat Maps/*" "Instances/Physical/*" "Nets/Power" "Nets/Ground"
                 "Misc/Instances/names" "Misc/Instances/Pins" "Misc/Instances/Blockages"
                 "Misc/Gcell grid" "Misc/Detailed view"} {
    catch {gui::set_display_controls $control visible false}
}
set shown [dict create]
foreach name $::env(NETS) {
    if {[[ord::get_db_block] findNet $name] eq "NULL"} {
        error "metal picture: no net $name"
    }
    dict set shown $name 1
}
foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [dict exists $shown [$net getName]]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
save_image -area $::env(AREA) -width $::env(WIDTH) $::env(PNG)
