.. ============================================================================
.. release_1_1.rst : release run of release 1.1
.. ============================================================================

Release 1.1: Release Run
========================

1. Run
------

Release 1.1 puts the top at 2.94 to 1 (869.184 x 295.920 um) on a slice of
92.016 x 164.160 um. The release run is ``make signoff SIGNOFF_JOBS=12
SIGNOFF_FLAGS=--release`` on a fresh clone of commit 9b646d4 with an empty
build folder, started at 02:39 UTC and ended at 06:10 UTC. It rebuilds both
levels from RTL to GDS, revision B of both as ECOs on the routed databases,
the equivalence proofs and the hand-off views, then runs the whole sign-off
of vrf_slice, vrf_top, vrf_slice_revb and vrf_top_revb one after the other
under the release bars, and ends with the project's checks. Commits after
9b646d4 change only documents, run records and the pending list, so the
layouts and the checks are those of that commit.

The release bars fail any open item and compare every main figure with
runs/signoff.csv. That record was written before the run, in two parts,
because a whole record run and a whole release run do not both fit in one
working session. The rows of vrf_slice, vrf_slice_revb and vrf_top are those of
the record run of commit 1bbf763 (``make signoff`` with ``--record`` on a
fresh clone), whose slices are built from the same sources as at 9b646d4 and
whose top lacks only the class-order step of commit 74b212c. The rows of
vrf_top_revb, whose record run had been killed for lack of memory, come from
``signoff run --record --only size,placement,routing,power,slack`` on the
build of commit aff794c. A run limited to some checks counts each slice at
no power, since the slice's own run is not there, so that power row keeps
release 1.0's record (548.9 mW). The record check of the release run
compares all of these with the release layouts.

2. Changes Since the Record Run
-------------------------------

The record run of commit 1bbf763 failed in three places, each fixed at its
cause before this run (runs/top_reshape.rst, section 6):

* The top's IR drop (4.57%) came from sign-off feed points that still ended
  at the old die's last bump column. Commit f2364fd writes them again from
  the floorplan's bumps and adds ``make power-sources``.
* Revision B's flat timing missed setup by 18.4 ps on the pass selector's
  class-order paths, which revision A's tie held constant. Commit 74b212c
  swaps the cells of those paths to SLVT with the tie at one before the hold
  ECO (17 cells, 4 endpoints).
* The views check failed on one arc of the top's slow view
  (``apb_paddr[4]`` hold, 31.5 ps pessimistic against 25 ps). Both timers
  take the same path there, through two AO32x1 cells, and the layout tool,
  which writes the views, times each about 15 ps faster::

      sign-off timer   _051733_/Y (AO32x1_ASAP7_75t_R)   35.41 ps
      layout tool      _051733_/Y (AO32x1_ASAP7_75t_R)   20.51 ps

  Commit aff794c compares each view with its layout twice. Timed by the
  layout tool, every arc must agree within 4 ps either way, which catches a
  view of another corner. Timed by the sign-off timer, no arc may be more
  than 4 ps optimistic, and its pessimism is reported, since it costs hold
  buffers at the integrating level and never a miss. A new fail-once case
  covers the one-sided form.

3. Verdicts
-----------

The verdicts of the release run are given in the following table. Lock is
not applicable in the fresh clone, which has no locked limits beside it, and
was compared with ``signoff lock`` in the working copy (LOCK PASS). Record
passed in each run.

==============  ==============  =======  ========================================
Configuration   Verdict         Passed   Not applicable
==============  ==============  =======  ========================================
vrf_slice       SIGNOFF PASS    28       lock, frozen, antenna, rebuilt, levels,
                                         faults
vrf_top         SIGNOFF PASS    29       lock, frozen, antenna, rebuilt, faults
vrf_slice_revb  SIGNOFF PASS    29       lock, antenna, rebuilt, levels, faults
vrf_top_revb    SIGNOFF PASS    30       lock, antenna, rebuilt, faults
==============  ==============  =======  ========================================

The last lines of the top's run::

    PASS  ir           2 of 2 items passed, 1393 s
    PASS  routing      5 of 5 items passed, 2402 s
    PASS  drc          3 of 3 items passed, 3469 s
    PASS  clocks       16 of 16 items passed, 4491 s
    PASS  sdc          23 of 23 items passed, 4494 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS vrf_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The last lines of revision B's top run::

    PASS  drc          3 of 3 items passed, 3581 s
    PASS  clocks       16 of 16 items passed, 4059 s
    PASS  sdc          23 of 23 items passed, 4062 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS vrf_top_revb: 30 passed; not applicable: lock, antenna, rebuilt, faults

Its frozen check found no change of the ports, pins, pin order, outline,
placement or clock tree against revision A's routed top.

4. Figures
----------

