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

The second layout (hold margin 50 ps, port buffers held) routed with no
violation and took 14,277 hold buffers against 2,879. Its sign-off figures
are in runs/runs.rst once measured.
