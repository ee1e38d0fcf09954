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

3. Outcome
----------

A top of three to one needs more than the wider slice. Its tree must be built
as a trunk across the band, as the slices' own trunk is, and the links of the
inner network need either another register stage or stages 3 to 5 nearer
their columns. Neither was tried in this revision. The outline keeps the
top's width of 765.5 um, and the slice grows taller to meet its routed
utilization of 46% (section 9.2 of the specification), so the top is now
about 2.4 to 1. The aspect ratio stays open in signoff/pending.
