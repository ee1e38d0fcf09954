.. ============================================================================
.. slice_layout_03_grid_bank_clocks.rst : denser grid, a clock buffer per bank
.. ============================================================================

Slice Layout 3: Denser Grid and Bank Clock Buffers
==================================================

1. Changes
----------

Two faults of record 2 were taken on together, in a build of its own.

* Grid. The core straps on M5 and M6 now stand 5.4 um apart for each net
  (2.7 um between VDD and VSS), in place of 10.8 um. The pins follow the
  same setting, so they stay clear of the straps. The banks' own M5 straps
  are 0.216 um wide in place of 0.120, which doubles the M4 to M5 and M5 to
  M6 cuts over each bank.
* Bank clocks. Each bank now has a clock buffer of its own, of the tree's
  leaf cell, fed three levels above the nearest flops' leaf. The two 25 fF
  pins load only that buffer, and the bank's clock still leaves the tree
  ahead of the leaves of the flops that write it, for its 50 ps of input
  hold.

2. Result
---------

The flow's drop analysis and the repair counts are given in the following
table. Both runs routed with no violation.

==================================  ===========  ===========
Figure                              Record 2     This run
==================================  ===========  ===========
Drop on VDD (flow's analysis)       1.47%        0.54%
Drop on VSS (flow's analysis)       2.43%        0.77%
Hold buffers after the tree         4,729        2,488
Hold buffers at global route        928          485
Slew at the upper tree, SS (ps)     331          not read
==================================  ===========  ===========

The hold buffers nearly halved, most of the saving on the banks' inputs.
The bank clock arrival itself was not read in this run. The later runs pass
the electrical check (record 4), and on the final layout the banks are
clocked within 10 ps of the registers' mean at FF, since the routed tree is
evened out (record 4), with +28 ps of hold at their inputs.

3. Unchecked
------------

The drop here is the flow's vectorless estimate. Sign-off's own drop, from
the workload's activity, is in record 6.
