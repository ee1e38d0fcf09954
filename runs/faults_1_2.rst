.. ============================================================================
.. faults_1_2.rst : faults of release 1.2, their mends and the new layout
.. ============================================================================

Faults of Release 1.2: Mends and New Layout
===========================================

Verification of release 1.2 at the top's ports found three faults in the RTL
of both revisions, and a timing mode that left ``scan_en`` untimed. This
record gives each fault, its mend and its test, the layout made from the
mended RTL, and the sign-off of every level and revision on it.

1. Faults and Mends
-------------------

The faults are given in the following table. Each test is a unit testbench
under tests/unit, since the top-level bench is fixed, and was run on the RTL
of commit 15f661c (before the mends) and on the mended RTL.

+--------------------------+-------------------------------+-------------------------------+------------------------------+
| Fault                    | Cause                         | Mend                          | Test, before and after       |
+==========================+===============================+===============================+==============================+
| A completion of an       | ``pready_q`` was cleared only | The response stands one       | ``vrf_apb_reset_tb``: UNIT   |
| abandoned APB access is  | at an edge with ``apb_psel``  | cycle, and a waiting access   | FAIL, 47 failures (ELEMENTS  |
| taken by the next access | and ``apb_penable`` high, and | whose master left it raises   | read 0x5652_0001 at the      |
| (ELEMENTS read           | a handshake raised it whether | no response (``dropped_q``),  | third pclk edge after        |
| 0x5652_0001 after a pclk | or not its access was still   | commit a79eb33                | prst_n fell); UNIT PASS, 844 |
| reset)                   | selected                      |                               | resets                       |
+--------------------------+-------------------------------+-------------------------------+------------------------------+
| Lane reads return after  | A read port's ``ready`` was   | Read admission: a port takes  | ``vrf_read_latency_tb``:     |
| 7 or 8 cycles (rd1 and   | high whenever a skid slot was | a request only if its waiting | UNIT FAIL, 315 errors (rd1   |
| rd2 reading element 8 of | free, and each bank grants    | read is the oldest of its     | v10 local 8, latency 7);     |
| v10 and v18 behind rd0)  | one lane read a cycle         | bank, commit c5227e5          | UNIT PASS, ``ready`` kept    |
|                          |                               |                               | the rule in 6,992 cycles     |
+--------------------------+-------------------------------+-------------------------------+------------------------------+
| An index read that lane  | The index and pass buffer     | Both counters count only the  | ``vrf_read_hold_tb``: UNIT   |
| reads do not block holds | wait counters counted cycles  | cycles in which a lane read   | FAIL, rd0 of lane 3 held 457 |
| the lane's read ports    | lost to permute source reads, | takes the bank, and the hold  | cycles in a row; UNIT PASS,  |
| for hundreds of cycles   | which lane reads cannot help  | stands only in such a cycle,  | no hold, 3.00 reads a cycle  |
|                          |                               | commit c5227e5                |                              |
+--------------------------+-------------------------------+-------------------------------+------------------------------+
| ``scan_en`` timed in no  | Modes func and shift held it  | Mode shift leaves it free and | Sign-off slack, mode shift,  |
| signed-off mode          | by case analysis              | times both clocks together,   | every configuration          |
|                          |                               | and the slice's views carry   | (section 4)                  |
|                          |                               | its checks, commits 518a473   |                              |
|                          |                               | and 5f737f6                   |                              |
+--------------------------+-------------------------------+-------------------------------+------------------------------+

Each bench also fails on the mended RTL with its fault put back by sed
(``make unit-fail-once``). The read latency bench runs the failing stream,
whole registers and random rounds of heavy bank conflicts with write-backs,
permute passes and gathers, and rebuilds from the responses which reads
waited in each cycle, so that it checks ``ready`` against the admission rule
in every cycle (exactly in cycles without permute traffic). The read hold
bench drives the top with gathers and stride-0 permutes on one bank of slice
3 beside full-rate lane reads of other banks. In the failing case, lane 3 of
the old RTL read 0.78 reads a cycle with a hold of 457 cycles, and 3.00 with
no hold after the mend.

