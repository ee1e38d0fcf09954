.. ============================================================================
.. release_1_2.rst : release run of release 1.2
.. ============================================================================

Release 1.2: Release Run
========================

1. Run
------

Release 1.2 adds revision B's ID word, 0x5652_0002, made by a metal-only
step on revision B's routed top ("Top Revision B: ID Word in Metal",
runs/), and signs off its result as a fifth configuration,
vrf_top_revb_metal. Revision A, the slices of both revisions and revision
B's placed-cell step are built as in release 1.1.

The release run is ``make signoff SIGNOFF_JOBS=12 SIGNOFF_FLAGS=--release``
on a fresh clone of commit c8b50fd with an empty build folder, started at
11:06 UTC and ended at 15:42 UTC. It rebuilds both levels from RTL to GDS,
revision B of both as ECOs on the routed databases, revision B's metal step,
the equivalence proofs and the hand-off views, then runs the whole sign-off
of vrf_slice, vrf_top, vrf_slice_revb, vrf_top_revb and vrf_top_revb_metal
one after the other under the release bars, and ends with the project's
checks. Commits after c8b50fd change only documents and run records, so the
layouts and the checks are those of that commit.

The release bars fail any open item and compare every main figure with
runs/signoff.csv. The rows of the first four configurations are those that
release 1.1's run compared against (runs/release_1_1.rst, section 1); the
rows of vrf_top_revb_metal are those of its record run on the build of
commit cd49cee ("Top Revision B: ID Word in Metal", section 6), whose
layouts the release build reproduces.

The release build gave the same final DEF and netlist files, byte for byte,
for all five configurations as the build of commit cd49cee on which the
metal step's record run was made (compared by checksum after the build
stage of the release run). Between commit 9b646d4, release 1.1's run, and
commit c8b50fd no source, script or setting that builds the first four
layouts changed: the changes add the metal step's files and name the fifth
configuration in make's lists of sign-off runs, views and checks.

2. Changes Since Release 1.1
----------------------------

* eco/revb_top_id.patch sets revision B's ID word to 0x5652_0002 in a third
  copy of the RTL, and eco/revb_bench_id.patch the expected word in a copy
  of the bench, which revision B's design description names; tb/ and rtl/
  are unchanged, so revision A reads 0x5652_0001 as before.
* eco/top_revb_metal.mk makes the change on revision B's routed top from
  three spare gates of group 4 (an XOR2 for bit 0, a NOR2 and an INV for bit
  1), with no cell added, removed, moved, resized or swapped, and routes the
  seven touched nets on M2 to M4 while every other net keeps its wires.
* signoff/vrf_top_revb_metal.toml signs off the result with the top's limits
  and a frozen check against revision B's routed top: base layers, ports,
  pins, pin order, outline, clock tree, and M5 to M9, V4 to V8 and Pad.
* The project's checks of revision B (scan flush, flat timing, SLVT share,
  views check, port clocks) run on the metal step's database, and new checks
  count its cells and spares (``make top-metal-count``), compare every other
  net's pins and wires (``make top-metal-compare``), and are seen to fail on
  bad inputs (``make top-metal-fail-once``, ``make
  top-metal-bench-fail-once``).

3. Verdicts
-----------

The verdicts of the release run are given in the following table. Lock is
not applicable in the fresh clone, which has no locked limits beside it, and
was compared with ``signoff lock`` in the working copy (LOCK PASS). Record
passed in each run.

==================  ==============  =======  ========================================
Configuration       Verdict         Passed   Not applicable
==================  ==============  =======  ========================================
vrf_slice           SIGNOFF PASS    28       lock, frozen, antenna, rebuilt, levels,
                                             faults
vrf_top             SIGNOFF PASS    29       lock, frozen, antenna, rebuilt, faults
vrf_slice_revb      SIGNOFF PASS    29       lock, antenna, rebuilt, levels, faults
vrf_top_revb        SIGNOFF PASS    30       lock, antenna, rebuilt, faults
vrf_top_revb_metal  SIGNOFF PASS    30       lock, antenna, rebuilt, faults
==================  ==============  =======  ========================================

