.. ============================================================================
.. slice_m4_wires.rst : M4 wires over the banks' supply pins
.. ============================================================================

Lane Slice: M4 Wires over the Bank Supply Pins
==============================================

1. Cause
--------

The top's DRC reported 2,780 markers of rule M4.W.3, all on the M4 supply
pins of the banks inside the slices. The slice's grid connects each pin to
its M5 straps with M4-M5 vias, whose M4 pads are 216 x 96 nm. Over a drawn
pin the pads merge into the pin's metal, which is why the slice's own DRC
passes. The banks have no layout, and at the top the command does not draw
the pins of a black box placed inside a slice, so each pad stands alone. M4.W.3
flags a shape of 48 to 480 nm (an even multiple of the 24 nm minimum) that is
shorter than 481 nm, so every pad breaks it.

2. Fix
------

The slice's grid script (flow/scripts/slice_pdn.tcl) draws an M4 wire of the
pin's own net over each M4 supply pin of every bank, 8.16 um long, cut to the
bank's M4 obstruction (bank x from 0.100 to 8.260 um). The pads lie inside it
and merge into it. A first version covered the pin's whole length from
x = 0.048 um, 24 nm from the ends of the slice's wires to the bank's signal
pins, and without the bank drawn gave 832 markers of M4.S.2 and about 1,480
more of M4.S.3, so the wires stop at the obstruction.

3. Results
----------

The M4 rules were checked on the slice's GDS with the bank cells empty, as the
top sees them, by a scratch KLayout script of the M4 section of the kit's
deck, before and after the change (slice build of commit 92b823d). The counts
are marker edges.

==============================  ==========  =========
M4 rule, slice without banks    Before      After
==============================  ==========  =========
M4.W.3                          5,190       0
M4.W.1, W.2, W.5, S.1, S.2      0           0
M4.S.3 / S.4 / S.5 (not judged  73 / 45 /   82 / 46 /
at sign-off)                    3,110       3,404
==============================  ==========  =========

The same script on the whole top GDS rebuilt on the new slice found no
M4.W.3 edge, against 41,520 on the old one. The slice's own sign-off of the
layout groups (placement, macros, grid, routing, antenna, IR drop, power,
DRC, LVS, slack, electrical) passed with the change, with the figures given
in the following table.

==========================  ==============  ==============
Slice figure                Before          After
==========================  ==============  ==============
Setup slack, slow corner    +40.8 ps        +41.3 ps
Hold slack, fast corner     +18.9 ps        +19.5 ps
Static IR drop              0.213%          0.213%
==========================  ==============  ==============

The sign-off command's top DRC with the change was started on that build and
stopped unfinished. The closing run judges DRC at both levels and both
revisions (runs/release_1_0.rst). The stand-in check of the bank-pin markers
(scripts/drc_bank_pins.py) is removed, since no such marker is left to hold.
