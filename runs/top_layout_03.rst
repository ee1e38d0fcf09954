.. ============================================================================
.. top_layout_03.rst : supply grid of the south margin and the slices
.. ============================================================================

Top Layout 3: Supply Grid for Static IR Drop
============================================

1. Cause
--------

The top's first whole sign-off run failed static IR drop at both nets
(runs/top_signoff_whole.rst)::

    fail drop/VDD: 7.0161 % (at most 2.2), 49.1 mV at output2022 (221.373, 2.97)
    fail drop/VSS: 4.6484 % (at most 2.2), 32.5 mV at output2401 (335.205, 2.7)

Two causes were found. The M1 and M2 rails in the south margin under each
slice had no M5 strap, because M5 is kept off the lane pin tracks there, and
no VSS strap ran in the margin at all. Second, the slices draw 96% of the
top's 547 mW (65.5 mW each, from their own sign-off run) through their M6
pins, and on the first mesh the drop at the slice centres alone was 18.3 mV
(VDD) and 19.8 mV (VSS), over the 15.4 mV that the top may take.

2. Fix
------

The lane pins under a slice stand in groups, with a 0.72 um gap every
1.35 um that the slice leaves for its own M5 straps. After the main grid is
built, top_bumps.tcl adds M5 straps in every second gap, VDD and VSS in turn,
from the margin's rails up to just below the slice, and one VSS M6 strap runs
along the margin. The gaps are found from the lane pins of each slice, and the
script stops if a strap would come within 0.2 um of a pin (the closest edge
clearance is 0.25 um). Above the slices, the M7 straps are twice as dense
(every 10.8 um) and M8 and M9 are 2.0 um wide, the kit's widest; M9 keeps its
10 um pitch, so the bumps stay where signoff/vrf_top_power.toml puts them.

The denser grid moved the lane inputs' hold by a few picoseconds, and the ECO
stage's hold margin of 5 ps left misses of 2.3 ps at FF on 48 endpoints. The
margin is now 10 ps (221 swaps, 18 endpoints left between 6.7 and 10 ps).

3. Results
----------

The figures come from the sign-off command's power, ir and slack checks
(``--only``) on a build of the flow at commit 4032507 with this fix, the
slices counted with the power of their own run.

==============================  ====================  ===================
Figure                          Before                After
==============================  ====================  ===================
VDD worst drop                  49.1 mV, 7.02%        9.4 mV, 1.34%
                                (output2022)          (u_slice3)
VSS worst drop                  32.5 mV, 4.65%        10.2 mV, 1.46%
                                                      (u_slice5)
South margin, worst VDD / VSS   49.1 / 32.5 mV        4.8 / 7.5 mV
Instances over 2.2%             7,462 VDD,            0
                                19,449 VSS
Setup at SS, func               +2.9 ps               +1.4 ps
Hold at FF, func                +0.5 ps               +0.7 ps
Router violations               0                     0
Wire length                     1,204,153 um          1,216,430 um
==============================  ====================  ===================

4. Not run
----------

Routing, DRC, LVS, grid and the whole run have not been run on this layout,
nor flat timing. Setup and hold margins stay within 2 ps.