The last lines of the top's run::

    PASS  ir           2 of 2 items passed, 1436 s
    PASS  routing      5 of 5 items passed, 2369 s
    PASS  drc          3 of 3 items passed, 3445 s
    PASS  exceptions   3 of 3 items passed, 4537 s
    PASS  clocks       16 of 16 items passed, 4538 s
    PASS  constrained  19 of 19 items passed, 4539 s
    PASS  sdc          23 of 23 items passed, 4541 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS vrf_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The last lines of revision B's metal step run::

    PASS  drc          3 of 3 items passed, 3311 s
    PASS  clocks       16 of 16 items passed, 3722 s
    PASS  exceptions   3 of 3 items passed, 3722 s
    PASS  constrained  19 of 19 items passed, 3722 s
    PASS  sdc          23 of 23 items passed, 3725 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS vrf_top_revb_metal: 30 passed; not applicable: lock, antenna, rebuilt, faults

Its frozen check (17 of 17 items passed) found 0 changes in each of
base_layers, ports, pins, pin_order, outline and clock_tree and in each held
layer, M5 to M9, V4 to V8 and Pad, against revision B's routed top, with the
figures cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0 and
nets_rerouted 7. Its equiv, rtl and bench checks passed against the patched
RTL and the bench copy that reads 0x5652_0002. The frozen check of
vrf_top_revb found no change of the ports, pins, pin order, outline,
placement or clock tree against revision A's routed top, as in release 1.1.

4. Figures
----------

The figures of the release run are given in the following table against
those of release 1.1 (runs/release_1_1.rst), worst slack over every corner
and mode named. Every figure of the first four configurations is the same as
in release 1.1's run to the digits given (the top's wire length is
explained below the table). Revision B's figures follow in the second table.

================================  ==============  ==============  ==============  ==============
Figure                            Slice, 1.1      Slice, 1.2      Top, 1.1        Top, 1.2
================================  ==============  ==============  ==============  ==============
Die (um)                          92.016 x        92.016 x        869.184 x       869.184 x
                                  164.160         164.160         295.920         295.920
Aspect ratio                      --              --              2.94 to 1       2.94 to 1
Setup slack, SS, func             +39.3 ps        +39.3 ps        +8.4 ps         +8.4 ps
Hold slack, FF                    +18.5 ps        +18.5 ps        +3.1 ps         +3.1 ps
Setup slack, SS, shift            +4,674 ps       +4,674 ps       +544.7 ps       +544.7 ps
Clock latency, SS                 262.5 ps        262.5 ps        585.1 ps        585.1 ps
Clock skew                        38.5 ps         38.5 ps         142.6 ps        142.6 ps
Port skew                         22.0 ps         22.0 ps         32.9 ps         32.9 ps
Static IR drop                    0.213%          0.213%          1.583%          1.583%
Power, workload, TT               65.7 mW         65.7 mW         550.2 mW        550.2 mW
Placed instances, own level       25,518          25,518          88,003          88,003
Cells, all levels                 --              --              200,381         200,381
Routed utilization                45.7%           45.7%           52.1%           52.1%
Wire length                       280,143 um      280,143 um      1,356,720 um    1,356,717 um
DRC violations                    0               0               0               0
================================  ==============  ==============  ==============  ==============

The clock latency is the mean arrival at the port registers at SS, the
clock skew is the sign-off command's figure over every register, and the
port skew is the largest deviation of a port register from that mean in
any mode. Release 1.1's record gives the top's wire length to six
significant digits (1,356,720 um); this run's report reads 1,356,717 um.

Revision B's figures are given in the following table beside revision A's
of the same run. Top B is revision B's placed-cell step (vrf_top_revb), and
Top B, metal its metal step (vrf_top_revb_metal), the handed-over top.

