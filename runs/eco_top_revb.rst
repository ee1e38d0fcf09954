.. ============================================================================
.. eco_top_revb.rst : top revision B as an ECO on the routed top
.. ============================================================================

Top Revision B: Retry Priority ECO
==================================

Sections 1 to 8 record the first form of this ECO, on revision A's RTL with
the class order folded in as a constant, which added 1,220 cells. Section 9
records the present form, in which revision A takes the class order from a
kept tie cell and revision B swaps that cell.

1. Run
------

Revision B ranks a retried slot ahead of a new one in the pass selector
(RETRY_FIRST from 0 to 1, eco/revb_top_retry_priority.patch). The ECO was
run on revision A as rebuilt at commit 086e981 with the repository's own
targets (``make slice-gds slice-views slice-placed-def``, then
``make top-gds``). The slices keep revision A's views and GDS, because
their own revision B layout does not exist yet. The stage is rebuilt by the
following targets of eco/top_revb.mk.

==================  ========================================================
Target              Step
==================  ========================================================
top-revb-rtl        patch applied to a copy of the RTL under the build folder
top-revb-synth      the copy synthesized with revision A's top script
top-revb-patch      changed cones found and the new cells listed
                    (scripts/top_eco_cones.py)
top-revb-eco        the cells added to revision A's final database, placed,
                    repaired and routed (flow/scripts/top_revb_eco.tcl)
top-revb-gds        final database, DEF, netlist, SPEF and GDS of revision B
top-revb-timing     selector loop slack of both revisions
                    (flow/scripts/top_revb_timing.tcl)
top-revb-count      cells added and moved, held to the budget
                    (scripts/top_eco_count.py)
top-revb-equiv      final netlist proved against the patched RTL
==================  ========================================================

The layout steps ran on 4 threads. The ECO stage itself, from reading the
database to writing it, takes under a minute.

2. Changed Logic
----------------

The two netlists are simulated on the same words, with every register
output, port and slice pin as a free input, and the next state of each
register is compared by name. Revision A is read as its final netlist, so
that nets found there exist in the database. The comparison gives::

    eco cones: 30994 endpoints, 608 with a changed function
    eco cones: 608 distinct new functions, 608 on no old net, so at least 608 gates
    eco cones: 0 endpoints rewired, 480 by one gate, 128 by cone copy
    eco cones: 1148 cells to add

The changed registers are all in the selector, as given in the following
table.

=================================  ==========  ============================
Registers                          Count       Patch
=================================  ==========  ============================
bank_block_q, slice_block_q        240 + 240   one OA21 each over revision
                                               A's next state of the pair
                                               and the age bit (117 shared
                                               inverters)
bank_one_q, bank_naught_q          48 + 48     revision B's cone copied
reader_q, zero_ready_q             16 + 16     revision B's cone copied
=================================  ==========  ============================

With RETRY_FIRST set, the slot that ranks first in a pair is always the
older one, so each pair's block bit is the pair's common bank or slice
match of revision A gated by the new age bit. The class order also enters
level 0 of every slot, which decides the slot's reader, zero and bank bits.
Every one of the 608 new functions is absent from revision A's netlist, so
each needs a gate of its own.

3. Layout
---------

The new cells are placed at the mean of the endpoints that they feed, with
every other cell locked, and each input takes the copy of its net (a
buffer tree gives several) with a pin nearest the cell. Spare gates of the
same master within 30 um serve in place of new cells. Gates of revision A
left without loads are removed. The new cells and the nets that they load
are then repaired at the slow corner with every cell of revision A kept as
it is, and the touched nets are routed incrementally::

    top revb: 1148 cells, 608 endpoints, 1209 nets of revision A
    top revb: 1116 cells added, 32 spares used, 492 cells swept
    top revb: 104 cells added by timing repair
    [INFO DRT-0199]   Number of violations = 0.

The count against revision A's final DEF (fill, decap and tap cells left
out) is::

    eco count: 1220 added, 0 moved, 492 removed, 0 resized, 32 spares used
    eco count: 1220 cells added or moved (limit 250), 1252 gates (limit 149)
    eco count FAIL: the ECO is over its budget

4. Timing
---------

The selector loop slack is read on the layout tool's extraction at the slow
corner, register to register inside the selector. The figures before and
after the ECO are given in the following table.

