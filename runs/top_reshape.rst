.. ============================================================================
.. top_reshape.rst : wider slice for a top of three to one
.. ============================================================================

Top Layout: Wider Slice and Aspect Ratio
========================================

1. Runs
-------

The top is 765.5 x 298.4 um (2.57 to 1) against about three to one. The band
height is set by the channel-density check and does not depend on the top's
width, so the slice was made wider and shorter: a core width of 89.856 um
(``SLICE_CORE_WIDTH`` 89.8) and the height from the routed utilization of
46%, with the cells' growth from synthesis to routing counted in
(``SLICE_ROUTED_GROWTH`` 1.15, section 3). Both levels were laid out three
times on scratch builds of the following trees.

======  ==========================================  =====================  ===================
Run     Tree                                        Slice die (um)         Top die (um)
======  ==========================================  =====================  ===================
W1      92b823d, revision A RTL before forwarding   92.016 x 159.840       869.184 x 287.550
        and the class-order tie                                            (3.02 to 1)
W2      23c627b, forwarding in the slice            92.016 x 164.160       869.184 x 291.870
                                                                           (2.98 to 1)
W3      9db08e1, forwarding and the class-order     92.016 x 164.160       869.184 x 291.870
        tie, hold ECO of section 2                                         (2.98 to 1)
======  ==========================================  =====================  ===================

Every slice routed at 45.8% utilization (``make utilization-slice-routed``)
with +22 to +29 ps of setup in the flow's report. The top's results are
given in the following table. Setup and hold are the flow's after routing
unless the last column names the sign-off command's timing group.

======  ===========  ========  =========  ==========================================  =====================
Run     Setup (ps)   TNS (ns)  Hold (ps)  Worst path                                  From
======  ===========  ========  =========  ==========================================  =====================
W1      -18.3        --        met        ``lane4_rd0_valid`` to ``u_slice4``, 2      ``--only timing``
                                          endpoints                                   (35 of 36 slack items)
W2      -38.3        -9.3      +9.1       network stage 3 to stage 5 registers        flow
W3      -46.1        -17.5     +2.1       pass launch, network stages 3 and 5, lane   flow; own STA
                                          write-back valid, command queue             on the final SPEF
======  ===========  ========  =========  ==========================================  =====================

2. Causes
---------

In W1 the only misses came from the hold ECO on the routed top. Its insert
step put a BUFx2 ahead of ``u_slice4/lane_rd0_valid`` to win 0.2 ps of the
10 ps hold margin on an endpoint that already met hold, with 1.9 ps of setup
room, which cost 30 ps of setup. The step now removes its cell again in that
case (flow/scripts/top_eco_hold.tcl), and the endpoint keeps a met hold short
of the margin.

W2 and W3 missed setup across the spine. At global route W3's worst path ran
from network stage 3 to stage 5, -221.6 ps (-179.6 ps in W2), and at the old
width the same paths meet with margin. The top's own clock tree grows with
the width: before the delay buffers that balance the top against the slices,
its registers sit at about 545 ps in W3 and 475 ps in W1, against 410 ps at
765.5 um, and the 5% derate of the longer unshared branches comes off every
path between distant spine registers. The links of the inner network and the
pass launch from the end slices to the centre grow by the width too (about
15%). W1 met timing at the same width only because its tree came out 70 ps
shorter.

3. Trunk for the Top's Registers and Gates Cloned per Column
------------------------------------------------------------

Two more layouts of the wider slice (92.016 x 164.160 um, top 869.184 x
291.870 um, 2.98 to 1) tested the cause of section 2, with the sources of the
commit that adds this section, each on a fresh build folder at four threads,
with a control run of the same outline. Each run is::

    make top-route SLICE_CORE_WIDTH=89.8 NUM_CORES=4 TOP_REGISTER_TRUNK=... TOP_GATE_SPLIT=...

