.. ============================================================================
.. top_layout_01.rst : first routed top and its sign-off timing
.. ============================================================================

Top Layout 1: First Routed Top
==============================

1. Run
------

The top was laid out from synthesis to GDS (``make top-gds``) on the views of
the routed slice, with the spine band of 116 um, and held to the timing group
of the sign-off command (``--only slack,electrical,clocks,sdc,constrained,
exceptions,corners,parasitics``). The slices are timed by their Liberty
views, not flat.

Before this run the placed and clock-tree databases missed by 180 to 460 ps
on three kinds of path, which changed the RTL and the constraints:

* the command broadcast from one set of registers to all slices (-156 ps at
  slice 0): one copy of the broadcast registers per slice;
* the 16-input level of the looping algorithm (-179 ps): one walk step a
  cycle;
* scan_en and the scan ports timed at the functional period in the layout
  mode (-330 to -685 ps): their setup is cut outside mode shift, where it is
  held to 4 ns.

2. Results
----------

The router finished with no violation. The sign-off figures are given in the
following table (worst slack over all endpoints, in ps).

==========  ============  ===========  ============  ===========
Corner      Setup, func   Hold, func   Setup, shift  Hold, shift
==========  ============  ===========  ============  ===========
SS          +16.5         +14.5        +72.2         +14.5
TT          +182.9        +2.6         +369.0        +2.6
FF          +253.1        -19.2        +531.6        -19.2
==========  ============  ===========  ============  ===========

Two items failed::

    FAIL  slack        34 of 36 items passed
        fail hold/func/FF: -0.01922 ns (at least 0), lane3_rd1_elem[0] to
        u_slice3/lane_rd1_elem[0]; 292 of 28936 endpoints miss, by 2.165 ns in all
    FAIL  electrical   12 of 13 items passed
        fail port_buffers: 1 ports meet logic with no buffer or pad between: cmd_valid

3. Diagnosis and fix
--------------------

The hold misses are all lane inputs into the slices at the fast corner: the
slice's view asks for about 81 ps of hold at its lane pins, because its own
clock tree is later than its input path, and the top's short wire from the
pin under the slice gives too little delay. The flow repaired these paths
with a 15 ps margin but read them about 35 ps better than sign-off, so the
next layout repairs hold with a 50 ps margin. The repair had also folded the
buffer of cmd_valid into an AND gate; every port buffer of the top is now held
(flow/scripts/top_ports.tcl), and a lost one is put back.

4. Second and third layouts
---------------------------

Both routed with no violation and passed the electrical check with every port
buffer in place. Neither closed hold at the slices' lane pins, as the
following sign-off lines and table show::

    fail hold/func/FF: -0.01969 ns (at least 0), lane4_wb0_reg[0] to
    u_slice4/lane_wb0_reg[0]; 278 of 28936 endpoints miss
    fail setup/func/SS: -0.007384 ns (at least 0), u_slice7/net_pass_ready[1]
    to u_spine.u_pass_ctrl.count_q[4]; 12 of 28904 endpoints miss

======  ==========================================  ============  ============  =============
Run     Change                                      Setup SS      Hold FF       Hold buffers
======  ==========================================  ============  ============  =============
1       tree-stage hold margin 15 ps                +16.5 ps      -19.2 ps      2,879
2       tree-stage hold margin 50 ps                -6.8 ps       -29.5 ps      14,277
3       margin 20 ps, repair on extracted wires     -7.4 ps       -19.7 ps      10,195
======  ==========================================  ============  ============  =============

The flow's repair, on estimated or on extracted wires, does not see these
paths as failing, so a larger margin only adds buffers elsewhere and costs
setup. The cause is not found yet. The next attempts are to time the lane
inputs at the top in a session with the fast corner alone, as sign-off does,
and repair them there with buffers at the load pins, or to give the slice's
lane inputs enough internal delay that its view asks for less hold.
