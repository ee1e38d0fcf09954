.. ============================================================================
.. slice_layout_06_grid_edges.rst : drop in the short rows beside the banks
.. ============================================================================

Slice Layout 6: Drop in the Rows beside the Banks
=================================================

1. Cause
--------

On the layout of record 5 the flow's drop analysis still gave 0.85% on VDD,
over the slice's share of 0.8%. The worst points were the bank clock buffers
and the cells around them, in the short rows between a bank's pin edge and
the first core strap. A bank's own straps end at its halo, so those rows are
fed from one side only, for one net over up to 4.6 um of rail. The worst
point was the clock buffer of bank 1 at (10.29, 82.89) um, at 0.6941 V of
0.7 V at the typical corner.

2. Fix
------

* The core M5 straps now stand 2.7 um apart for each net (1.35 um between
  VDD and VSS). The pins follow the same setting. M6 keeps 5.4 um for each
  net, since it is not the bottleneck and carries the slice's longest
  signal wires.
* Each bank clock buffer is placed 6 um into the core from its bank's pin
  edge, where the rails are fed from both sides.

3. Result
---------

The figures are given in the following table. Both layouts routed with no
violation and pass the floorplan check.

=================================  ===========  ===========
Figure                             Record 5     This run
=================================  ===========  ===========
Drop on VDD (flow's analysis)      0.85%        0.49%
Drop on VSS (flow's analysis)      0.60%        0.51%
Hold buffers, all stages           2,154        1,770
Register clock arrival, SS (ps)    267 to 325   218 to 244
Setup slack at SS (ps)             +13.9        +34.4
Hold slack at FF (ps)              +18.0        +18.4
Utilization of the final core      49.9%        49.7%
SLVT share                         9.8%         8.4%
=================================  ===========  ===========

The tree also came out tighter, because the bank buffers no longer sit in
the crowded strip in front of the pins, and evening out the routed tree
then had little to do.

4. Unchecked
------------

Sign-off's own drop needs the activity of the top's testbench, which does
not build yet (record 7). The figures above are the flow's vectorless
estimate at the typical corner, with 5.5 mW for each bank from its Liberty.
