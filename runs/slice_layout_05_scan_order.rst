.. ============================================================================
.. slice_layout_05_scan_order.rst : chains ordered by clock arrival
.. ============================================================================

Slice Layout 5: Scan Chains Ordered by Clock Arrival
====================================================

1. Cause
--------

After record 4 the slice held 4,929 hold buffers, 17% of its cells. Each
buffer was traced to the first register or bank input that it feeds, with
the following result.

==================  ========
Load                Buffers
==================  ========
Scan input (SI)     3,277
Other logic         1,263
Flop data (D)       289
Bank inputs         100
==================  ========

The chains were stitched by location after global placement, before the
tree. Neighbours on a chain sat on different leaves, up to 70 ps apart, and
a link whose capture clock is later than its launch clock needs buffers. On
one leaf the skew is a few ps, and the scan flop's clock-to-QN (33 ps at
FF) covers the SI hold time (about 5 ps), the uncertainty and the margin.

2. Fix
------

After the tree is built, each chain keeps its flops and its ends, but its
flops are grouped by leaf net, and the groups follow one another from the
latest clock to the earliest (flow/scripts/scan_order.tcl). No link is then
captured later than it is launched. The setup margin of the repairs was
raised from 5 to 15 ps at the same time, because evening out the routed
tree takes about 10 ps back.

3. Result
---------

The figures are given in the following table, from the flow's own reports
(setup and hold on the extracted final database, read alone at each corner).

=================================  ===========  ===========
Figure                             Record 4     This run
=================================  ===========  ===========
Hold buffers, all stages           4,929        2,154
Hold buffers on scan links         3,277        178
Utilization of the final core      51.3%        49.9%
Setup slack at SS (ps)             +3.9         +13.9
Hold slack at FF (ps)              +15.1        +18.0
Router violations                  0            0
=================================  ===========  ===========

4. Layout checks
----------------

The layout and deck checks of sign-off ran on this layout. Placement,
macros, grid, routing, DRC and LVS passed. Power and drop could not run,
because the top's testbench, whose workload gives the activity, did not
build at the time::

    ERROR power        0 of 1 items passed
            error run: the bench does not build: %Error: tb/vrf_tb.sv:370:3: Can't find typedef/interface: 'vrf_tb_fifo'

They passed on the layout of record 6 (record 7).
