.. ============================================================================
.. release_1_0.rst : closing and release runs of release 1.0
.. ============================================================================

Release 1.0: Closing and Release Runs
=====================================

1. Run
------

The closing run is ``make signoff SIGNOFF_JOBS=10 SIGNOFF_FLAGS=--record`` on
a fresh clone of commit 94cfe49 with an empty build folder, started at
06:17 UTC. It rebuilds both levels from RTL to GDS, revision B of both as
ECOs on the routed databases, the equivalence proofs and the hand-off views,
then runs the whole sign-off of vrf_slice, vrf_top, vrf_slice_revb and
vrf_top_revb one after the other, and the project's checks. Commits after
94cfe49 change only documents, run records, the layout pictures and the CI
package list, so the layouts and the checks are those of that commit.

The release run is ``make signoff SIGNOFF_JOBS=10 SIGNOFF_FLAGS=--release``
on a fresh clone of commit 4eac6dd with an empty build folder, started at
09:51 UTC on the next day and ended at 13:20 UTC. Commit 4eac6dd adds to
94cfe49 only the placed-utilization band of scripts/check_floorplan.tcl,
which CI's placed step reads and no layout stage does. The four whole runs
of the release run therefore apply the release bars, under which an open
item fails, and compare every figure with runs/signoff.csv as the closing
run wrote it.

Two earlier starts were stopped. The first asked for ``--record`` and
``--release`` together, which the command refuses (``CI and releases compare
figures with the record; write it in a run of your own``), so all four runs
ended in a configuration error. The second, at commit bc49744, showed that the
slice's bench did not build, because the slice's design file lacked the
models of the tie cell that the top's pass selector now instantiates; commit
94cfe49 adds them.

2. Verdicts
-----------

The verdicts of the closing run are given in the following table. Lock is not applicable in the
fresh clone, which has no locked limits beside it, and was compared with
``signoff lock`` in the working copy (LOCK PASS).

==============  ==============  =======  ========================================
Configuration   Verdict         Passed   Not applicable
==============  ==============  =======  ========================================
vrf_slice       SIGNOFF PASS    27       lock, frozen, antenna, rebuilt, levels,
                                         faults, record
vrf_top         SIGNOFF PASS    28       lock, frozen, antenna, rebuilt, faults,
                                         record
vrf_slice_revb  SIGNOFF PASS    28       lock, antenna, rebuilt, levels,
                                         faults, record
vrf_top_revb    SIGNOFF PASS    29       lock, antenna, rebuilt, faults, record
==============  ==============  =======  ========================================

The lines of the top's run::

    PASS  slack        36 of 36 items passed, 490 s
    PASS  ir           2 of 2 items passed, 1412 s
    PASS  routing      5 of 5 items passed, 2273 s
    PASS  drc          3 of 3 items passed, 3764 s
    PASS  clocks       16 of 16 items passed, 4399 s
    PASS  sdc          23 of 23 items passed, 4401 s
    PASS  goals        4 of 4 items passed, 0 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS vrf_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

The verdicts of the release run are given in the following table. Record
passed in each run, so every figure of the closing run was reproduced.

==============  ==============  =======  ========================================
Configuration   Verdict         Passed   Not applicable
==============  ==============  =======  ========================================
vrf_slice       SIGNOFF PASS    28       lock, frozen, antenna, rebuilt, levels,
                                         faults
vrf_top         SIGNOFF PASS    29       lock, frozen, antenna, rebuilt, faults
vrf_slice_revb  SIGNOFF PASS    29       lock, antenna, rebuilt, levels, faults
vrf_top_revb    SIGNOFF PASS    30       lock, antenna, rebuilt, faults
==============  ==============  =======  ========================================

The last lines of the top's release run::

    PASS  clocks       16 of 16 items passed, 4681 s
    PASS  constrained  19 of 19 items passed, 4682 s
    PASS  sdc          23 of 23 items passed, 4690 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS vrf_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

3. Figures
----------

The figures of the sign-off runs are given in the following table (worst
slack over every corner and mode named).

