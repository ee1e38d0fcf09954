.. ============================================================================
.. slice_layout_07_signoff.rst : timing and layout checks of the routed slice
.. ============================================================================

Slice Layout 7: Sign-off of the Routed Slice
============================================

1. Run
------

The layout of record 6 was held to the timing checks and then to the layout
and deck checks of sign-off, in two runs one after the other (``make
slice-signoff-timing`` and ``make slice-signoff-layout``). The function,
logic and project groups were not run.

2. Timing
---------

Every timing check passed::

    PASS  parasitics   3 of 3 items passed
    PASS  electrical   19 of 19 items passed
    PASS  corners      11 of 11 items passed
    PASS  slack        36 of 36 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  constrained  19 of 19 items passed
    PASS  clocks       10 of 10 items passed
    PASS  sdc          20 of 20 items passed

The worst slacks are given in the following table. TNS is 0 in every case.

==========  ============  ===========  ============  ===========
Corner      Setup, func   Hold, func   Setup, shift  Hold, shift
==========  ============  ===========  ============  ===========
SS          +39.3 ps      +46.8 ps     +4.66 ns      +46.8 ps
TT          +156.6 ps     +30.0 ps     +4.76 ns      +30.0 ps
FF          +220.3 ps     +17.9 ps     +4.81 ns      +17.9 ps
==========  ============  ===========  ============  ===========

Hold keeps the 10 ps that flat timing at the top needs at every corner. The
clock figures are given in the following table.

==================================  ========
Figure                              Value
==================================  ========
Mean register latency, SS           232 ps
Mean register latency, TT           172 ps
Mean register latency, FF           138 ps
Clock skew                          20.0 ps
Port register skew                  10.9 ps
Clock slew at the registers         31.6 ps
==================================  ========

3. Layout and decks
-------------------

Placement, macros, grid, routing, power, drop, DRC and LVS passed, and the
antenna check does not apply to the kit::

    PASS  power        3 of 3 items passed
    PASS  ir           2 of 2 items passed
            note: static, with ideal supplies: VDD over its 93 pin shapes on M6; VSS over its 93 pin shapes on M6
    PASS  drc          3 of 3 items passed
            note: 28494 markers lie in 11 rules that stock blocks break too, and are not judged
    figures: die_area_um2=13490 core_area_um2=12955 cell_area_um2=4129.7 wire_length_um=2.8091e+05 power_mw=67.244

The figures are given in the following table.

==================================  ======================
Figure                              Value
==================================  ======================
Die                                 79.056 x 170.640 um
Core                                76.896 x 168.480 um
Placed cells (no fill, no taps)     24,119
SLVT share                          8.4% (2,017 cells)
Utilization                         49.7%
Power, workload at TT               67.2 mW (60.5 in banks)
Static drop                         1.49 mV, 0.21%
Router violations, DRC              0, 0
Wire length                         281 mm
==================================  ======================

4. Estimates and gaps
---------------------

The banks have a typical view only, so every path through them and the
drop are estimates. The drop is fed over the block's M6 pins as ideal
supplies, and the top's own share comes on top of it. The deck ran on 36 of
the die's 144 windows. Equivalence, the gate-level testbench, crossings and
the scan flush were not run in this record.
