.. ============================================================================
.. first_synthesis.rst : cell counts of the first synthesis, network width
.. ============================================================================

First Synthesis and Network Width
=================================

The first synthesis of both levels at the slow corner (0.63 V, 100 C, mode
layout, registers kept) was run on the RTL of commit e1073e0, once at the
planned network width of 16 and once with the package set to a width of 8.
The slice was synthesized alone, and the top with the slice as a black box.

The counts are given in the following table. Cells include registers and
clock gates, and area includes the 64 macros where they are present.

=====================================  ========  ==========  ===========
Build                                  Cells     Registers   Area (um2)
=====================================  ========  ==========  ===========
Slice, width 16                        18,435    6,479       5,392
Top without slices, width 16           42,066    11,040      6,499
Whole design, width 16 (flat)          187,217   63,192      49,810
Whole design, width 8 (flat)           124,533   42,332      38,887
=====================================  ========  ==========  ===========

Decision
--------

The specification plans about 177,000 cells in all. Width 16 comes to
187,217 (6% over) and width 8 to 124,533 (30% under), so the network width
stays at 16 elements per cycle and the throughput target is unchanged.

The top is 42,066 cells against the planned 17,000. Five registered network
stages of 16 x 64 bits (3,072 flops), the settings queue, the candidate FIFOs
and the window account for most of it. The slice is 18,435 cells against the
planned 20,000. Both stay under the size check of 1.5 times the planned cells
in the locked limits (51,000 at the top, 60,000 in the slice).

Timing
------

The synthesis estimate (ideal clocks, wires by fan-out) misses 1.0 ns on two
kinds of path:

* Top: the pass selector loop, 289 ps short. About 450 ps of it is the
  fan-out of the admit decision into the next state of the pairwise block
  matrices. The selector is being restructured.
* Slice: inputs at the lane ports (460 ps budget) into the precomputed
  interlock matrix, 197 ps short by the estimate, 35 ps short after
  placement with ideal clocks.

Not run: placement of either level with these netlists, and any corner
other than the slow one.