================================  ============  ============  ============  ============
Figure                            vrf_slice     vrf_top       slice rev. B  top rev. B
================================  ============  ============  ============  ============
Setup slack, SS, func             +42.7 ps      +17.8 ps      +21.8 ps      +17.8 ps
Hold slack, FF                    +18.1 ps      +3.7 ps       +18.1 ps      +3.7 ps
Setup slack, SS, shift            +4,669 ps     +400.3 ps     +4,669 ps     +400.3 ps
Static IR drop                    0.213%        1.302%        0.213%        1.302%
                                  (1.49 mV)     (9.11 mV)     (1.49 mV)     (9.12 mV)
Clock latency, SS                 283.3 ps      567.1 ps      283.3 ps      567.1 ps
Clock skew                        47.9 ps       149.2 ps      47.9 ps       149.2 ps
Port skew                         25.9 ps       25.8 ps       25.9 ps       25.8 ps
Die                               79.056 x      765.504 x     as A          as A
                                  192.240 um    319.950 um
Routed utilization                45.4%         54.7%         45.5%         --
Cells (own level)                 19,231        46,624        19,294        46,530
Cells, all levels                 --            200,472       --            200,882
DRC markers                       0             0             0             0
Read latency (bench)              6 cycles      6 cycles      6 cycles      6 cycles
Permute, segment (elements        16.0, 15.75   16.0, 15.75   16.0, 15.75   16.0, 15.75
per cycle)
Mutants caught, all / control     93.3% / 75%   96.7% / 95%   93.3% / 75%   96.7% / 95%
================================  ============  ============  ============  ============

The project's checks (``make -k checks``) and ``make port-clocks`` end both
runs. The closing run was stopped with the session while the views check of
the top was running, and the release run ran them to the end. Their results
in the release run are given in the following table.

==================================  =========================================
Check                               Result
==================================  =========================================
Scan flush, slice A / B             PASS, 4 chains, 6,672 / 6,686 flops
Scan flush, top A / B               PASS, 40 chains, 66,084 / 66,196 flops
Four-state outputs after reset      PASS (RTL, slices, netlist)
Routed slice utilization            PASS, 45.4%
SLVT share, slice / top             PASS, 4.3% / 10.2%
Channels                            PASS, 10.368 um
Top aspect ratio                    FAIL, 2.39 to 1 against 2.9 to 3.1
Flat timing A, SS / FF              PASS, setup +14.4 ps, hold +9.9 ps
Flat timing B, SS / FF              PASS, setup +13.9 ps, hold +9.9 ps
Views check, all four, SS/TT/FF     PASS, every arc within 4 ps optimistic
                                    and 25 ps pessimistic
ECO counts                          PASS, slice 82 cells, top 1 tie swapped
Spare cells                         slice 64 gates, top 128 gates, none used
==================================  =========================================

``make signoff`` therefore ends with ``signoff: FAIL at checks``, from the
aspect check alone.

The clock arrivals at the port registers (``make port-clocks``, clock ports
driven at 40 ps) are given in the following table for revision A. Revision B
differs by at most 0.1 ps. The top's lane ports connect straight to the
slices' pins, so its lane row gives the slices' clock pins.

==============  =======  ======  ===================  ===================  ===================
Level           Group    Pins    SS mean, skew (ps)   TT mean, skew (ps)   FF mean, skew (ps)
==============  =======  ======  ===================  ===================  ===================
vrf_slice       lane     849     297.9, 28.6          217.1, 18.6          170.1, 14.1
vrf_slice       command  192     286.6, 21.9          207.4, 26.4          161.7, 28.0
vrf_slice       pass     233     280.4, 24.4          198.6, 22.0          151.9, 20.5
vrf_top         lane     8       374.7, 6.4           280.3, 4.0           224.5, 2.8
vrf_top         command  209     553.4, 10.8          401.3, 6.0           313.1, 4.9
vrf_top         apb      39      118.6, 0.9           86.5, 2.4            66.8, 2.4
==============  =======  ======  ===================  ===================  ===================

4. Not Run
----------

The release run did not compare the locked limits, since a fresh clone has
none beside it (lock is not applicable). ``signoff lock`` in the working copy
gave LOCK PASS.