The first admission rule had a second term (the reads of the most named bank
less one, plus the lower ports admitted, at most 2). The review of the
change (doc/design_review.rst, rows 33 to 38) showed that the first term
implies it, and an enumeration of 17,496 cases of ports, banks and order in
the bench's terms found no case where it acts, so it was taken out of the RTL
and the documents before the layout. With a single read waiting per port, the
second skid entry of a read port holds a request only in alternation with
the first; the entries were kept (row 33).

The lane model (``make model``) now has the admission and three read ports:
``lane_admission`` passes with 655,880 states, and ``lane_no_admission``, with
the rule off, ends with a read over its bound. All 21 runs end as expected in
6 minutes 55 seconds on 4 threads.

2. Streams
----------

Streams of three read ports that step through consecutive local elements
were measured on the slice's RTL in the simulator before the interface
specification's table (section 4.3) was written. The results are given in
the following table, 48 reads on each port.

==============================  ==================================  ==============
Operands of a cycle on a bank   Latencies (reads)                   Reads a cycle
==============================  ==================================  ==============
One                             4 (144)                             3.000
Two                             4 (143), 5 (1)                      2.939
Three                           4 (142), 5 (1), 6 (1)               2.880
==============================  ==================================  ==============

3. Layout
---------

The read admission adds logic to the age matrix of all eight slices, on the
path from the lane pins to ``ready``, and the hold adds a bank vector from
the arbiter to the pass buffer and the address generator, so the layout is a
new run from the mended RTL rather than an ECO. Revision B's slice and top
ECOs and its metal step run again on the new databases with the same
patches and scripts, and none of them became unused: the slice ECO, the top
ECO (the class order's tie cell) and the metal step (three spare gates, 0
cells added or moved) each gave the same kind of change as in release 1.2.

The slice met timing in the flow (setup +22.8 ps, hold +15.3 ps on its own
extraction) and at sign-off. The top's first sign-off timing run (top_q2)
missed setup by 0.6 ps at SS, from slice 7's ``net_pass_ready[1]`` to the
spine's launch gate enable, on a layout whose own extraction read the path
at +9.7 ps: sign-off reads the clock trunk to the far east slice 9.5 ps
slower. Resizing along the path gained nothing, since its cells were already
SLVT at the largest drive. A new scripted stage on the routed top
(flow/scripts/top_eco_setup.tcl, commit bb49e01) resizes the cells of each
path under 12 ps and then moves a short endpoint from the buffer that drives
it onto that buffer's input net. The following table gives the top's
sign-off slack before and after it (``--only slack,electrical``).

===================  ============  ============  ====================================
Run                  Setup, SS     Hold, FF      Stage
===================  ============  ============  ====================================
top_q2               -0.6 ps       --            hold rounds, no setup stage
top_q3               -0.6 ps       +7.3 ps       setup stage at a margin of 8 ps
top_q4               +4.3 ps       +4.6 ps       setup stage at 12 ps, one buffer
                                                 bypassed (launch gate enable)
===================  ============  ============  ====================================

The stage resized 65 cells at 66 endpoints and bypassed one buffer, left two
endpoints at 11.8 and 12.0 ps on its extraction, and no hold miss.

4. Scan Enable
--------------

The runs that brought mode shift to its present form are given in the
following table. Each is a sign-off run limited to the checks named, on the
top of the mended RTL.

===========  =====================================  ==========================================
Run          Constraints in mode shift               Result
===========  =====================================  ==========================================
top_q        scan_en free, clocks asynchronous       45 pclk endpoints miss setup by up to
                                                     2.55 ns at SS: scan_en timed from its
                                                     vclk-referenced delay under the 1 ns
                                                     bound of the crossings
CI, early    scan_en also timed from pclk, its       constrained fails: the crossings in mode
             launch by the other clock cut           shift have no bound on the paths to the
                                                     clock gates' test enables
top_q5       both clocks timed together              27 register-to-register crossings miss
                                                     hold by up to 330 ps at SS
top_q6,      both clocks timed together, hold of     slack 36 of 36; crossings, constrained,
early        the register-to-register crossings      sdc and exceptions pass
             cut in mode shift
===========  =====================================  ==========================================