================================  ============  ============  ============  ============  ============
Figure                            Slice A       Slice B       Top A         Top B         Top B, metal
================================  ============  ============  ============  ============  ============
Setup slack, SS, func             +39.3 ps      +35.9 ps      +8.4 ps       +7.7 ps       +7.7 ps
Hold slack, FF                    +18.5 ps      +18.5 ps      +3.1 ps       +6.1 ps       +6.1 ps
Setup slack, SS, shift            +4,674 ps     +4,674 ps     +544.7 ps     +544.7 ps     +271.9 ps
Static IR drop                    0.213%        0.213%        1.583%        1.584%        1.584%
Power, workload, TT               65.7 mW       65.7 mW       550.2 mW      551.6 mW      551.6 mW
Routed utilization                45.7%         45.8%         52.1%         52.1%         52.1%
Wire length                       280,143 um    280,707 um    1,356,717 um  1,356,877 um  1,357,339 um
Cells, all levels                 --            --            200,381       200,847       200,893
Mutants caught, all / control     93.3% / 75%   93.3% / 75%   96.7% / 100%  96.7% / 95%   96.7% / 95%
================================  ============  ============  ============  ============  ============

Release 1.1 gave the same figures for Slice B and Top B in every row that
its table gives. Of the timing, the metal step changes setup in mode shift
alone: the reset input's path into bit 0 of the APB read data crosses the
new XOR2 and its 100 um wires ("Top Revision B: ID Word in Metal",
section 5). Its wire grows by the seven rerouted nets (462 um), and its 46
more cells over all levels come from synthesis of the ID patch, which the
sign-off command counts from the synthesized netlist; the layout adds no
cell. The metal step's figures are those of its record run on the build of
commit cd49cee.

5. Project Checks
-----------------

The project's checks (``make -k checks``) and ``make port-clocks`` end the
run. Revision B's top checks run on its metal step's layout. Their results
are given in the following table.

==================================  =========================================
Check                               Result
==================================  =========================================
Scan flush, slice A / B             PASS, 4 chains, 6,672 / 6,686 flops
Scan flush, top A / B (metal)       PASS, 40 chains, 66,084 / 66,196 flops
Four-state outputs after reset      PASS (RTL, slices, netlist)
Routed slice utilization            PASS, 45.7%
SLVT share, slice A / B             PASS, 1.7% / 1.7%
SLVT share, top A / B (metal)       PASS, 15.8% / 15.8%
Channels                            PASS, 10.368 um
Top aspect ratio                    PASS, 869.184 x 295.920 um, 2.94 to 1
Flat timing A, SS / FF              PASS, setup +8.7 ps, hold +18.7 ps
Flat timing B (metal), SS / FF      PASS, setup +8.7 ps, hold +18.8 ps
Views check, all five, SS/TT/FF     PASS, within 4 ps either way by the
                                    layout tool, and within 4 ps
                                    optimistic by the sign-off timer
ECO counts                          PASS, slice 81 cells, top 9 cells;
                                    metal step 0 cells added, moved or
                                    swapped, 3 spare gates (limit 8)
Metal compare                       PASS, 7 nets touched, 92,685 other
                                    nets with the same pins and wires, all
                                    other sections the same; layers
                                    changed M1 M2 M3 M4 V1 V2 V3
Sign-off feed points                PASS, 408 VDD and 340 VSS points as at
                                    the bumps
Spare cells                         slice 64 gates, none used; top 128
                                    gates, none used in A and B's
                                    placed-cell step, 3 used after the
                                    metal step (spare_4_1 NOR2x1,
                                    spare_4_2 INVx1, spare_4_5 XOR2x1)
Port clocks                         written for all five configurations at
                                    the three corners
==================================  =========================================

Timed by the sign-off timer, the views' hold requirements read at most
31.6 ps pessimistic at the top (revision B's metal step, ``apb_paddr[7]``,
slow corner; 31.5 ps on ``apb_paddr[4]`` in revision A) and 18.9 ps in the
slice (``lane_wb1_elem[4]``). ``make signoff`` ended with::

    signoff: every level and every check passed

6. Not Run
----------

The release run did not compare the locked limits, since a fresh clone has
none beside it (lock is not applicable). ``signoff lock`` in the working copy
gave LOCK PASS. No whole run with ``--record`` was made of the release
layouts of the first four configurations; the record that the release run
compared against is described in section 1. The layout pictures in runs/
were drawn from earlier builds with the same outline, pins and placement:
the top's and the slice's from the build of commit 1bbf763, and that of the
metal step from the build of commit 3fa1435, whose metal step the release
build reproduces.