W4 gave the top's registers a trunk of their own (``TOP_REGISTER_TRUNK``):
from the centre tap, the same split as the slices' trunk down to one branch
a column, every register hung on the branch of its column, and the tree
builder left with the short trees below the branches. W5 kept the single tap
and cloned each clock gate whose registers spread wider than 150 um
(``TOP_GATE_SPLIT``): 15 gates got 55 clones, each placed among its column's
registers, and 670 registers moved to them. The two gates of the pass format
(964 registers between x = 72 and 706 um), the window's end slots, the
network's control and its stage-4 gate were the widest. The results are
given in the following table. Slack is the flow's own, at SS.

===================  ==============  =========  =======  ============  ==================  ==================
Run                  Tree latency    Tree skew  Depth    Top mean      Setup / hold,       Setup / hold,
                     (ps)            (ps)                before delay  global route (ps)   routed (ps)
===================  ==============  =========  =======  ============  ==================  ==================
Release (765.5 um,   341.5 to 538.7  197.2      8 to 13  522           -2.9 / -3.9         +14.5 / +11.2
8 threads)
Control              380.2 to 595.3  215.1      9 to 15  582           -145.5 / -32.7      -42.6 / +10.0
W4, register trunk   380.2 to 717.0  336.8      9 to 18  557 to 682    not run             not run
                                                         by column
W5, gates cloned     380.2 to 529.9  149.7      9 to 14  533           -47.7 / -4.2        -3.6 / +10.2
===================  ==============  =========  =======  ============  ==================  ==================

W4 made the tree worse. Of the top's 12,675 clock sinks only 1,440 hang on
the tap itself; the rest sit behind 160 clock gates. The branches then
carried the trunk's repeaters on top of trees that were as deep as before,
and the columns of the inner network stages came 125 ps after the end
columns. Balancing the columns took 52 delay buffers and put the top's
registers at 734 ps, 112 ps after the slices' registers, so the run was
stopped after the tree.

W5 found the cause. A gate that clocks registers across the whole band has
its own tree spread over 630 um, and the tree builder brings every other
branch up to that one. Cloned per column, the gates left a tree as short as
the release's at the narrower width, and the global route's misses fell from
-145.5 to -47.7 ps. After detailed routing W5 missed setup by 3.6 ps in the
flow's report with no DRC violation and no hold miss after the hold ECO. The
clones are proved equal to the RTL by the sign-off command's equiv check on
the routed W5 top (6 of 6 items).

4. Sign-off Timing of W5
------------------------

The sign-off command timed the routed W5 top with its slice views
(``signoff run signoff/vrf_top.toml --only slack,clocks,equiv`` in the W5
build folder)::

    FAIL  slack        35 of 36 items passed, 263 s
            fail setup/func/SS: -0.006385 ns (at least 0), u_slice0/net_pass_ready[1]
            to u_spine.u_pass_ctrl.count_q[4]$_DFF_P_/D; 2 of 28959 endpoints miss,
            by 0.007422 ns in all

Hold passed at every corner. The two misses are the pass-ready bits of the
end slice. The bit leaves slice 0 at 416 ps after its clock pin, crosses
about 370 um of band to the centre through nine buffers (220 ps), and then
enters the pass control's count of ready slices, a chain of five full
adders (FAx1, 130 ps). The clocks check passed (16 of 16 items, skew and
latency included), and the worst hold slack was +6.7 ps.

5. Outcome
----------

Three different approaches were laid out at about three to one. The wider
slice alone (W1 to W3) missed by 18 to 46 ps, the trunk for the top's
registers (W4) made the tree longer, and the clock gates cloned per column
(W5) brought the tree back to the release's figures and left 2 endpoints
6.4 ps short at sign-off. W5 is the outline to take forward. Its remaining
miss is one path class, the far slices' pass-ready bits into the ready count,
for which a setup ECO on the routed top is the next step (faster adder cells
in the count, or the far bits moved to the last adders of the chain). It was
not tried.
Neither that ECO, nor revision B on the W5 databases, nor a whole sign-off of
the W5 outline was run. The released outline keeps the top's width of
765.5 um (2.39 to 1), and the aspect ratio stays open in signoff/pending
with W5's figure as its best.

