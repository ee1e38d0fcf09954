=====================================
Ovalle-VRF Integration Datasheet
=====================================

1. Design
=========

``vrf_top`` is the permuting vector register file of one vector core, in ASAP7
at 1.0 GHz. It contains eight instances of the hardened lane slice
``vrf_slice`` (``u_slice0`` to ``u_slice7``) in one row along its south edge,
under a spine band that holds the inner network stages, the pass selector, the
command queue and the APB registers. Each slice contains eight banks of the
kit's 128 x 64 register-file macro. The ports and their behaviour are given in
"Ovalle-VRF Interface Specification", and the architecture in "Ovalle-VRF
Specification".

Both revisions ship. Revision A is the frozen RTL of commit d28ba02, and
revision B is revision A with two functional ECOs made on its routed databases
(section 9). Each level and revision is handed over as the views listed in the
following table, all written by ``make`` under the build folder.

==========  ========  ===================================  ====================================================
Level       Revision  Make targets                         Views
==========  ========  ===================================  ====================================================
vrf_slice   A         ``slice-final``, ``slice-views``     routed database, GDS, LEF, Liberty (slow, typical,
                                                           fast), netlist, SPEF, SDC
vrf_slice   B         ``slice-revb-gds``,                  the same set, from the ECO on revision A's database
                      ``slice-revb-views``
vrf_top     A         ``top-final``, ``top-gds``           routed database, DEF, GDS, netlist, SPEF, SDC
vrf_top     B         ``top-revb-gds``                     the same set, on the slices' revision B views and GDS
==========  ========  ===================================  ====================================================

The banks have no layout of their own. Their cells in the merged GDS are
empty, and the chip must supply the bank layout under the cell name
``fakeregfile_128x64``.

Figures that depend on the outline, the placement or the routing stand in the
tables marked "Layout figures", each with the run that made it. Unless a table
says otherwise, that run is the clean build of commit 5aed7ed: both levels to
GDS, revision B of both, the views, the whole sign-off runs of all four
configurations and the project's checks. The constraints and flow settings of
that commit are the ones described here.

2. Outline and Orientation
==========================

Both levels have their origin at the lower-left corner of the die, with x
to the east and y to the north. Each slice is placed in R0, so its south edge
faces the south edge of the top. Inside each slice the west column of banks is
mirrored (MY) and the east column is in R0, so that the bank pins of both
columns face the central strip.

The layout figures of the outline are given in the following table (run: clean
build of commit 5aed7ed; revisions A and B are equal, as the frozen outline
check of each revision B sign-off requires).

Layout figures: outline
-----------------------

===========================  ==============================  ==============================
Item                         vrf_slice                       vrf_top
===========================  ==============================  ==============================
Die (um)                     79.056 x 170.640                765.504 x 298.350
Core (um)                    1.080 to 77.976,                1.080 to 764.424,
                             1.080 to 169.560                1.080 to 297.270
Die area (um2)               13,490.1                        228,388.1
Orientation in the chip      R0 in vrf_top                   set by the chip
Slice origin in vrf_top      x = 30.240 + 89.424 s,          --
                             y = 5.400 (s = 0 to 7)
Channel between slices       --                              10.368 um
Spine band                   --                              116.1 um high, full width
Banks, west column (MY)      x 1.080 to 9.440,               --
                             y 17.280 + 33.6 k, k = 0 to 3
Banks, east column (R0)      x 69.606 to 77.966, y as west   --
Signal layers                M2 to M6                        M2 to M7
Supply layers at the edge    M6 pins                         M9 pins, M8 and M9 mesh
===========================  ==============================  ==============================

The slices are therefore placed at x = 30.240, 119.664, 209.088, 298.512,
387.936, 477.360, 566.784 and 656.208 um. The top uses every layer up to M9,
signals up to M7 and the supply mesh on M8 and M9, so no routing layer of the
chip is free over it.

3. Pin Map
==========

3.1 South Edge
--------------

Every wide port of the top stands on the south edge on M5, in the order of the
vector pipe block: lanes 0 to 7 from west to east, and within each lane the
ports ``rd0``, ``rd1``, ``rd2``, ``wb0`` and ``wb1``. The signals of each port
follow in the order of the lane port table of the interface specification
(section 2.1), each bus LSB first. The command port follows lane 7 at the east
end, in the order ``cmd_valid``, ``cmd_ready``, ``cmd_op``, ``cmd_vd``,
``cmd_vs``, ``cmd_vi``, ``cmd_vl``, ``cmd_stride``, ``cmd_offset``,
``cmd_nf``, ``cmd_tag``, ``cmd_done`` and ``cmd_done_tag``.