In top_q6 ``scan_en`` has +31.1 ps of hold at FF into the spine's scan flops
and +396 ps into the APB flops. In the whole sign-off runs (section 6) it has
+34.9 ps of hold at FF and +9.04 ns of setup at SS in the slice, and +31.1 ps
and +6.50 ns in the top. The tester must drive ``vclk`` and ``pclk`` in phase while
shifting, which the interface specification (section 8) and the datasheet
now say. With ``scan_en`` free, the reset pins reach the logic's synchronous
clears through the test-mode bypass in mode shift, which the crossings check
found (41 crossings); the top configurations list them for that mode with
the reason. ``test_mode`` is still held by case analysis in every mode, so its
paths (the reset synchronizers' bypass select) are timed in none.

6. Sign-off
-----------

The whole sign-off runs (``signoff run --record``) were made on the build of
commit 618ecb3, whose sources and scripts made every layout judged. Their
verdicts are given in the following table. The slice runs ran beside the
first attempt of the top's run, which the kernel's out-of-memory killer ended
together with a sign-off timing run left over from section 4; the top was
run again alone.

==================  ==============  =======  ===================  ==========================================
Configuration       Verdict         Passed   Open                 Figures
==================  ==============  =======  ===================  ==========================================
vrf_slice           SIGNOFF OPEN    26       coverage, mutants    setup +36.4 ps SS, hold +17.6 ps FF,
                                                                  IR 0.213%, 65.6 mW
vrf_slice_revb      SIGNOFF OPEN    27       coverage, mutants    setup +27.4 ps SS, hold +17.6 ps FF,
                                                                  IR 0.213%, frozen passed
vrf_top             SIGNOFF OPEN    28       levels               setup +4.3 ps SS, hold +4.6 ps FF, mode
                                                                  shift +397.4 / +4.6 ps, IR 1.582%,
                                                                  550.9 mW, 74,193 endpoints
vrf_top_revb        not run         --       --                   --
vrf_top_revb_metal  SIGNOFF FAIL    28       levels; frozen       setup +4.2 ps SS, hold +7.3 ps FF,
                                             failed               550.3 mW
==================  ==============  =======  ===================  ==========================================

The top's levels check is open only because the slice's verdict is OPEN.
The whole run of vrf_top_revb_metal, started at 05:01 UTC, failed its frozen
check: the metal step touches seven nets and routes them again on M2 to M4,
and one of them, ``_017789_``, which now also feeds two spare gates, lost a
V4 via and its M5 landing at (4.908, 201.852) um, so layers M5 and V4 change
(15 of 17 frozen items passed). In release 1.2 no touched net had wires above
M4. The step must keep the touched nets' existing wires above M4 and route
only the new connections; that was not done.
Its mutants check passed. Section 8 gives the runs that completed revision
B after this landing. The following lines are from the runs.

::

    SIGNOFF OPEN vrf_slice (not signed off): 26 passed; open: coverage, mutants
    SIGNOFF OPEN vrf_slice_revb (not signed off): 27 passed; open: coverage, mutants
    OPEN  levels       0 of 1 items passed, 0 s
            fail vrf_slice: build/signoff/vrf_slice/report.json says OPEN
    SIGNOFF OPEN vrf_top (not signed off): 28 passed; open: levels

``make checks`` on the same build failed at one check, the flat timing of
revision B at the slow corner: setup -1.3 ps at the ``ready`` register of
read port 1 of slice 5, on the read admission's path from the lane pins.
Revision B's hold round swaps delay cells on the top's lane input paths after
revision A's setup stage, and no setup stage follows it in revision B, whose
slice view alone read the path with margin. A setup stage after revision B's
hold round, as at revision A, is the intended mend and was not made. Every
other check passed: the scan flush of the slice (6,672 and 6,686 flops in 4
chains) and of the top (66,085 and 66,197 flops in 40 chains), the
four-state outputs, the slice's utilization (45.7%), SLVT (4.1% slice, 15.7%
top), channels (10.368 um), aspect (2.94 to 1), flat timing of revision A at
every corner (setup +8.3 ps slow, hold +14.0 ps fast), the ECO counts (slice,
top, and the metal step with 0 cells and 3 spare gates), the views check of
all five configurations and the feed points. ``make port-clocks`` was not
run. CI (.ci/run
with an empty HOME on a fresh clone of commit 618ecb3) passed in 893 s.