6. Fourth Attempt: the Release 1.1 Outline
------------------------------------------

W5's miss was read at its cause rather than mended by an ECO. In the pass
control, ``launch_next`` was the AND of the eight slices' ready bits and then
entered the queue count and the read pointer as the carry of their adders,
so the end slices' bits crossed about 370 um of band and then a chain of
five full adders. The pass control and the pass selector now form every
result that depends on ``launch_next`` for both of its values and let it
select last, with the end slices' bits at the last level of a balanced AND
(doc/plan.rst section 5.5). The cycles are unchanged: ``make
rtl-change-equiv`` proves both units equal to the frozen RTL of commit
6ccf6ef, and the top's bench passed (``signoff run --only
lock,design,bench``, 16 of 16). The nine repeaters that W5 had on
``net_pass_ready[1]`` of slice 0 were not held low by the router: their nets
ran 80% on M6, the highest horizontal signal layer of the top, so no layer
setting was added.

The wider slice and the cloned gates became the flow's defaults (commit
3b789d7), and W4's register trunk left the flow. At the band of 116 um the
placed top failed the channel-density check (2,365 signals at the densest
cut, 50 tracks short of a third in reserve), so the band is now 120 um
(runs/top_density.rst) and the top 869.184 x 295.920 um, 2.94 to 1.

The routed top's worst 20 setup paths at global route (``make
top-grt-paths``) no longer hold the pass-ready path. They are the network's
long link from slice 0's stage 1 into stage 2 at the centre (-37.2 ps), stage
2's control into stage 4 (-16.6 to -5.9 ps), lane inputs into the slices
(-9.2 to -5.3 ps) and one selector bit into a window slot's clock gate
(-5.1 ps): no class stands out, and routing's repair met them all (flow
setup +13.1 ps, hold +10.2 ps after routing).

The sign-off command's slack check of that layout (``--only
slack,clocks,electrical``) met setup at every corner (worst +10.2 ps at SS)
and failed hold by 2.6 ps at one endpoint at FF, a command bit of the spine
into slice 4 (``g_bcast[4].cmd_q[38]`` to ``u_slice4/net_cmd_vs[4]``). The
flow's ECO had read that endpoint at +9.9 ps after its own rerouting, and at
over 20 ps before it, so the hold ECO now runs a second round on the first
round's output. A margin of 25 ps in one round was tried and took 3,013 delay
cells while leaving the same endpoint at 10.7 ps.

With the second round (commit 1bbf763), a whole ``make signoff`` with
``--record`` ran on a fresh clone. Its routed DEFs of all four
configurations equal those of the scratch build byte for byte. The verdicts
are given in the following table.

==============  ======================================  ==================  =================
Configuration   Verdict                                 Setup, SS (ps)      Hold, FF (ps)
==============  ======================================  ==================  =================
vrf_slice       SIGNOFF PASS, 27 checks                 +39.3               +18.5
vrf_top         SIGNOFF FAIL, 27 checks passed, ir      +7.6                +2.1
vrf_slice_revb  SIGNOFF PASS, 28 checks                 +35.9               +18.5
==============  ======================================  ==================  =================

The top's IR check read::

    fail drop/VDD: 4.5676 % (at most 2.2), 32 mV at u_slice7 (792.936, 87.48)
    note: static, with ideal supplies: VDD at the 360 points of power.sources

The floorplan had placed 408 VDD feed points, but the sign-off configuration
takes them from a committed list (signoff/vrf_top_power.toml) that still
held the 765 um die's columns, so no feed stood east of x = 713 um. The list
was written again from the bumps (commit f2364fd), and ``make
power-sources`` now compares the two. On the same layout the IR check alone
then passed::

    PASS  ir           2 of 2 items passed, 1448 s
            note: static, with ideal supplies: VDD at the 408 points of power.sources; VSS at the 340 points of power.sources

