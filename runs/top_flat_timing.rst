.. ============================================================================
.. top_flat_timing.rst : flat timing of the routed top and its slices
.. ============================================================================

Top Flat Timing: Port Budget Reference and Lane Input Windows
=============================================================

1. Run
------

``make flat-timing`` times the top's final netlist with the routed slice's
netlist and SPEF in each of its eight places, one corner per session
(scripts/flat_timing.tcl). The figures in sections 2 and 3 are from the
routed top of the flow at commit 745694a and the slice of commit a06556b, and
the attempts in section 4 start from the flow at commit 4032507.

2. Cause of the first failure
-----------------------------

The first run failed at the slow corner with -63.6 ps of setup on lane inputs
into the slices (-82.9 ps on the top before its hold ECO)::

    flat timing slow setup: worst -63.6 ps at u_slice2/u_order.g_first[3].g_second[5].g_bank.older_q$_DFFE_PP_/D

The port budgets count from the register whose clock arrival is nearest the
mean. The top is signed off with the slices as timing views, so the mean
takes only the top's own 12,708 flops. Flat, the slices' 51,784 flops join
it. The following table gives the mean clock arrival at the slow corner on
the routed top (ps, midway between early and late).

================================  =======  ==========
Registers                         Flops    Mean (ps)
================================  =======  ==========
top's own                         12,708   537
inside the slices                 51,784   611
all, as the flat session took it  64,492   597
================================  =======  ==========

So the flat session's reference register stood about 60 ps after the one
that sign-off uses, and every lane input arrived that much later. The check
now times each corner twice: first the top with the slices' views, for the
reference registers as at sign-off, then flat from those registers (the
constraints take them from ``::port_reference``).

3. Result
---------

=========  ============  ===========  =======================================
Corner     Setup (ps)    Hold (ps)    Verdict
=========  ============  ===========  =======================================
slow       -4.5          +22.2        fail, setup on a lane input
typical    +174.7        +18.8        pass
fast       +237.1        -0.4         fail, hold on a lane input
=========  ============  ===========  =======================================

Both misses are lane inputs into the slices, where sign-off reads +2.9 ps of
setup at SS and +0.5 ps of hold at FF through the slices' views. Flat, these
paths are 1 to 4 ps worse than the views say. With the reference register
that sign-off's own timer picks (it differs from the flow timer's by a few
picoseconds), setup at the slow corner reads -0.4 ps.

4. Lane input windows
---------------------

A lane input pin of a slice feeds both a long path (about 350 ps at SS
through the order and hazard logic) and short paths to its input registers.
The short paths need hold delay, which the top can only add at its own port
buffers, where it slows the long path as well. The window between setup at
SS and hold at FF on these pins is therefore a few picoseconds wide at the
top. Two attempts at the top were made and dropped (runs 10 and 11 in
runs/runs.rst):

=====================================  ===================================  =====
Attempt                                Result                               Kept
=====================================  ===================================  =====
clock nets above the registers routed  setup -81.4 ps in the flow after     no
on M5 to M7, top balanced to the       routing; the trunk reached the
slices' mean register latency          slices 79 ps later than estimated
hold ECO keeps 8 ps of setup, not 3    7 endpoints left short of hold       no
=====================================  ===================================  =====

The window can be widened only inside the slice, with hold delay on the short
paths from the lane pins and a smaller hold budget at those pins. Section 6
gives the attempts that did so.

5. Clock balance
----------------

The top's registers run ahead of the slices' registers on the routed top
(537 against 611 ps at the slow corner). The tree stage balances them to the
slices' clock pins plus the view's insertion delay on estimated wires, and
two estimates fall short: the routed trunk reaches the slices about 50 ps
later than estimated, and the view's insertion delay, the mean of its
shortest and longest clock paths without derates, is 17 ps below the slices'
mean register latency (241.5 ps). Sign-off times all paths between the two
with the views, and they pass. Section 6 leaves this imbalance as it is and
closes flat timing inside the slice.

6. Hold budget inside the slice
-------------------------------

All figures in this section are from ``make flat-timing`` and the flow's
logs on builds of the commit named, made one after the other on one machine
with the flow's 8 threads. The rebuilt layout of commit 9e849e5 (the supply
grid of 571af53) failed at the slow corner with -7.7 ps on lane inputs and
passed at the fast one with +1.0 ps. Its worst path ran from lane1_rd1_elem[0]
through four of the top's hold buffers (123 ps at the slow corner) into
slice 1. Three changes of the slice's constraints followed (runs 13 to 15 in
runs/runs.rst):

====  =============================================  ===========  ==========  ============  ====
Run   Slice constraints                              Top flow     Flat setup  Flat hold     Kept
                                                     setup (ps)   SS (ps)     FF (ps)
====  =============================================  ===========  ==========  ============  ====
13    lane inputs' hold budget -30 ps in every       -75.4        -75.1       +10.1         no
      stage
14    -30 ps once the tree is built, 0 before        -42.3        -41.8       +10.6         no
15    as 14, and 700 ps output budget on             +6.9         +0.1        +7.3          yes
      net_pass_ready and net_out_data
====  =============================================  ===========  ==========  ============  ====

- Run 13: the hold requirement of the fast view on the lane pins fell by 15
  to 30 ps, and the slices' own paths passed flat. But the floorplan stage's
  repair, with ideal clocks, already inserted 32 hold buffers for the new
  budget, placement changed, and the slice's tree came out about 40 ps longer
  (insertion delay 239 to 285 ps against 206 to 241 at SS). The paths from
  the slices' pass registers to the spine then missed by 75 ps.
- Run 14: with the budget given only once the tree is built, the slice's
  placement and tree were those of the base (insertion 208 to 242 ps). The
  slices' paths passed flat (+11.9 ps), but the new top layout missed by
  -41.8 ps from the slices' pass registers (pass_ready_q, out_data_q) to the
  spine's launch gate and network registers. These paths cross half the die:
  about 245 ps in the slice from the clock pin to the output, 430 ps of
  buffered wire, and logic and the gate's 66 ps setup time at the spine. The
  slice's output budget of 500 ps left it 470 ps, which it did not need.
- Run 15: the pass outputs leave 270 ps inside the slice. The top's flow
  closed with +6.9 ps setup before its hold ECO, and flat timing passed at
  every corner:

=========  ============  ===========  =======================================
Corner     Setup (ps)    Hold (ps)    Worst setup endpoint
=========  ============  ===========  =======================================
slow       +0.1          +25.3        a slice's bank order register, from a
                                      lane input
typical    +157.4        +18.2        the top's command queue
fast       +227.8        +7.3         the top's command queue
=========  ============  ===========  =======================================

Sign-off's slack and electrical checks (``--only slack,electrical``) on the
same build passed at both levels: the slice with +40.8 ps setup and +18.9 ps
hold, the top with +10.7 ps and +2.0 ps. The routed slice's utilization rose
from 49.7% to 50.2% with the hold buffers (``make utilization-slice-routed``).
The setup margin at the slow corner flat is 0.1 ps: a later layout of the top
can lose it, and the check is run on every one.