7. What Was Not Done or Not Checked
-----------------------------------

* The pass buffer's counter, put back alone, does not fail the read hold
  bench, whose gathers wait on index reads. A unit bench of the pass buffer
  alone (vrf_pass_hold_tb, section 8) now fails with it put back.
* With lane reads that keep taking a gather's bank, the gathers of the read
  hold bench's report-only case took 1,131 cycles against 631 before the
  mend, while the lane read 1.62 reads a cycle against 0.46. The
  specification sets no bound on a gather's time.
* An APB access from a second master can complete with its own response at
  the edge at which the reset clears the APB logic. The bench accepts it.
* Interface section 7.2 gives no bound on when an access held over the
  reset completes. The cut-off bench (section 8) takes the latest leave edge
  plus the wait states of section 6.2 as its bound. It cannot see whether a
  cut-off clear of ERROR acted twice before the logic left reset, since
  that is invisible at the ports.
* The lane model leaves out a permute read that loses its bank to another
  permute read only, and three read ports run only with one write-back port.
* The top's ``scan_en`` net is a chain of about 30 repair buffers (2.3 ns at
  SS), which meets the shift period but is no balanced tree.
* The fixed slice fence bench (tb/vrf_slice_fence_tb.sv) takes two reads of
  bank 1 on every read port at two successive edges and requires each to be
  accepted at once; the last is granted five cycles after it is taken
  (latency 8). Under the read admission rd1 and rd2 are not ready at its edge
  14, so it fails with no mutant on, and the coverage and mutants checks of
  both slice configurations, which run it, fail. They are listed in
  signoff/pending, and the slices end SIGNOFF OPEN. A rewrite of the bench
  that waited for ``ready`` was tried and undone, since the file is fixed: it
  showed that a read is granted before any strided command's set-up ends, so
  the fence of a lane read entry no longer moves a candidate, and removing
  every mark left the candidate at the same edge.
* Revision B's metal step failed the frozen check on one V4 via and its M5
  landing of a touched net, and flat timing of revision B missed setup by
  1.3 ps at the slow corner (section 6). Both are mended in section 8.
* The layout pictures are drawn from the GDS by scripts/layout_picture.py,
  because the timer's GUI failed to write them (GUI-0078 with every image
  format). The same GUI later wrote the metal step's picture
  (runs/top_revb_metal.png, section 8); the cause of the failure was not
  traced.

8. Revision B Completed
-----------------------

Two changes to revision B's scripts mend the misses of section 6, and a unit
bench covers the pass buffer's counter. Revision A's layouts and the slices'
revision B are untouched: the build of commit a1d7e06 redid no stage of them,
so their runs of section 6 stand for it.

