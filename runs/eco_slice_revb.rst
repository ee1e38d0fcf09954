.. ============================================================================
.. eco_slice_revb.rst : segment mask as an ECO on the routed slice
.. ============================================================================

Slice Revision B: Segment Mask ECO
==================================

Sections 1 to 7 record the ECO on the slice of commit 19af370. Section 8
records it on the present slice, which has read forwarding, M4 wires over
the bank supply pins and the taller outline of 46% routed utilization.

1. Run
------

Revision A of the slice was built with ``make slice-gds slice-views
slice-placed-def`` at the flow's own thread count. Revision B was then built
on its routed database with ``make slice-revb-gds slice-revb-views
slice-revb-equiv`` (eco/slice_revb.mk, four threads in the ECO's own
sessions). The stage copies the RTL, applies
eco/revb_slice_segment_mask.patch to the copy and synthesizes it with the
slice's synthesis script. scripts/eco_cones.py
simulates the routed revision A netlist and the revision B netlist on the
same random register and port values, and every register input whose cone
computes another function has changed. The gates of those cones without an
equal among the routed nets form the patch, which flow/scripts/slice_eco.tcl
places with every revision A cell locked, repairs, routes incrementally and
fills. The flow's finishing step then writes the final database, DEF,
netlist, SPEF and GDS under ``results/asap7/vrf_slice/revb``.

2. Registers restored
---------------------

Two register inputs changed, the candidates' zero flags
(``u_addr_gen.cand_zero[0]`` and ``[1]``). Their new cones read the ninth
bit of the walk lanes' source index, and the routed revision A database has
no such bit. The RTL holds the 9-bit registers for revision B, but the
floorplan step of the flow removes logic without loads, and it took out the
14 registers of bit 8 on the source path with their input logic::

    Removed 58 unused instances and 60 unused nets.

The ECO restores them. Each is placed beside its bit 7, on the same clock
leaf and scan enable, and is stitched into the scan chain behind it. Their
input cones come from the revision A synthesis, which is the netlist that the
routed database was made from, where that computes the same function as
revision B (all 14 do). The patch is therefore larger than the compare
alone, and it adds flops, which the plan allows where one cannot be
avoided, as here.

3. Timing
---------

The restored bit 8 of the set-up multiply-add runs from ``slice_id``, whose
port budget leaves 0.5 ns, through the multiplier's carry chain. As first
copied and repaired, it missed by 17.8 ps at SS in sign-off's slack check
(5 endpoints, ``u_setup.wrap_src_q[1][8]`` worst). The sum bit passed four
gates of register select logic after the carry, whose other inputs arrive
50 ps earlier or more. A trial placement and route of the patch now names
such late signals, and the final patch splits each off the gates behind it:
those gates are copied for the signal low and high, simplified, and the late
signal selects between the copies with one AO22 at each register. One signal was
split (9 gates replaced by 23). The repair then changes only the new cells,
and revision A cells only by threshold, which keeps their footprint.

The worst slacks of the three states are given in the following table,
from sign-off's slack check in mode func (setup at SS, hold at FF, where
each level's worst hold lies). The first revision B state is the stage
before the late signals were split, and is no longer built.

=============================================  ============  ===========
Layout                                         Setup, SS     Hold, FF
=============================================  ============  ===========
Revision A, this build                         +40.8 ps      +18.9 ps
Revision B, cones copied and repaired          -17.8 ps      +15.9 ps
Revision B, late carry split                   +11.9 ps      +15.8 ps
=============================================  ============  ===========

In revision B the worst setup path runs from ``slice_id[0]`` to
``u_setup.wrap_src_q[0][8]``, and the worst hold path is the scan link
from ``u_setup.wrap_rem_q[1][5]`` into ``u_setup.wrap_src_q[1][7]``. Shift
mode keeps +4.62 ns of setup at SS. The flow's own report in the ECO
session, in mode layout with the flow's constraints, reads +26.7 ps for
revision A and -1.6 ps for revision B.

4. Cells
--------

scripts/eco_count.py compares the revision A and B DEF files. Fill and
decap cells are placed anew and are counted apart. The counts are given in
the following table.

=============================================  ========  ===============
Cells                                          Count     Limit
=============================================  ========  ===============
Added, gates of the patch                      100
Added, flops restored                          14
Added, buffers of the repair                   31
Added in all                                   145       under 150 gates
Moved                                          0
Added or moved                                 145       200
Removed (old zero flag logic)                  9
Revision A cells resized                       0
Clock gates added                              0         0
=============================================  ========  ===============

The detailed router ended with no violation. The script failed on each of
its bad inputs (``make slice-revb-fail-once``): a DEF with one component
line lost, 60 revision A cells moved one site (205 cells added or moved),
and, for scripts/eco_cones.py, the unpatched netlist.

5. Sign-off
-----------

