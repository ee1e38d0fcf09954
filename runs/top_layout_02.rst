.. ============================================================================
.. top_layout_02.rst : port budgets after routing and the hold ECO
.. ============================================================================

Top Layout 2: Port Budgets After Routing and the Hold ECO
==========================================================

1. Cause
--------

The port budgets count from the register whose clock arrival is nearest the
mean. The route stage read the constraints written at global route, with that
register chosen on estimated wires. On the third routed top its fast-corner
arrival stood 22 ps after the mean, so the lane inputs' input delay read
306 ps in the flow against 284 ps in sign-off, and the flow saw +2.2 ps of
hold where sign-off saw -20.2 ps (u_slice4/lane_wb0_reg[0]).

2. Fixes
--------

The post-route hook extracts for the timer and reads the constraints again
before its repair (run 5). The remaining misses were lane inputs with a
narrow window: 0 to 5 ps of hold at FF against 6 to 30 ps of setup at SS.
One delay buffer per endpoint (run 6) met hold and broke setup by 16.1 ps on
59 endpoints. The ECO stage now swaps RVT buffers on each path for low-Vt
delay cells, which slow down less from FF to SS, as the Liberty delays of the
following table show (one load and slew, ps).

============  =======  =======  =====
Cell          FF       SS       Ratio
============  =======  =======  =====
BUFx2, RVT    20.8     41.2     1.98
HB1xp67, RVT  17.9     35.6     1.99
HB2xp67, LVT  21.2     38.7     1.82
HB2xp67, SLVT 18.8     32.0     1.71
HB3xp67, SLVT 24.6     41.7     1.70
============  =======  =======  =====

Each swap is timed at both corners and kept only where setup keeps 3 ps.
The stage made 84 swaps for 77 endpoints, and the router reported no
violation::

    top eco: 77 endpoints under a hold margin of 5 ps
    top eco: 84 swaps, 0 endpoints left short
    top eco: 0 endpoints under the hold margin after routing

3. Results
----------

The following table gives sign-off's worst slack in mode func (ps), from its
timing group with the slices' Liberty views (``--only slack,electrical,
clocks,crossings``).

=====  ======================================  ========  =======  =======
Run    Change                                  Setup SS  Hold TT  Hold FF
=====  ======================================  ========  =======  =======
3      previous record (top_layout_01)         -7.4      -0.2     -19.7
5      constraints read again after routing    +6.8      +18.2    -3.7
6      one delay buffer per hold miss          -16.1     +18.2    met
8      delay cell swaps (commit 745694a)       +2.9      +18.2    +0.5
=====  ======================================  ========  =======  =======

In run 8 every slack item passes at SS, TT and FF in modes func and shift,
and the electrical and crossings checks pass; the clocks check of run 8
had not finished when this record was written. Run 4 read the
constraints before the timer had the extracted wires, and its figures were
not used.

4. Open
-------

The top's whole sign-off run has not been made on this layout, so power, IR
drop, DRC, LVS, gate-level simulation, equivalence and the run record are
still unjudged at the top. The project's flat timing check fails at the slow
corner (setup -82.9 ps on lane inputs, before the swaps), because flat timing
counts the port budgets from the mean over the slices' registers as well,
52 ps later than the top's own. The hold margin of the lane inputs is 0.5 ps
at FF.