* A setup stage follows revision B's hold round (eco/top_revb.mk, commit
  552cb25), as at revision A. It found 21 endpoints under the 12 ps margin,
  resized 22 cells (hold buffers on the lane input paths, most to SLVT), and
  left one endpoint at 11.9 ps. The fast corner then had no hold miss
  (worst +11.8 ps on the flow's extraction). The cells that the two stages'
  legalization moved (57 hold, input, repair and slew buffers) are listed as
  exceptions of the frozen placement in signoff/vrf_top_revb.toml, read from
  the two final DEFs. ``make top-revb-count`` gives::

      eco count: 1 added, 57 moved, 0 removed, 41 resized, 32 swapped, 0 spares used
      eco count: 90 cells added, moved or swapped (limit 250), 33 gates (limit 149)

* The metal step's patch (commit a1d7e06) takes, among the nets that carry
  the function a spare input needs, the nearest whose wires stay at or below
  M4, and stops if a touched net has wires above M4. The buffered copy
  ``net12619`` of ``_017789_`` now feeds the two spare inputs, and the
  comparison with revision B's DEF gives::

      metal compare: net12619: changed, wire 18.5 -> 116.7 um, layers M1 M2 M3 M4 V1 V2 V3
      metal compare: 7 nets touched, 93227 other nets with the same pins and wires, all other sections the same
      metal compare: layers changed: M1 M2 M3 M4 V1 V2 V3

  ``make top-metal-fail-once`` runs the patch step with routing cut to M3,
  where every candidate net has wires above the routed layers, and sees it
  stop.

* tests/unit/vrf_pass_hold_tb.sv drives the pass buffer alone and checks
  ``wait_long`` against a count of lane losses every cycle, in 12 directed
  cases and six random seeds (UNIT PASS, 18,363 cycles). With the count of
  every waiting cycle put back (``make unit-fail-once``) it fails with 291
  errors, the first where three cycles lost to permute reads and one lost
  to a lane read raised the hold.

The frozen checks of both tops were run alone first (``--only frozen``):
7 of 7 items for vrf_top_revb, with its 57 exceptions, and 17 of 17 for
vrf_top_revb_metal. The whole runs, one at a time with ``--record``, gave
the verdicts in the following table.

==================  ============  =======  ======  ================================================
Configuration       Verdict       Passed   Open    Figures
==================  ============  =======  ======  ================================================
vrf_top_revb        SIGNOFF OPEN  29       levels  setup +4.2 ps SS, hold +3.7 ps FF, mode shift
                                                   +397.4 / +3.7 ps, IR 1.583%, 550.3 mW
vrf_top_revb_metal  SIGNOFF OPEN  29       levels  setup +4.2 ps SS, hold +3.7 ps FF, mode shift
                                                   +227.5 / +3.7 ps, IR 1.583%, 550.3 mW,
                                                   frozen 17 of 17
==================  ============  =======  ======  ================================================

Both levels checks are open only because the slice is OPEN. In mode shift
the metal step's worst setup path is ``prst_n`` to ``u_apb_regs.rdata_q[1]``
through the spare gates and their new wires of 94 to 117 um, 170 ps longer than revision B's worst
(``prst_n`` to ``rdata_q[7]``). The following lines are from the runs
(07:23 to 09:46 UTC).

::

    PASS  frozen       7 of 7 items passed, 523 s
            note: placement: frozen.except allows 57 changes
    SIGNOFF OPEN vrf_top_revb (not signed off): 29 passed; open: levels; not applicable: antenna, rebuilt, faults, record
    PASS  frozen       17 of 17 items passed, 484 s
    SIGNOFF OPEN vrf_top_revb_metal (not signed off): 29 passed; open: levels; not applicable: antenna, rebuilt, faults, record

A unit bench of the APB block under pclk resets
(tests/unit/vrf_apb_cutoff_tb.sv) checks that a write of 1 to ERROR bit 0
cut off by the reset acts at most once and before the logic leaves reset,
with a later error kept set, and that an access of a second master set up
during the reset is served with its own response after the leave edge. It
passes on the RTL (889 resets, 303 clears cut, 333 held accesses), and a
cut-off clear replayed after the reset fails it (``make unit-fail-once``),
which the older reset bench does not see.

``make top-metal-picture`` redrew runs/top_revb_metal.png from the new
metal step. ``make port-clocks`` on the same build passed for all five configurations
at the three corners (doc/integration.rst, section 5.3). ``make checks``
(09:46 to 10:12 UTC) passed every check. Flat timing of revision B (after
the metal step) gave setup +8.5 ps at the slow corner and hold +13.6 ps at
the fast one, against -1.3 ps and +18.2 ps in section 6, and revision A's
figures were as before (+8.3 ps, +14.0 ps). CI (.ci/run with an empty HOME on
a fresh clone of commit 9154bf4) passed in 797 s, and again on a fresh
clone of commit 1daf4cc, with the cut-off bench, in 909 s.

``make slice-mutant-proofs`` (10:16 to 10:29 UTC) found the closing run's
survivors in the release 1.4 RTL at their new lines and ended as on release
1.2: mutant 92 is caught by a bench run, 0, 12, 103, 105, 107 and 111 are
refuted with the slice's inputs free, and 93 is undecided within its
budget. The row slice_mutant_proofs of signoff/pending stays.

The fixed fence bench still contradicts the read latency limit (section 7),
so no configuration reaches SIGNOFF PASS.

