# ============================================================================
# top_taps.tcl : rows cut at the keep-outs, taps and end caps
# ============================================================================
# Rows are removed under the hard placement blockages of the channels and of
# the strip above the slices, so that no tap or end cap stands in a keep-out.
# Tapcell then cuts them one row clear of the slices. A step of 20 um keeps
# every cell well within 30 um of a tap.

set block [ord::get_db_block]

set keep_outs {}
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft] || [$blockage getMaxDensity] > 0} continue
    lappend keep_outs [$blockage getBBox]
}

set cut 0
foreach row [$block getRows] {
    set box  [$row getBBox]
    set site [$row getSite]
    set step [$site getWidth]
    set spans [list [list [$box xMin] [$box xMax]]]
    foreach keep_out $keep_outs {
        if {[$keep_out yMin] >= [$box yMax] || [$keep_out yMax] <= [$box yMin]} continue
        set next {}
        foreach span $spans {
            lassign $span x0 x1
            if {[$keep_out xMax] <= $x0 || [$keep_out xMin] >= $x1} {
                lappend next $span
                continue
            }
            if {[$keep_out xMin] > $x0} {
                lappend next [list $x0 [$keep_out xMin]]
            }
            if {[$keep_out xMax] < $x1} {
                lappend next [list [$keep_out xMax] $x1]
            }
        }
        set spans $next
    }
    if {[llength $spans] == 1 && [lindex $spans 0] eq [list [$box xMin] [$box xMax]]} continue

    set name   [$row getName]
    set origin [$box xMin]
    set y      [$box yMin]
    set orient [$row getOrient]
    odb::dbRow_destroy $row
    incr cut
    set piece 0
    foreach span $spans {
        lassign $span x0 x1
        set first [expr {$origin + (($x0 - $origin + $step - 1) / $step) * $step}]
        set sites [expr {($x1 - $first) / $step}]
        if {$sites < 20} continue
        odb::dbRow_create $block ${name}_$piece $site $first $y $orient HORIZONTAL $sites $step
        incr piece
    }
}
puts "top taps: $cut rows cut at [llength $keep_outs] keep-outs"

tapcell \
    -distance       20 \
    -tapcell_master TAPCELL_ASAP7_75t_R \
    -endcap_master  TAPCELL_ASAP7_75t_R \
    -halo_width_x   1.08 \
    -halo_width_y   0.27