Each lane pin of the top stands exactly under the slice pin that its net
reaches, so the lane pin map of the top is the slice's own map shifted by the
slice's origin. Within a group of pins the pitch is 0.096 um (two M5 tracks).
Every 1.35 um the slice leaves a gap of 0.672 or 0.720 um for its own M5
supply straps, and the top puts its south-margin M5 straps in every second gap.
The pin shapes are 0.024 um wide and 0.084 um deep.

The layout figures of the south edge are given in the following table (run:
clean build of commit 5aed7ed, both revisions equal).

Layout figures: south edge
--------------------------

=====================  =======  ====================  ====================  ===========
Pins                   Count    x, first pin (um)     x, last pin (um)      Pitch (um)
=====================  =======  ====================  ====================  ===========
Lane l of the top      383      35.964 + 89.424 l     103.548 + 89.424 l    0.096
Command port           57       739.452               760.956               0.384
Slice lane pins        383      5.724                 73.308                0.096
(``rd0`` to ``wb1``)
Slice ``rd0``          77       5.724                 19.212                0.096
Slice ``rd1``          77       19.308                32.796                0.096
Slice ``rd2``          77       32.892                46.332                0.096
Slice ``wb0``          76       46.428                59.820                0.096
Slice ``wb1``          76       59.916                73.308                0.096
=====================  =======  ====================  ====================  ===========

3.2 West Edge
-------------

APB, the resets, the test controls and the scan ports stand on the west edge
on M6. From south to north they run: ``scan_out[39]`` down to ``scan_out[0]``,
``scan_in[39]`` down to ``scan_in[0]``, then ``scan_en``, ``test_mode``,
``vrst_n``, ``apb_pslverr``, ``apb_pready``, ``apb_prdata[31:0]`` (MSB
first), ``apb_pwdata[31:0]`` (MSB first), ``apb_paddr[11:0]`` (MSB first),
``apb_pwrite``, ``apb_penable``, ``apb_psel``, ``prst_n`` and ``pclk``.

The layout figures of the west edge are given in the following table (run:
clean build of commit 5aed7ed, both revisions equal).

Layout figures: west edge
-------------------------

=================================  =======  =============  =============  ===========
Pins                               Count    y, lowest      y, highest     Pitch (um)
=================================  =======  =============  =============  ===========
``scan_out``                       40       16.528         88.912         1.856
``scan_in``                        40       90.768         163.152        1.856
``scan_en``, ``test_mode``,        3        183.184        185.744        1.280
``vrst_n``
APB                                81       187.024        289.424        1.280
``prst_n``, ``pclk``               2        290.704        291.984        1.280
=================================  =======  =============  =============  ===========

3.3 Clock Entry
---------------

``vclk`` enters the top on M7 at the centre of the north edge (x = 382.736 um,
y = 298.350 um in the run above). It is the top's only north-edge pin.
``pclk`` enters on the west edge with APB (section 3.2). Inside the top, each
slice's ``vclk`` pin stands on M5 at the centre of the slice's north edge
(x = 39.516 um in slice coordinates), next to its ``rst_n``, ``slice_id``,
``scan_en``, ``scan_in`` and ``scan_out`` pins. No signal port of either level
stands on the east edge.

4. Abutment and Port Budgets
============================

The vector pipes abut the south edge, pipe l under slice l, and drive and
receive the lane ports straight at the pins. The vector control unit sits
farther off to the east and reaches the command port at the east end of the
south edge. APB comes from the west. Every port of the top has its own buffer
next to the pin, which the flow holds in place.

The budgets are given in the following table. Each delay is the part of the
cycle used outside the top. It counts from the mean clock arrival at the top's
own registers on port paths, so the budgets assume that the pipes' and the
control unit's registers see ``vclk`` at that arrival (section 5.3 gives the
figure).

============================  ========  ===============  ===============  ===========  ==========
Ports                         Clock     Input delay      Output delay     Driver       Load
                                        (max, min)       (max, min)
============================  ========  ===============  ===============  ===========  ==========
Lane ports                    vclk      380 ps, 0        380 ps, 0        BUFx4        3 fF
Command port                  vclk      500 ps, 0        500 ps, 0        BUFx4        10 fF
APB                           pclk      5 ns, 0          5 ns, 0          BUFx4        10 fF
``scan_en``, ``test_mode``    vclk      500 ps, 0        --               BUFx4        --
Scan data, shift              vclk or   4 ns, 0          4 ns, 0          BUFx4        10 fF
                              pclk