The figures of the release run are given in the following table against
those of release 1.0 (runs/release_1_0.rst), worst slack over every corner
and mode named. Revision B's slice and top figures follow in the second
table.

================================  ==============  ==============  ==============  ==============
Figure                            Slice, 1.0      Slice, 1.1      Top, 1.0        Top, 1.1
================================  ==============  ==============  ==============  ==============
Die (um)                          79.056 x        92.016 x        765.504 x       869.184 x
                                  192.240         164.160         319.950         295.920
Aspect ratio                      --              --              2.39 to 1       2.94 to 1
Setup slack, SS, func             +42.7 ps        +39.3 ps        +17.8 ps        +8.4 ps
Hold slack, FF                    +18.1 ps        +18.5 ps        +3.7 ps         +3.1 ps
Setup slack, SS, shift            +4,669 ps       +4,674 ps       +400.3 ps       +544.7 ps
Clock latency, SS                 283.3 ps        262.5 ps        567.1 ps        585.1 ps
Clock skew                        47.9 ps         38.5 ps         149.2 ps        142.6 ps
Port skew                         25.9 ps         22.0 ps         25.8 ps         32.9 ps
Static IR drop                    0.213%          0.213%          1.302%          1.583%
Power, workload, TT               65.7 mW         65.7 mW         547.7 mW        550.2 mW
Placed instances, own level       25,273          25,518          79,429          88,003
Cells, all levels                 --              --              200,472         200,381
Routed utilization                45.4%           45.7%           54.7%           52.1%
Wire length                       282,317 um      280,143 um      1,175,420 um    1,356,720 um
DRC violations                    0               0               0               0
================================  ==============  ==============  ==============  ==============

The clock latency is the mean arrival at the port registers at SS, the
clock skew is the sign-off command's figure over every register, and the
port skew is the largest deviation of a port register from that mean in
any mode. The top's port skew in mode shift (32.9 ps, against 500 ps there)
is larger than in mode func (27.0 ps at SS, against 50 ps).

Revision B's figures are given in the following table beside revision A's
of the same run.

================================  ==============  ==============  ==============  ==============
Figure                            Slice A         Slice B         Top A           Top B
================================  ==============  ==============  ==============  ==============
Setup slack, SS, func             +39.3 ps        +35.9 ps        +8.4 ps         +7.7 ps
Hold slack, FF                    +18.5 ps        +18.5 ps        +3.1 ps         +6.1 ps
Static IR drop                    0.213%          0.213%          1.583%          1.584%
Power, workload, TT               65.7 mW         65.7 mW         550.2 mW        551.6 mW
Routed utilization                45.7%           45.8%           52.1%           52.1%
Cells, all levels                 --              --              200,381         200,847
Mutants caught, all / control     93.3% / 75%     93.3% / 75%     96.7% / 100%    96.7% / 95%
================================  ==============  ==============  ==============  ==============

5. Project Checks
-----------------

The project's checks (``make -k checks``) and ``make port-clocks`` end the
run. Their results are given in the following table.

==================================  =========================================
Check                               Result
==================================  =========================================
Scan flush, slice A / B             PASS, 4 chains, 6,672 / 6,686 flops
Scan flush, top A / B               PASS, 40 chains, 66,084 / 66,196 flops
Four-state outputs after reset      PASS (RTL, slices, netlist)
Routed slice utilization            PASS, 45.7%
SLVT share, slice A / B             PASS, 1.7% / 1.7%
SLVT share, top A / B               PASS, 15.8% / 15.8%
Channels                            PASS, 10.368 um
Top aspect ratio                    PASS, 869.184 x 295.920 um, 2.94 to 1
Flat timing A, SS / FF              PASS, setup +8.7 ps, hold +18.7 ps
Flat timing B, SS / FF              PASS, setup +8.7 ps, hold +18.8 ps
Views check, all four, SS/TT/FF     PASS, within 4 ps either way by the
                                    layout tool, and within 4 ps
                                    optimistic by the sign-off timer
ECO counts                          PASS, slice 81 cells, top 9 cells
Sign-off feed points                PASS, 408 VDD and 340 VSS points as at
                                    the bumps
Spare cells                         slice 64 gates, top 128 gates, none used
==================================  =========================================

Timed by the sign-off timer, the views' hold requirements read at most
31.5 ps pessimistic at the top (``apb_paddr[4]``, slow corner) and 18.9 ps
in the slice (``lane_wb1_elem[4]``). ``make signoff`` ended with::

    signoff: every level and every check passed

6. Not Run
----------

The release run did not compare the locked limits, since a fresh clone has
none beside it (lock is not applicable). ``signoff lock`` in the working copy
gave LOCK PASS. No whole run with ``--record`` was made of the release
layouts; the record that the release run compared against is described in
section 1. The layout pictures in runs/ were drawn from the build of commit
1bbf763, whose outline, pins and placement the release layouts keep.
