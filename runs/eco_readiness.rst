.. ============================================================================
.. eco_readiness.rst : revision B patches, synthesized against revision A
.. ============================================================================

Revision B Readiness
====================

1. Run
------

Both revision B changes stand as patches in eco/, applied to a copy of the
RTL of commit 42a3b97 and synthesized at the slow corner with the same
script and settings as revision A (mode layout, registers kept, the top with
the slices as black boxes).

============================================  =================================
Patch                                         Change
============================================  =================================
eco/revb_top_retry_priority.patch             RETRY_FIRST from 0 to 1 in the
                                              pass selector
eco/revb_slice_segment_mask.patch             zero flag of a segment candidate
                                              whose 9-bit source is at or past vl
============================================  =================================

2. Results
----------

The counts are given in the following table. A resynthesis also moves logic
that the change does not touch, so the difference is an upper bound of the
patch's own cells. The 9-bit source register that the mask compares is kept
whole in revision A, so the mask adds no flop.

========  ========  ============  ============  ===========  ============
Level     Revision  Cells         Registers     Difference   Limit
========  ========  ============  ============  ===========  ============
Slice     A         18,435        6,479
Slice     B         18,567        6,479         +132         150 gates
Top       A         42,757        11,149
Top       B         42,730        11,149        -27          150 gates
========  ========  ============  ============  ===========  ============

The pass selector loop, revision A, after placement and the clock tree of the
top (slow corner, estimated wires): +57 ps at u_spine.u_selector.bank_one_q.
By the synthesis estimate without buffers the loop reads -43 ps in revision A
and -105 ps in revision B (runs of the selector restructuring, commit
42a3b97), so revision B keeps less margin than revision A. The loop of
revision B has not been placed.

3. Not done
-----------

The patches have not been applied to the routed databases: no ECO script has
run, and the cell counts of a metal-level patch (cells added or moved per
level, against 200 in a slice and 250 at the top) are not measured. The
revision B sign-off configurations do not exist yet.