============================  ========  ===============  ===============  ===========  ==========

Scan bit 39 is timed on ``pclk`` and bits 0 to 38 on ``vclk``. Outside
scan shift the setup checks of the scan ports are cut, since they carry no
functional data there. ``vrst_n`` and ``prst_n`` are asynchronous and reach
only their synchronizers. Their paths are bounded to 1 ns and have no hold
check, and the pclk and vclk crossings are bounded the same way.

Inside the top each slice meets budgets of its own, which follow from those of
the top: 460 ps on its lane ports (380 ps plus 80 ps for the top's port buffer
and wire), 500 ps on its network ports, 700 ps on ``net_pass_ready`` and
``net_out_data``, and -30 ps of hold on its lane inputs once the clock tree is
built. They matter to the chip only through the slice's timing views.

The results at the budgets are given in the following table, from the whole
sign-off runs of the run above (worst slack over every endpoint, setup at SS
and hold at FF, mode func unless noted) and from flat timing of the top with
its eight routed slices.

Layout figures: timing at the budgets
-------------------------------------

==============================  ============  ============  ============  ============
Figure                          Slice A       Slice B       Top A         Top B
==============================  ============  ============  ============  ============
Setup, SS                       +40.8 ps      +11.9 ps      +10.7 ps      +10.3 ps
Hold, FF                        +18.9 ps      +15.8 ps      +2.0 ps       +1.9 ps
Setup, SS, mode shift           +4.62 ns      +4.62 ns      +94.4 ps      +93.3 ps
Flat timing, setup, slow        --            --            +0.1 ps       +0.6 ps
Flat timing, hold, fast         --            --            +7.3 ps       +7.5 ps
Timed endpoints                 28,190        28,246        61,165        61,165
==============================  ============  ============  ============  ============

The top's worst setup path in mode shift runs from ``prst_n``, which
bypasses its synchronizer in test mode, to the APB logic against the 1 ns
bound of the reset inputs.

5. Clocks
=========

5.1 Clocks and Modes
--------------------

The clocks are given in the following table. ``vclk`` and ``pclk`` are
asynchronous to each other. Setup uncertainty is 30 ps and hold uncertainty
8 ps on both, with 5% derates on cells and wires and 10% on the banks.

==========  ===========  ==============  ================  ============================
Clock       Function     Scan shift      Port              Domain
==========  ===========  ==============  ================  ============================
vclk        1.0 GHz      100 MHz         ``vclk``, M7,     slices, network, command
                                         north edge        queue, vclk side of the APB
                                                           registers
pclk        100 MHz      100 MHz         ``pclk``, M6,     APB logic
                                         west edge
==========  ===========  ==============  ================  ============================

Scan shift uses the same clock trees as functional operation, so insertion
delay and skew are the same in both modes.

5.2 Structure
-------------

``vclk`` runs from its pin on a balanced trunk along the spine band, which
splits at the centre, the quarter points and the eighth points and ends at each
slice's ``vclk`` pin. Each slice builds its own tree, and the banks' clock pins
are joined to it at the nearest leaf buffer. The top's own registers are
balanced to the slices' clock pins plus the insertion delay of the slice view.
The slice's Liberty views carry its internal clock latency, so the top and the
chip time the slice through them. On the routed top the top's registers run
ahead of the slices' registers: at SS their mean arrival is 538.7 ps, against
about 390 ps at the slices' clock pins plus 223.6 ps inside the slice
(section 5.3). Sign-off times every path between the two through the views,
and flat timing times them through the routed slices, and both pass.

5.3 Insertion Delay and Skew at the Port Registers
--------------------------------------------------

