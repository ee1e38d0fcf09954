.. ============================================================================
.. slice_layout_01_pin_access.rst : router violations at the east bank pins
.. ============================================================================

Slice Layout 1: Pin Access of the East Banks
============================================

1. Run
------

The slice was taken through the router for the first time, on the core of
76.896 x 166.320 um that the width setting of 77 um gives. The flow reached
detailed routing and stopped in the final report, because extraction refused
the shorted layout.

2. Reports
----------

The router ended with 1,350 violations, whose count had stopped falling
after six rounds, and extraction then found 328 shorts and kept no
parasitics. Every violation but seven lay within 0.1 um of x = 69.6 um, the pin edge of
the east column of banks. The following table gives the violations by kind.

===========================  =====  =======
Violation                    Layer  Count
===========================  =====  =======
Metal spacing                M4     737
Short                        M4     312
End-of-line keep-out         M4     222
End-of-line keep-out         M5     24
Short                        M5     16
Others                       M2-V5  39
===========================  =====  =======

3. Cause and fix
----------------

The bank's pins are 0.024 um squares on M4, 0.144 um apart along one edge.
In the east column (orientation R0) the M5 track at x = 69.612 um runs
through every pin, and the router reached the pins by vias to that track.
The M5 stubs of neighbouring pins then overlapped. In the west column the
track does not meet the pins.

An M5 obstruction now covers 0.1 um on each side of every bank's pin edge
(flow/scripts/slice_macros.tcl), so the pins leave on M4 into the halo.

4. Result
---------

The same netlist routed with no violation. The figures are given in the
following table.

=============================  ==========  ==========
Figure                         Before      After
=============================  ==========  ==========
Router violations              1,350       0
Extraction                     refused     done
=============================  ==========  ==========