===============================  ===========  ===========
Endpoints                        Revision A   Revision B
===============================  ===========  ===========
Selector, worst (ps)             +70.4        +41.8
bank_one_q (ps)                  +145.3       +46.2
bank_block_q (ps)                +70.4        +41.8
slice_block_q (ps)               +118.7       +42.8
reader_q (ps)                    +166.0       +113.3
Whole top, setup (ps)            +2.5         +2.1
Whole top, hold (ps)             +10.1        +10.1
===============================  ===========  ===========

The worst selector endpoint stays bank_block_q[7][11]. The first layout,
whose patch named revision A's nets by the synthesized netlist and tapped
them at their drivers, read -665.6 ps at zero_ready_q[0]. With the nearest
copy of each net taken it read -578.3 ps at bank_one_q[1][0], where a slot
register of the window drove 43.7 fF at 700 ps of slew into the copied
cones. Repair of the new cells and their loads brought the loop to the
figures above, for 104 cells.

5. Equivalence and Sign-off
---------------------------

The first equivalence run of the routed revision B failed::

    the designs differ at u_slice4.net_rd_bank[5] in frame 29; suspect cell
    g_bcast[0].valid_q$_DFF_P_ (SDFHx1_ASAP7_75t_R)
    Verdict: NOT-EQUIVALENT (exit 1)

The same set-up proved revision A equal to its RTL, so the fault lay in the
patch. On uniform random words the compares of three-bit fields in the
selector are rare events, and a net of revision A that differed from the
wanted one only there had been taken as its twin. Biased simulation showed
20 registers of bank_one_q and bank_naught_q with a wrong next state, and
still 2 once the words were biased. The words are now drawn in segments of
unlike bias, and a twin must read the same free inputs as the net it stands
for. Biased simulation then found no difference, and the rebuilt layout
was proved::

    equivalence: PASS, vrf_top placed netlist equal to RTL in 10 s

Quick subsets of the sign-off command ran on the final layout with
signoff/vrf_top_revb.toml (``--only frozen,equiv,slack,electrical,routing``,
-j 4)::

    PASS  frozen       5 of 5 items passed, 157 s
    PASS  equiv        6 of 6 items passed, 269 s
    PASS  electrical   13 of 13 items passed, 476 s
    PASS  slack        36 of 36 items passed, 478 s
    PASS  routing      5 of 5 items passed, 941 s
    figures: setup_slack_ns=0.010047 hold_slack_ns=0.002008

Two more subsets ran the same way (``--only rtl,structure,crossings,
placement,antenna`` and ``--only grid,macros,size``)::

    PASS  structure    7 of 7 items passed, 39 s
    PASS  placement    4 of 4 items passed, 49 s
    PASS  crossings    8 of 8 items passed, 90 s
    PASS  rtl          6 of 6 items passed, 131 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 29 s
    PASS  grid         7 of 7 items passed, 357 s
    PASS  macros       7 of 7 items passed, 362 s

The bench passed on the patched RTL (``--only design,bench``, 16 of 16
items, 16 elements a cycle for spread permutes, 15.75 for segment permutes,
a read latency of 6 cycles). Its starvation run bounds each command's
completion, but no test checks the class order of the selector itself.

Revision A gave +10.7 ps setup and +2.0 ps hold in the same check at
commit 19af370 (README), so the ECO costs the top 0.7 ps of setup. It was
not run on revision A in this clone. The frozen check reports 1,220 cells
added, 492 removed, none moved or
resized and 3,350 nets rerouted, with the ports, pins, outline and clock
tree unchanged.

6. Budget
---------

The ECO misses the specification's budget for a top change, which is under
150 gates and at most 250 cells added or moved. The class order enters the
next state of 608 registers, and none of these functions exists in revision
A, so no metal or spare-cell change of this patch can stay within the
budget. A smaller form worked out by hand for level 0 (about two gates a
register, gated by whether the other slot of the slice was loaded) would
save about 300 of the 551 copied cells by estimate. It was not built, and
the floor of 608 gates stays. The budget stays open in signoff/pending.
Revision B of the top cannot sign off until the architecture takes the
retry priority in a form that the budget allows.

The cause lies in revision A's RTL. The class order is a constant
(``RETRY_FIRST``) of the pass selector, and synthesis folded it into the
precomputed block bits of every slot pair and into the slot-level next
states, so no signal of revision A carries it. Had revision A held the class
order in a register that synthesis keeps, driven by a tie cell, revision B
would have been one tie cell swapped. That form needs a change of revision
A's RTL and a new sign-off of revision A, and it was not made.

