.. ============================================================================
.. top_density.rst : spine band height from the channel-density check
.. ============================================================================

Top Layout: Spine Band Height
=============================

1. Run
------

The top was placed with stand-in views of the routed slice (79.1 x 170.6 um)
and held to scripts/channel_density.tcl (``make top-density``) on the placed
database. The check counts the signals that cross each vertical cut of the
band, a buffered signal once through its repeaters, and requires the band's
usable horizontal tracks on M2, M4 and M6 to exceed the densest cut by a
third, after the density bound of "Nearly Optimal Algorithms and Bounds for
Multilayer Channel Routing" (Section 1).

2. Cause
--------

At the planned band of 75 um the check failed in every placement tried.
About 1,070 of the signals at the densest cut are network data, close to the
1,024 that the specification estimated, but about 1,100 are control wiring
around the centre (candidates, pass entries, settings, the window and the
selector) against the 400 that it allowed. Guiding the switch columns above
their slices did not lower the count: the mapping put 1,280 data nets across
the cuts next to the middle one, and fences pushed the centre's gates out
around the box edges.

The results are given in the following table (placement noise is about 100
signals).

=====================================  ========  ==============  ==========  ======
Placement                              Band      Densest cut     Needed /    Result
                                       (um)      (signals)       usable
=====================================  ========  ==============  ==========  ======
No fences                              75.06     2,027           2,703 /     FAIL
                                                                 2,007
Switch columns above their slices      75.06     2,148           2,864 /     FAIL
                                                                 2,007
Switch columns above their slices      112.05    2,094           2,792 /     PASS
                                                                 2,997
Inner stages at the centre             75.06     2,152           2,870 /     FAIL
                                                                 2,007
Inner stages at the centre             116.10    2,238           2,984 /     PASS
                                                                 3,104
Band cut to 60 um (failing input)      60        2,038           2,718 /     FAIL
                                                                 1,606
Wider slice, gates cloned (5137f49)    116.10    2,365           3,154 /     FAIL
                                                                 3,104
Wider slice, gates cloned (5137f49)    120.15    2,341           3,122 /     PASS
                                                                 3,215
=====================================  ========  ==============  ==========  ======

The last two rows are the top of release 1.1's outline (slice of 92.016 x
164.160 um, top 869.184 um wide), placed by the flow of commit 5137f49 with
its band settings, and held to ``make top-density`` on the placed database.
At 116 um the densest cut, at the band's centre over the pass selector, was
50 tracks short of its reserve, so the band was raised to 120 um.

3. Fix
------

The band is 116 um, with stages 3 to 5 of the network in the two middle
columns, which halves the longest network link and met timing at placement
where the other mapping missed by 160 to 290 ps. The die grows from the
planned 690 x 235 um to 765.5 x 298.4 um, 2.57 times as wide as tall rather
than about three.

Not run: a placement with the control wiring split per half of the spine,
which could lower the band again.
