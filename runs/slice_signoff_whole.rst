.. ============================================================================
.. slice_signoff_whole.rst : whole sign-off run of the routed slice
.. ============================================================================

Slice: Whole Sign-off Run
=========================

1. Run
------

``signoff run signoff/vrf_slice.toml`` on the routed slice of the frozen RTL
(commit d28ba02) and the flow of commit a06556b, with the bench of commit
da5e460, in 23 minutes on 8 jobs.

2. Result
---------

Every check but one passed::

    PASS  placement, grid, macros, size, structure, design, equiv, parasitics,
          electrical, corners, slack, lvs, crossings, rtl, coverage, bench,
          gatesim, routing, power, drc, ir, mutants, exceptions, constrained,
          clocks, sdc, lock
    FAIL  record       10 of 11 items passed
        fail listed: 6 figures are not in runs/signoff.csv (--record writes
        them): bench_permute_elements_per_cycle, bench_read_latency_cycles,
        bench_segment_elements_per_cycle, excepted_endpoints, ...
    SIGNOFF FAIL vrf_slice (not signed off): 27 passed; failed: record

The earlier whole run had also failed structure (a constant net left under
the name of scan_out[0]), equiv and rtl (scan_en not held, and a
two-dimensional array named differently by the two readers) and mutants
(25 of 30 and 12 of 20); each was fixed before this run.

3. Fix and what is not run
--------------------------

runs/signoff.csv lacks the bench and exception figures because it was first
recorded from a run of the layout and timing checks alone. A run with
``--only bench,exceptions --record`` to add them was started and stopped
unfinished at the end of the session, so the record check still fails and
the slice is not signed off yet.

4. Signed-off run
-----------------

The record run of the bench and exception checks added their five figures,
and a later whole run still found one figure missing (timed_endpoints, which
the slack check writes). The whole run was then made with ``--record``, on
the same layout and commit b008ded, in 28 minutes on 6 jobs::

    PASS  lock, placement, grid, size, structure, design, lvs, parasitics,
          electrical, slack, corners, equiv, crossings, macros, bench,
          exceptions, constrained, clocks, sdc, rtl, power, routing,
          gatesim, coverage, ir, drc, mutants
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS vrf_slice: 27 passed; not applicable: frozen, antenna,
          rebuilt, levels, goals, faults, record

The slice is signed off. Its record check was not compared in this run,
because the run itself wrote the figures; a run without ``--record`` has not
been made since.

5. Run under make signoff
-------------------------

``make signoff SIGNOFF_JOBS=10`` on a fresh clone of commit 777b703, with an
empty build folder, rebuilt the slice from synthesis to its views (the same
netlist, LEF, Liberty and DEF as before) and ran the whole sign-off of the
slice without ``--record``, in 24 minutes::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS vrf_slice: 27 passed; not applicable: lock, frozen, antenna,
          rebuilt, levels, goals, faults

The record check now passes against runs/signoff.csv. The lock check was not
applicable there, because the clone has no locked limits beside it; the
limits that it would compare are the same files.