The figures below are interim. They were read in a timing session outside the
project's scripts, on the routed databases of the clean build of commit
5aed7ed (``6_final.odb`` and ``6_final.spef`` of each level and revision, the
top with the slices' Liberty views of the same revision), with the
constraints of that commit in mode func and propagated clocks, one corner per
session. A project script will replace them.

Arrival is the clock arrival at a register's clock pin, midway between the
early and the late arrival, with the derates of the constraints. A port
register is a register reached from a data input port or reaching an output
port. Spread is the highest arrival less the lowest, and the deviation is the
largest distance from the mean of the port registers. At the top, the slices'
registers are inside their views and are not counted, and the lane ports
reach only slice pins, so the top's port registers are those of the command
port, APB, scan and the reset inputs.

Layout figures: clock arrival (interim, clean build of commit 5aed7ed)
-----------------------------------------------------------------------

==========  =====  ======  ================  ===============  =====  ================  ===============  ==========
Level       Clock  Corner  All registers:    Range (spread)   Port   Port registers:   Range (spread)   Deviation
                           count, mean (ps)  (ps)             regs   mean (ps)         (ps)             (ps)
==========  =====  ======  ================  ===============  =====  ================  ===============  ==========
Slice A     vclk   SS      6,465, 223.6      212.0 to 238.1   3,270  222.0             212.0 to 237.5   15.6
                                             (26.0)                                    (25.5)
Slice A     vclk   TT      6,465, 165.5      156.7 to 175.7   3,270  164.3             156.7 to 175.4   11.0
                                             (19.0)                                    (18.7)
Slice A     vclk   FF      6,465, 134.1      126.2 to 142.8   3,270  133.2             126.2 to 141.8   8.6
                                             (16.6)                                    (15.6)
Slice B     vclk   SS      6,479, 223.9      212.2 to 238.2   3,277  222.2             212.2 to 237.7   15.5
                                             (26.0)                                    (25.5)
Slice B     vclk   TT      6,479, 165.7      156.8 to 175.8   3,277  164.5             156.8 to 175.5   10.9
                                             (19.0)                                    (18.7)
Slice B     vclk   FF      6,479, 134.3      126.3 to 142.9   3,277  133.3             126.3 to 141.9   8.5
                                             (16.6)                                    (15.6)
Top A       vclk   SS      12,667, 538.7     493.0 to 693.9   225    526.9             513.1 to 536.4   13.8
                                             (200.9)                                   (23.3)
Top A       vclk   TT      12,667, 381.4     347.0 to 474.3   225    379.9             370.4 to 382.9   9.5
                                             (127.3)                                   (12.5)
Top A       vclk   FF      12,667, 292.6     264.6 to 362.9   225    296.4             286.9 to 298.5   9.5
                                             (98.3)                                    (11.6)
Top A       pclk   SS      46, 350.8         344.2 to 360.6   41     350.2             344.2 to 360.6   10.4
                                             (16.4)                                    (16.4)
Top A       pclk   TT      46, 260.9         254.7 to 268.3   41     260.3             254.7 to 268.3   8.0
                                             (13.6)                                    (13.6)
Top A       pclk   FF      46, 207.6         202.0 to 213.5   41     207.0             202.0 to 213.5   6.5
                                             (11.6)                                    (11.6)
Top B       vclk   SS      12,667, 538.8     493.7 to 693.7   225    527.3             513.0 to 536.4   14.3
                                             (200.1)                                   (23.4)
Top B       vclk   TT      12,667, 381.4     347.5 to 474.2   225    380.2             370.4 to 382.9   9.8
                                             (126.8)                                   (12.5)
Top B       vclk   FF      12,667, 292.6     265.0 to 362.9   225    296.7             287.0 to 298.7   9.7
                                             (97.9)                                    (11.7)
Top B       pclk   SS      46, 350.8         344.8 to 360.7   41     350.3             344.8 to 360.7   10.3
                                             (15.8)                                    (15.8)
Top B       pclk   TT      46, 261.0         255.1 to 268.3   41     260.4             255.1 to 268.3   8.0
                                             (13.2)                                    (13.2)
Top B       pclk   FF      46, 207.7         202.3 to 213.6   41     207.0             202.3 to 213.6   6.5
                                             (11.3)                                    (11.3)
==========  =====  ======  ================  ===============  =====  ================  ===============  ==========

The same sessions read the arrivals at the clock pins of the blocks inside
each level, given in the following table (ps, midway between early and late).
The banks' figures rest on their typical-only view and are estimates.

==========================================  ================  ================  ================
Pins                                        SS                TT                FF
==========================================  ================  ================  ================
Slices' ``vclk`` pins in top A              385.5 to 396.2    287.1 to 295.2    230.4 to 236.9
Slices' ``vclk`` pins in top B              385.4 to 396.1    287.1 to 295.1    230.3 to 236.8
Banks' ``rclk`` and ``wclk`` in slice A     209.1 to 240.9    153.1 to 173.9    123.0 to 137.6
(estimate)
Banks' ``rclk`` and ``wclk`` in slice B     209.4 to 241.1    153.2 to 174.1    123.1 to 137.7
(estimate)
==========================================  ================  ================  ================

The sign-off command's own clocks check, in the whole runs of the same build,
holds the port registers of every level to 50 ps of their mean on vclk and
500 ps on pclk, and passes at every corner. It counts a slightly different set
of port registers (209 on vclk and 39 on pclk at the top), so its figures are
close to, but not the same as, those above. They are given in the following
table.

==========  ===========================  ===========================  ===========================
Level       SS                           TT                           FF
==========  ===========================  ===========================  ===========================
Slice A     13.3 ps, mean 222.0 ps       9.7 ps, mean 165.1 ps        8.3 ps, mean 134.4 ps
Slice B     13.2 ps, mean 222.4 ps       9.7 ps, mean 165.4 ps        8.3 ps, mean 134.6 ps
Top A vclk  19.6 ps, mean 538.1 ps       6.5 ps, mean 381.5 ps        9.3 ps, mean 293.3 ps
Top A pclk  12.3 ps, mean 351.6 ps       9.4 ps, mean 262.0 ps        7.8 ps, mean 208.7 ps
Top B vclk  19.3 ps, mean 538.0 ps       6.3 ps, mean 381.5 ps        9.5 ps, mean 293.3 ps
Top B pclk  12.1 ps, mean 351.8 ps       9.3 ps, mean 262.2 ps        7.7 ps, mean 208.8 ps
==========  ===========================  ===========================  ===========================

6. Resets
=========

The top has two reset inputs, both active low and asynchronous to both
clocks. Each asserts at once into its synchronizer and is released through
it. The slice's ``rst_n`` is synchronous and driven by the top's reset
pipeline, so the chip never drives it. The resets are given in the following
table.

==========  ==========  ===================  ===============================================
Reset       Clock       Minimum length       Effect
==========  ==========  ===================  ===============================================
``vrst_n``  vclk        64 vclk cycles       Clears the lane ports, the command queue, every
                                             command in flight, the network and the vclk
                                             registers. The banks are not cleared
``prst_n``  pclk        8 pclk cycles        Clears the APB logic and the pclk side of the
                                             register handshake
==========  ==========  ===================  ===============================================

Both lengths hold with both clocks running. The resets may be asserted alone
or together and released in any order. The times seen at the ports are given
in the following table, in edges of the clock named after the reset changes.

================================================  ========================================
Event                                             Edge
================================================  ========================================
Every lane ``ready`` and ``cmd_ready`` low        7th vclk edge after ``vrst_n`` falls, at
                                                  the latest
``rvalid`` and ``cmd_done`` stay low              from the 8th vclk edge after ``vrst_n``
                                                  falls
Every lane ``ready`` and ``cmd_ready`` high       6th vclk edge after ``vrst_n`` rises, or
                                                  the 7th with a late synchronizer
APB logic cleared                                 3rd pclk edge after ``prst_n`` falls, or
                                                  the 4th
APB logic out of reset                            3rd pclk edge after ``prst_n`` rises, or
                                                  the 4th
================================================  ========================================

With ``test_mode`` high both synchronizers are bypassed, so the resets can be
controlled during scan capture.

7. Supplies
===========

7.1 Pins and Straps
-------------------

The top's supply pins are its M9 straps, ``VDD`` and ``VSS``, fed from bumps.
The chip's bump map must match the feed points of the top's IR drop analysis,
which ``make top-bumps`` writes from the floorplan. Each slice's supply pins
are its M6 straps, on which the top's M7 straps land. The grid is given in
the following table.

=======  ======  ============  ==================================================
Level    Layer   Direction     Straps
=======  ======  ============  ==================================================
Slice    M1, M2  horizontal    rails on every row (0.27 um)
Slice    M5      vertical      0.120 um, a VDD and VSS pair every 2.7 um, and
                               over each bank 0.216 um, a pair every 2.16 um
Slice    M6      horizontal    0.288 um, a pair every 5.4 um (the supply pins)
Top      M5, M6  both          0.120 um (M5) and 0.288 um (M6), a pair every
                               10.8 um in the band and the ends; M5 straps in
                               every second gap of the lane pins and one VSS M6
                               strap in the south margin
Top      M7      vertical      0.544 um, a pair every 10.8 um, landing on the
                               slices' M6 pins
Top      M8      horizontal    2.0 um, a pair every 6 um
Top      M9      vertical      2.0 um, a pair every 10 um (the supply pins)
=======  ======  ============  ==================================================

The layout figures of the supply pins are given in the following table (run:
clean build of commit 5aed7ed, both revisions equal).

Layout figures: supply pins and bumps
-------------------------------------

============================  ==============================================================
Item                          Figure
============================  ==============================================================
Top, M9 pins                  77 VDD and 76 VSS straps over the full height, 2.0 um wide,
                              VDD centred at x = 3.08 + 10 k um, VSS at x = 8.08 + 10 k um
Top, bumps                    50 um pitch per rail, the rails staggered by 25 um; 90 VDD and
                              75 VSS bump sites of four feed points each (360 and 300 points)
Slice, M6 pins                31 VDD and 31 VSS straps, 0.288 um wide, VDD centred at
                              y = 3.78 + 5.4 k um, VSS at y = 6.48 + 5.4 k um
============================  ==============================================================

7.2 IR Drop
-----------

Static IR drop is limited to 3% of the supply per rail, shared between the
levels because their drops add: 0.8% for the slice (5.6 mV at 0.7 V) and 2.2%
for the top (15.4 mV). Both shares assume 2.0 mW for each bank. The slice is
analysed with ideal supplies at its M6 pins, and the top with ideal supplies at
its bump feed points, with each slice counted at the power of its own run. The
results are given in the following table, from the whole sign-off runs of the
run above. Every figure rests on the bank's power, which is only what its
typical-only view and the 2.0 mW assumption state, so all of them are
estimates.

Layout figures: IR drop and power (estimates)
---------------------------------------------

==========================  ================  ================  ================  ================
Figure                      Slice A           Slice B           Top A             Top B
==========================  ================  ================  ================  ================
Worst drop, VDD             0.21%, 1.49 mV    0.21%, 1.49 mV    1.34%, 9.39 mV    1.34%, 9.39 mV
Worst drop, VSS             0.21%, 1.45 mV    0.21%, 1.45 mV    1.46%, 10.2 mV    1.46%, 10.2 mV
Share                       0.8%              0.8%              2.2%              2.2%
Power, workload, TT         65.6 mW           65.7 mW           547.5 mW          548.4 mW
==========================  ================  ================  ================  ================

The two levels together drop at most 1.67% of the supply, against 3%.

8. Scan
=======

Every flop except the first flop of each synchronizer is a scan flop, and
every clock gate opens while ``scan_en`` is high. The test signals are used as
given in the following table. Both clocks run at 10 ns while shifting.

===============  ===================  ===============================================
Signal           Functional           Test
===============  ===================  ===============================================
``scan_en``      low                  high while shifting; also opens every clock
                                      gate
``test_mode``    low                  high; the reset synchronizers are bypassed
``scan_in``,     ignored, outputs     chain data, one bit per chain
``scan_out``     undefined
===============  ===================  ===============================================

The chains are given in the following table. A chain holds at most 2,000
flops and stays in one clock domain. The scan flop of the kit has an inverting
output, so a chain can invert the data that it shifts. Test patterns must
follow the netlist of the revision that is tested.

===================  ======  ======================================  ====================
Scan bits            Clock   Chains                                  Flops per chain
===================  ======  ======================================  ====================
4 s + c (0 to 31)    vclk    chain c (0 to 3) of slice s             about 1,620
32 to 38             vclk    the top's own vclk chains               at most 2,000
39                   pclk    the APB logic                           43
===================  ======  ======================================  ====================

The flop counts depend on the netlist of each revision and are given in the
following table, from the scan flush of the project's checks (run records "Top:
First Whole Sign-off Run", section 5, and "Top Revision B: Retry Priority
ECO", section 7, clean build of commit 5aed7ed).

Layout figures: scan flops
--------------------------

======================  ============  ============
Figure                  Revision A    Revision B
======================  ============  ============
Flops in one slice      6,465         6,479
Flops in the top        12,708        12,708
Flops in all 40 chains  64,428        64,540
======================  ============  ============

The 14 flops by which the slice's revision B is larger are the restored
registers of the ECO (section 9.2).

9. Revisions
============

9.1 Changes
-----------

The two revisions have the same ports, pins, pin order, outline, clock tree and
supply grid. The sign-off command's frozen check holds each revision B to
those of revision A. The changes are given in the following table.

==============  ======  ====================================  ====================================
Change          Level   Revision A                            Revision B
==============  ======  ====================================  ====================================
Segment mask    slice   a segment read past vl reads the      the read is masked at the bank and
                        bank and writes element src mod 256   zero is written
Retry priority  top     new slots of the pass selector rank   retried slots rank ahead of new
                        ahead of retried ones                 ones, so no gather element starves
==============  ======  ====================================  ====================================

At the ports, revision B differs only in the data that a segment permute with
sources past vl writes, and in the order in which the pass selector admits
competing elements, which changes pass timing but not the results. No port,
register address or reset value changes. The registers that change are given
in the following table.

======  ==========================================================  ==================================
Level   Registers                                                   Change
======  ==========================================================  ==================================
Slice   14 registers of bit 8 of the address generator's source     added, on the clock leaves and
        path (``u_addr_gen``)                                       scan chains of their bit 7
Slice   candidate zero flags (``u_addr_gen.cand_zero[1:0]``)        new next-state logic
Top     608 registers of the pass selector (``bank_block_q``,       new next-state logic, no register
        ``slice_block_q``, ``bank_one_q``, ``bank_naught_q``,       added
        ``reader_q``, ``zero_ready_q``)
======  ==========================================================  ==================================

The floorplan stage of revision A removed the 14 slice registers, which had
no loads there, so the ECO restores them.

9.2 How Revision B Is Made
--------------------------

Revision B is built by ``make`` from revision A's routed databases, with the
RTL and scripts of revision A unchanged (eco/slice_revb.mk and
eco/top_revb.mk). Each level copies the RTL, applies its patch from eco/ to
the copy and synthesizes it with revision A's script. The gates whose function
differs between the routed revision A netlist and the new netlist form the
patch. They are added to the routed database with every revision A cell
locked, repaired at the slow corner, and routed incrementally, and the flow's
finishing step writes the final database, GDS and views. The top's revision B
contains the slices' revision B. Each revision B is proved equal to its patched
RTL.

The ECO figures are given in the following table (run records "Slice Revision
B: Segment Mask ECO" and "Top Revision B: Retry Priority ECO", section 7, and
the whole sign-off runs of the clean build of commit 5aed7ed).

==========================  ==================  ====================
Figure                      Slice               Top
==========================  ==================  ====================
Cells added                 145                 1,220
Cells removed               9                   492
Cells moved or resized      0                   0
Spare gates used            0                   32
Nets rerouted               349                 3,363
Budget, added or moved      200                 250 (missed)
Sign-off                    SIGNOFF PASS        28 checks pass; DRC
                                                open (section 11)
==========================  ==================  ====================

10. Spare Cells
===============

Each level holds groups of spare gates placed after the first global
placement, each group with a tie-low cell that holds every input of its gates,
and every spare marked do-not-touch. A group contains one or two sets of the
eight kinds NAND2x1, NOR2x1, INVx1, AOI22x1, OAI21x1, XOR2x1, BUFx2 and
NAND3x1 (all RVT). The slice has two large groups beside the address
generator and four small ones in the central strip. The top has four large
groups around the pass selector and one small group above each slice in the
spine band.

``make spare-cells`` lists the spare gates of the four routed databases by
kind and place (scripts/spare_cells.tcl). A gate counts as unconnected while
every input is on its group's tie net and its output drives nothing. It was
run on the clean build of commit 5aed7ed, and gave the following totals::

    spare cells vrf_slice: 64 gates and 6 tie cells in 6 groups, 64 unconnected, 0 used
    spare cells vrf_slice_revb: 64 gates and 6 tie cells in 6 groups, 64 unconnected, 0 used
    spare cells vrf_top: 128 gates and 12 tie cells in 12 groups, 128 unconnected, 0 used
    spare cells vrf_top_revb: 128 gates and 12 tie cells in 12 groups, 96 unconnected, 32 used

The groups of the top's revision B in which spares were used read as follows::

    spare cells vrf_top_revb group 0  centre ( 380.244,  255.707) um   16 gates   10 unconnected  near u_spine.u_selector, tie at (379.998, 255.690)
    spare cells vrf_top_revb group 1  centre ( 388.469,  255.690) um   16 gates    8 unconnected  near u_spine.u_selector, tie at (388.368, 255.150)
    spare cells vrf_top_revb group 2  centre ( 380.383,  259.892) um   16 gates   10 unconnected  near u_spine.u_selector, tie at (379.728, 259.470)
    spare cells vrf_top_revb group 3  centre ( 388.277,  259.757) um   16 gates    8 unconnected  near u_spine.u_selector, tie at (388.206, 259.470)
    spare cells vrf_top_revb group 7  centre ( 338.607,  239.119) um    8 gates    6 unconnected  near u_spine.u_setter, tie at (338.040, 239.490)
    spare cells vrf_top_revb group 8  centre ( 428.639,  239.254) um    8 gates    6 unconnected  near u_spine.u_setter, tie at (427.896, 239.220)

The groups of both levels are given in the following table from the same run.
The place is the centre of the group in the level's own coordinates, and the
module named is the one with the most registers within 8 um. Groups 7 and 8
of the top stand above slices 3 and 4, beside the switch setter.

Layout figures: spare groups (make spare-cells, clean build of commit 5aed7ed)
------------------------------------------------------------------------------

=======  ======  ======================  ==========================  =====  ==============  ==============
Level    Group   Centre (um)             Near                        Gates  Unconnected,    Unconnected,
                                                                            revision A      revision B
=======  ======  ======================  ==========================  =====  ==============  ==============
Slice    0       (28.174, 153.292)       ``u_addr_gen``              16     16              16
Slice    1       (31.965, 153.259)       ``u_addr_gen``              16     16              16
Slice    2       (32.252, 43.335)        ``u_xbar``                  8      8               8
Slice    3       (48.316, 43.335)        ``g_port[3].u_skid``        8      8               8
Slice    4       (32.393, 127.845)       ``u_pass``                  8      8               8
Slice    5       (48.667, 127.642)       ``u_pass``                  8      8               8
Top      0       (380.244, 255.707)      ``u_spine.u_selector``      16     16              10
Top      1       (388.469, 255.690)      ``u_spine.u_selector``      16     16              8
Top      2       (380.383, 259.892)      ``u_spine.u_selector``      16     16              10
Top      3       (388.277, 259.757)      ``u_spine.u_selector``      16     16              8
Top      4       (70.598, 239.389)       band above slice 0          8      8               8
Top      5       (160.238, 239.389)      band above slice 1          8      8               8
Top      6       (249.386, 239.423)      band above slice 2          8      8               8
Top      7       (338.607, 239.119)      ``u_spine.u_setter``        8      8               6
Top      8       (428.639, 239.254)      ``u_spine.u_setter``        8      8               6
Top      9       (517.833, 239.321)      band above slice 5          8      8               8
Top      10      (607.156, 239.355)      band above slice 6          8      8               8
Top      11      (696.688, 239.389)      band above slice 7          8      8               8
=======  ======  ======================  ==========================  =====  ==============  ==============

The count by kind is given in the following table from the same run. Every
slice instance holds the slice's set, so the chip holds 8 x 64 slice spares.

================  =====================  =====================  =====================  =====================
Kind              Slice, placed          Slice, unconnected     Top, placed            Top, unconnected
                                         (A and B)                                     (A / B)
================  =====================  =====================  =====================  =====================
NAND2x1           8                      8                      16                     16 / 10
NOR2x1            8                      8                      16                     16 / 8
INVx1             8                      8                      16                     16 / 6
AOI22x1           8                      8                      16                     16 / 16
OAI21x1           8                      8                      16                     16 / 8
XOR2x1            8                      8                      16                     16 / 16
BUFx2             8                      8                      16                     16 / 16
NAND3x1           8                      8                      16                     16 / 16
All               64                     64                     128                    128 / 96
================  =====================  =====================  =====================  =====================

The slice's ECO placed new cells and used no spare, so all 64 spares of each
slice remain after revision B. The top's ECO took 32 spares, all NAND2x1,
NOR2x1, INVx1 and OAI21x1 around the selector and in the two band groups at
the centre, and leaves 96.

11. Known Limitations
=====================

The following limitations apply to the delivery.

* The top is not signed off. Its one open sign-off item in both revisions is
  DRC rule M4.W.3, 2,780 markers that all lie on the banks' M4 supply pins
  inside the slices, where the sign-off command does not draw the banks of a
  placed block. The project's own check holds every marker to a bank pin. Both
  revisions of the slice are signed off.
* The top's revision B misses the ECO budget: 1,220 cells added against 250,
  and at least 608 gates against under 150. Revision A's RTL folds the class order
  into 608 selector registers as a constant.
* The routed slice is at 50.2% utilization (50.4% in revision B) against 46%,
  and the top is 2.57 times as wide as it is tall, against about three.
* Timing margins are thin at the top: +2.0 ps of hold at FF, and +0.1 ps of
  setup at the slow corner in flat timing (+0.6 ps in revision B).
* A lane read behind a write-back of the same element can wait more than
  6 cycles while permute writes hold the bank.
* The banks have no layout, and their only timing and power view is typical.
  The following figures rest on that view and are estimates: every slack of a
  path that starts or ends at a bank, the arrival at the banks' clock pins
  (section 5.3), the power and IR drop of both levels (section 7.2), and the
  bank read time of about 220 ps on which the lane read pipeline is budgeted.
* The insertion delay and skew figures of section 5.3 are interim, read in a
  timing session outside the project's scripts.
* No LEF or Liberty view of the top is written. The top is handed over as its
  routed database, DEF, GDS, netlist, SPEF and SDC, with the slices' views.
* The outline of both levels is expected to change (the slice to about
  92 x 160 um and the top to about 869 x 288 um), with two RTL changes: lane
  read forwarding in the slice and a retry priority driven from a tie cell at
  the top. Every table marked "Layout figures" will then be replaced from the
  new build.
