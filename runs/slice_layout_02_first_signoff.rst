.. ============================================================================
.. slice_layout_02_first_signoff.rst : first routed slice against sign-off
.. ============================================================================

Slice Layout 2: First Routed Slice at Sign-off
==============================================

1. Run
------

The first clean routing (record 1) was held to the timing checks of
sign-off: slack, electrical, clocks, sdc, constrained, exceptions, corners
and parasitics. The banks' clock pins were joined to the tree two levels
above the nearest leaf, to clock them early. The grid had its M5 and M6
straps 10.8 um apart for each net.

2. Reports
----------

Slack passed in both modes at every corner. Two checks failed::

    FAIL  electrical   17 of 19 items passed
            fail slew/func/SS: 4 pins over; worst clkbuf_5_18__f_vclk/A 0.331 ns (at most 0.32)
    FAIL  clocks       7 of 10 items passed
            fail port_skew/func/SS/vclk: 0.15477 ns (at most 0.05),
                 u_addr_gen.u_index.req_addr_q[0][4]$_DFFE_PP_/CLK at 0.3436, mean 0.1888;
                 289 of 3269 port registers over

The flow's own drop analysis of the grid gave 9.3 mV on VDD and 15.3 mV on
VSS, 1.5% and 2.4% of 0.63 V, against the slice's share of 0.8%.

3. Causes
---------

* Each bank has two clock pins of 25 fF. Hung on a net of the upper tree,
  sixteen of them slowed its edges past the slew limit.
* The tree builder had no skew bound. The branches behind clock gates came
  out up to 155 ps later than the mean of the port registers, mostly where
  a thin buffer of the tree drove a longer wire than estimated.
* The drop lay in the rails and via stacks between straps 10.8 um apart,
  and in the few M5 to M6 vias over each bank, which carries about 5 mW.

The fixes are records 3 and 4.

4. Figures
----------

The figures of this run are given in the following table.

=============================  ======  ======  ======
Figure                         SS      TT      FF
=============================  ======  ======  ======
Setup slack, func (ps)         +25.2   +144.4  +207.6
Hold slack, func (ps)          +18.6   +17.2   +12.5
Setup slack, shift (ns)        +4.78   +4.84   +4.88
Hold slack, shift (ps)         +18.6   +17.2   +12.5
=============================  ======  ======  ======

Not run: the layout checks and the decks, which waited for the grid.