with 1.207% (8.4 mV) of drop. The top's revision B and the project's checks
of that run had not ended when this was written. A clean whole sign-off of a
commit that holds the fix has not been run.

The project's checks on the same layouts (``make flat-timing checks-revb``)
passed flat timing for revision A at every corner (+8.1 ps setup at SS, in
slice 0, and +18.8 ps hold at FF) and failed it for revision B at the slow
corner::

    flat timing slow FAIL: negative setup slack; setup -18.4 ps (slices 8.1), hold 40.7 ps (slices 43.1)

The path runs from candidate FIFO 0, above the west end slice, across the
band through six repeaters into the pass selector's block bits
(``u_spine.g_fifo[0].u_fifo.g_entry[1].entry_q[4]`` to
``u_spine.u_selector.bank_block_q[14][1]``), launched 126 ps later than it
is captured. The flow's own extraction of revision B reads the same -18.4 ps
(``make top-revb-timing``), and revision A's worst setup is +9.1 ps there,
because revision A's class-order tie holds the logic behind this path
constant and its layout was never repaired for it. Revision B swaps the tie
and makes the path live. Not done: timing revision A's layout with the class
order free, or a setup repair of that path within revision B's ECO budget.

The cause was confirmed on revision A's routed top in the flow's timer
(slow corner, the flow's extraction): the path reads +193.8 ps as it
stands, and -18.4 ps once the tie's output is set to logic one, as revision
B has it. With the tie at one, 4 endpoints miss setup and 5 lie under 10 ps.
``set_logic_dc`` on the tie's output changes nothing, because the tie cell's
constant is still propagated. A repair of revision A's layout with the tie
held at one as well, or a resize within revision B's ECO, covers those 4
endpoints; neither was run.

The sign-off command's slack check of vrf_top_revb in the record run passed
(36 of 36 items). On its own extraction the same path reads +3.1 ps::

    Endpoint: u_spine.u_selector.bank_block_q[14][1]$_DFF_P_
                                            0.0031   slack (MET)

so the two extractions differ by 21.5 ps on this path, and the project's
flat timing, which reads the flow's SPEF, is the stricter of the two here.

The top's ECO stage now opens with that repair (``flow/scripts/top_eco_class.tcl``,
commit after ddbad59): on the routed revision A top, with the tie set to
one, each path under 10 ps has its cells swapped to SLVT, which keeps every
footprint and wire, before the two hold rounds. On the build of that commit
it swapped 17 cells on 4 endpoints and lifted their worst setup, with the
tie at one, from -18.5 to +11.3 ps. Revision B was then rebuilt (1 tie swap,
0 cells) and both revisions' equivalence proofs passed. The figures of that
build are given in the following table.

=====================================  ================  ================
Check                                  Revision A        Revision B
=====================================  ================  ================
Flat timing, setup at SS               +8.7 ps           +8.7 ps
Flat timing, hold at FF                +18.7 ps          +18.8 ps
Sign-off slack check, setup / hold     +8.4 / +3.1 ps    not run
SLVT share of the top                  15.8%             15.8%
Scan flush                             not run           PASS
=====================================  ================  ================

No whole sign-off of this layout has been run.

The record run ended with ``signoff: FAIL at vrf_top vrf_top_revb checks``.
The sign-off run of vrf_top_revb was killed for lack of memory after 17 of
its checks had passed (slack, equiv, frozen, lvs and power among them),
while the scratch runs above shared the machine, so its drc, ir, clocks and
constraint checks did not run. In the project's checks, scan flush,
four-state, utilization, SLVT, channels, aspect, revision A's flat timing and
the ECO count passed. Revision B's flat timing failed as described above,
and the views check failed on one arc of the top's slow view in both
revisions::

    views check vrf_top/slow miss: apb_paddr[4] hold_fall: view -25.4 ps, layout -56.9 ps, 31.5 ps pessimistic

Commit aff794c mends the views check at its cause, a difference between the
two timers on AO and OA cells, and the release run of commit 9b646d4 then
took the outline to SIGNOFF PASS at every level (runs/release_1_1.rst).