7. Rebuild on the slices' revision B
------------------------------------

At commit 5aed7ed the stage applies both revision B patches to the RTL copy,
takes the slices' revision B views and GDS (runs/eco_slice_revb.rst), and
runs the top's hold ECO again on its own database. On a fresh clone, after
the clean make signoff of commit 19af370, it gave the same patch (608
endpoints, 1,116 cells added, 32 spares used, 492 cells swept, 103 cells of
timing repair). Its first whole run failed hold by 1.3 ps at the fast corner
on ``u_slice3/rst_n``, which its reset register drives with no cell between
that a swap could slow::

    fail hold/func/FF: -0.001277 ns (at least 0), u_reset.slice_q[3]$_DFF_P_/QN to u_slice3/rst_n

The hold ECO now inserts one delay cell ahead of an endpoint that swaps
leave short (one BUFx2 here), and revision A's ECO, which inserts none, gave
the same DEF as before. That run was stopped, and the next whole run of
``signoff/vrf_top_revb.toml`` with ``--record`` ended as follows::

    PASS  slack        36 of 36 items passed, 359 s
    PASS  frozen       5 of 5 items passed, 367 s
    PASS  ir           2 of 2 items passed, 1279 s
    FAIL  drc          3 of 4 items passed, 3334 s
            fail rule/M4.W.3: 2780 of 'M4 vertical width may not be ...'; stock blocks have none
    SIGNOFF FAIL vrf_top_revb (not signed off): 28 passed; failed: drc

The DRC item is the command's fault on the banks' supply pins, the same
2,780 markers as revision A's, and ``make drc-bank-pins`` on this run's
markers and revision B's layout places every one on a bank's M4 supply pin.
It is now listed in signoff/pending as for revision A. The main figures are
given in the following table.

==========================  ===============  ===============
Figure                      Revision A       Revision B
==========================  ===============  ===============
Setup slack, SS             +10.7 ps         +10.3 ps
Hold slack                  +2.0 ps          +1.9 ps
Static IR drop              1.46%            1.46%
Power                       547.5 mW         548.4 mW
Top's own cell area         10,931 um2       10,997 um2
Wire length                 1,189,162 um     1,205,250 um
==========================  ===============  ===============

On the same build, ``make checks-revb`` flushed the slice's 4 chains of 6,479
flops and the top's 40 chains of 64,540 flops, and flat timing passed at
every corner (+0.6 ps setup at the slow corner, +7.5 ps hold at the fast
one). ``make top-revb-count`` fails: 1,220 cells added against 250.

8. Not Done
-----------

The budget stays open, as section 6 says. The record of revision B was
written by the run above and has not yet been compared by a later run.

9. Tie-Cell Form
----------------

Revision A's pass selector now takes the class order from one kept tie cell
(``u_spine.u_selector.u_class_order.g_cell.u_tie``, a TIELOx1 behind the
wrapper rtl/common/vrf_tie.sv), which enters only the per-slot class bit, so
no precomputed next state folds it in (commit 9db08e1). The floorplan keeps
the tie's net untouched until placement, and placement then buffers it to
its 25 loads. Revision B's patch flips the wrapper's parameter, and the ECO
(flow/scripts/top_revb_eco.tcl) rebuilds the tie as a TIEHIx1 on its own
site with the same name, orientation and net, and reroutes that net. The
cone script (scripts/top_eco_cones.py) swaps the tie first and then finds
no changed endpoint. The counts of ``make top-revb-count`` on the scratch
build of commit 0945b45, whose layouts the closing run rebuilds, are given
in the following table.

==========================  ==========  ==========
Item                        Count       Budget
==========================  ==========  ==========
Cells added                 0
Cells removed               0
Cells resized               0
Cells moved                 0
Cells swapped (other kind)  1
Added, moved or swapped     1           250
Gates                       1           under 150
==========================  ==========  ==========

The hold ECO that follows found no endpoint under its margin, and the
clock tree and placement are unchanged (``signoff run
signoff/vrf_top_revb.toml --only frozen``, 6 of 6 items, with placement
kept and no exception). The selector loop's worst setup slack at the slow
corner, on the layout tool's extraction of an earlier build of this form,
was +80.3 ps in revision A and +59.4 ps in revision B, against +70.4 ps and
+41.8 ps in the first form. The closing run's figures are in
runs/release_1_0.rst. The target top_revb_eco_budget is closed.