signoff/vrf_slice_revb.toml holds the slice's limits, revision B's files
and a [frozen] table that starts from the routed revision A DEF. Only
subsets were run, with ``-j 4`` (``--only
frozen,equiv,slack,electrical,routing,structure``)::

    PASS  structure    6 of 6 items passed
    PASS  frozen       7 of 7 items passed
            note: placement: frozen.except allows 9 changes
            note: clock_tree: frozen.except allows 14 changes
    PASS  equiv        6 of 6 items passed
            note: compared only with scan_en = 0
    PASS  electrical   19 of 19 items passed
    PASS  slack        36 of 36 items passed
    PASS  routing      6 of 6 items passed
    figures: wire_length_um=2.8178e+05 period_ns=1 setup_slack_ns=0.011949 hold_slack_ns=0.01581

The rtl check, run apart (``--only rtl``), passed as well (6 of 6 items,
with scan_en held at 0). The project's scan flush on the revision B netlist
(``make scan-flush-slice`` with ``SLICE_NETLIST`` set to it) traced the 4
chains through 6,479 flops and shifted 256 bits through each without error.

The equivalence set-up of the placed slice proved the final revision B
netlist equal to the patched RTL (``make slice-revb-equiv``, EQUIVALENT in
6 s), and found the routed revision A netlist not equal to it
(NOT-EQUIVALENT, the 14 restored registers without partner). The routed
utilization is 50.4% against 50.2% for revision A, and the SLVT share 10.8%
against 10.6% (the project's target scripts on the two DEF files).

A clean rebuild of the stage (``make slice-revb-gds slice-revb-views
slice-revb-equiv`` after removing every revision B result) took 70 s and
gave the same patch and a DEF equal byte for byte, and revision A had
nothing to rebuild.

6. Whole sign-off run
---------------------

On a fresh clone, revision B was rebuilt from revision A's routed database of
the clean make signoff (commit 19af370, runs/top_signoff_whole.rst, section
5) and gave the same DEF as above. Its first whole run failed bench, gate
simulation, coverage, mutants, power and IR drop: the bench ran the workload
against revision A's reference, which expects the tail element where
revision B writes zero::

    ERROR 8091000 vclk 8091: lane 5 rd0: v5[5] accepted at 8088 read
    0000000000000000, expected 1b63d015450066f3 (1 values allowed)

With +revision_b on the bench (commit 2abc54e), ``signoff run -j 10
signoff/vrf_slice_revb.toml --record`` ended as follows::

    PASS  frozen       7 of 7 items passed, 86 s
    PASS  slack        36 of 36 items passed, 93 s
    PASS  bench        5 of 5 items passed, 253 s
    PASS  drc          3 of 3 items passed, 521 s
    PASS  mutants      2 of 2 items passed
    SIGNOFF PASS vrf_slice_revb: 27 passed; not applicable: lock, antenna,
            rebuilt, levels, goals, faults, record

The run wrote revision B's 15 figures to runs/signoff.csv. The mutant check
passed with eight survivors, the seven of revision A's slice and one in the
new zero flag (``cur_op[1]`` stuck at 0 in the segment compare). Running the
top's whole test list in the slice's bench (commit 427d3b2) left the same
survivors.
runs/slice_mutants.rst traces each survivor to the slice's outputs: none
changes what the interface specification lets the top's ports show, so no
test was added.

7. Not run
----------

The four-state check and flat timing at the top on the revision B views were
not run, and the top's revision B is not built. ``make signoff`` does not
build revision B yet.

8. Present Slice
----------------

On the taller slice (core 76.896 x 190.080 um) the ECO first missed its
gate budget. The path from ``slice_id`` through the address generator's
setup adders to the restored ``wrap_src_q[1][8]`` missed setup by 17 to
30 ps with 500 ps of the cycle outside the slice, and the repair rounds
added 53 buffers, so 159 cells were added against at most 149. The top ties
``slice_id`` to constants beside the slice's pins, so its budget is now
250 ps (constraints/vrf_slice.sdc, commit 0945b45). The cone script also
stopped once, because the nearest peer of a restored register ended its
scan chain, and it now takes the nearest peer that has a successor (commit
75323d5). The counts and slacks of the scratch build of commit 0945b45,
whose layouts the closing run rebuilds, are given in the following table.

================================  ==============  ==============
Item                              First try       After the fix
================================  ==============  ==============
Cells added                       159             82
Cells removed                     2               0
Cells moved                       0               0
Registers restored                14              14
Worst setup, revision A (flow)    +26.9 ps        +37.6 ps
Worst setup, revision B (flow)    -17.1 ps        +13.9 ps
Worst hold (flow)                 +12.6 ps        +13.2 ps
================================  ==============  ==============

The frozen table keeps placement and the clock tree, with only the 14
restored registers excepted (``--only frozen``, 7 of 7 items). The closing
run's sign-off figures are in runs/release_1_0.rst.

