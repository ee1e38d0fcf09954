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

Both revisions ship. Revision A is the RTL frozen at commit 5137f49, and
revision B is revision A with two functional ECOs made on its routed databases
and a third made in metal alone on its routed top (section 9). The ID register
tells them apart: it reads 0x5652_0001 in revision A and 0x5652_0002 in
revision B (bits 7:0 give the revision). Commit 5137f49 restructured the pass control and the pass
selector of the first frozen RTL (commit 9db08e1) for the timing of the launch
path. Their cycles are unchanged, and ``make rtl-change-equiv`` proves both
units equal to the first frozen RTL. Each level and revision is handed over as
the views listed in the following table, all written by ``make`` under the
build folder.

==========  ========  ===================================  ====================================================
Level       Revision  Make targets                         Views
==========  ========  ===================================  ====================================================
vrf_slice   A         ``slice-final``, ``slice-views``     routed database, GDS, LEF, Liberty (slow, typical,
                                                           fast), netlist, SPEF, SDC
vrf_slice   B         ``slice-revb-gds``,                  the same set, from the ECO on revision A's database
                      ``slice-revb-views``
vrf_top     A         ``top-final``, ``top-gds``           routed database, DEF, GDS, netlist, SPEF, SDC
vrf_top     B         ``top-metal-gds``,                   the same set and the Liberty views and abstract,
                      ``top-metal-views``                  from the metal step (section 9.3) on the slices'
                                                           revision B views and GDS
==========  ========  ===================================  ====================================================

Revision B's top is handed over from its metal step. The database that the
metal step starts from (``top-revb-gds``, signed off as ``vrf_top_revb``) is
an intermediate step and is not handed over. ``make views`` gathers the five
configurations under build/views: ``vrf_top_revb_metal`` there is revision
B's top.

The banks have no layout of their own. Their cells in the merged GDS are
empty, and the chip must supply the bank layout under the cell name
``fakeregfile_128x64``.

Figures that depend on the outline, the placement or the routing stand in the
tables marked "Layout figures", each with the run that made it. The current
layouts are those of the build of commit a1d7e06, in which the slices and
revision A's top are as built at commit 618ecb3. They use the floorplan, pin
and grid scripts of the build of commit 1bbf763, whose outline, pin and
supply pin figures are given and are expected to hold. The dies have the
same sizes (slice 92.016 x 164.160 um, top 869.184 x 295.920 um), but their
pin places were not compared with those of that build. The sign-off slack,
clock arrival, IR drop and power figures of sections 4, 5.3 and 7.2 and the
verdicts of section 9 come from the whole sign-off runs of release 1.5
(runs/release_1_5.rst). Flat timing (section 4), ``make port-clocks``
(section 5.3), the scan flops of section 8, the ECO counts of section 9 and
the spare groups of section 10 come from ``make checks``, ``make
port-clocks`` and ``make spare-cells`` on the build of commit a1d7e06.
Where the tables give revision
B's top, the figures are those of its placed-cell step (``vrf_top_revb``)
and hold for its metal step (``vrf_top_revb_metal``) as well, unless a note
says otherwise.

2. Outline and Orientation
==========================

Both levels have their origin at the lower-left corner of the die, with x
to the east and y to the north. Each slice is placed in R0, so its south edge
faces the south edge of the top. Inside each slice the west column of banks is
mirrored (MY) and the east column is in R0, so that the bank pins of both
columns face the central strip.

The layout figures of the outline are given in the following table (run:
the build of commit 1bbf763, read from the routed DEF of each level). The
routed DEFs of revisions A and B have the same die, rows, pins and macro
places, as the frozen outline check of each revision B sign-off requires.

Layout figures: outline
-----------------------

===========================  ==============================  ==============================
Item                         vrf_slice                       vrf_top
===========================  ==============================  ==============================
Die (um)                     92.016 x 164.160                869.184 x 295.920
Core (um)                    1.080 to 90.936,                1.080 to 868.104,
                             1.080 to 163.080                1.080 to 294.840
Die area (um2)               15,105.3                        257,208.9
Aspect ratio                 --                              2.94 to 1
Orientation in the chip      R0 in vrf_top                   set by the chip
Slice origin in vrf_top      x = 30.240 + 102.384 s,         --
                             y = 5.400 (s = 0 to 7)
Channel between slices       --                              10.368 um
Spine band                   --                              120.150 um high, full width,
                                                             y = 174.690 to 294.840
Banks, west column (MY)      x 1.080 to 9.440,               --
                             y 12.960 + 33.6 k, k = 0 to 3
Banks, east column (R0)      x 82.566 to 90.926, y as west   --
Signal layers                M2 to M6                        M2 to M7
Supply layers at the edge    M6 pins                         M9 pins, M8 and M9 mesh
===========================  ==============================  ==============================

The slices are therefore placed at x = 30.240, 132.624, 235.008, 337.392,
439.776, 542.160, 644.544 and 746.928 um. The top uses every layer up to M9,
signals up to M7 and the supply mesh on M8 and M9, so no routing layer of the
chip is free over it.

The project's outline checks on the same build pass: the top's aspect ratio
is 2.94 to 1 against 2.9 to 3.1, every channel is 10.368 um against at most
12 um, and the routed slice is at 45.7% utilization against 46% within one
point.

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
the build of commit 1bbf763, both revisions equal). Each x is the centre of
the pin.

Layout figures: south edge
--------------------------

=====================  =======  ====================  ====================  ===========
Pins                   Count    x, first pin (um)     x, last pin (um)      Pitch (um)
=====================  =======  ====================  ====================  ===========
Lane l of the top      383      42.540 + 102.384 l    110.124 + 102.384 l   0.096
Command port           57       843.132               864.636               0.384
Slice lane pins        383      12.300                79.884                0.096
(``rd0`` to ``wb1``)
Slice ``rd0``          77       12.300                25.788                0.096
Slice ``rd1``          77       25.884                39.372                0.096
Slice ``rd2``          77       39.468                52.956                0.096
Slice ``wb0``          76       53.052                66.396                0.096
Slice ``wb1``          76       66.492                79.884                0.096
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
the build of commit 1bbf763, both revisions equal). Each y is the centre of
the pin. The pins are 0.070 um deep and 0.032 um wide.

Layout figures: west edge
-------------------------

=================================  =======  =============  =============  ===========
Pins                               Count    y, lowest      y, highest     Pitch (um)
=================================  =======  =============  =============  ===========
``scan_out``                       40       15.824         85.712         1.792
``scan_in``                        40       87.504         157.392        1.792
``scan_en``, ``test_mode``,        3        176.016        178.704        1.344
``vrst_n``
APB                                81       180.048        287.568        1.344
``prst_n``, ``pclk``               2        288.912        290.256        1.344
=================================  =======  =============  =============  ===========

3.3 Clock Entry
---------------

``vclk`` enters the top on M7 at the centre of the north edge (x = 434.576 um,
y = 295.920 um in the build of commit 1bbf763). It is the top's only
north-edge pin. ``pclk`` enters on the west edge with APB (section 3.2).
Inside the top, each slice's ``vclk`` pin stands on M5 at the centre of the
slice's north edge (x = 46.044 um in slice coordinates, so x = 76.284 +
102.384 s um in the top), next to its ``rst_n``, ``slice_id``,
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
``scan_en``                   vclk      500 ps, 0        --               BUFx4        --
``test_mode``                 --        static: held     --               --           --
                                        for the whole
                                        of functional
                                        operation and
                                        of a test, not
                                        timed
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
``net_out_data``, 250 ps on ``slice_id``, which the top ties to constants
beside the pins, and -30 ps of hold on its lane inputs once the clock tree is
built. They matter to the chip only through the slice's timing views.

The results at the budgets are given in the following table, from the whole
sign-off runs of release 1.5 (worst slack over every endpoint, setup at SS
and hold at FF, mode func unless noted) and from flat timing of the top with
its eight routed slices (``make checks`` on the build of commit a1d7e06).
Revision B's top is given after its metal step where the two differ.

Layout figures: timing at the budgets
-------------------------------------

==============================  ============  ============  ============  ============
Figure                          Slice A       Slice B       Top A         Top B
==============================  ============  ============  ============  ============
Setup, SS                       +36.4 ps      +27.4 ps      +4.3 ps       +4.2 ps
Hold, FF                        +17.6 ps      +17.6 ps      +4.6 ps       +3.7 ps
Setup, SS, mode shift           +4677.8 ps    +4675.2 ps    +397.4 ps     +227.5 ps
Hold, FF, mode shift            +17.6 ps      +17.6 ps      +4.6 ps       +3.7 ps
Flat timing, setup, slow        as top A      as top B      +8.3 ps       +8.5 ps
Flat timing, hold, fast         as top A      as top B      +14.0 ps      +13.6 ps
Timed endpoints                 35,848        35,918        74,193        74,193
==============================  ============  ============  ============  ============

In mode shift ``scan_en`` itself has +34.9 ps of hold at FF into the slice's
scan flops and +31.1 ps into the top's, and +9.04 ns (slice) and +6.50 ns
(top) of setup at SS.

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

Sign-off times two modes at both levels. Mode func holds ``scan_en`` and
``test_mode`` low. Mode shift runs both clocks in phase at 10 ns and times them
together, holds ``test_mode`` high and leaves ``scan_en`` free, so that the
setup and hold of ``scan_en`` at every scan flop and clock gate test enable are
timed, together with both inputs of each scan mux. ``scan_en`` has 500 ps of
input delay from ``vclk`` and reaches the slices, whose timing views carry its
checks at their pins, and the APB logic on ``pclk``. The tester must drive
``vclk`` and ``pclk`` in phase while shifting.

5.2 Structure
-------------

``vclk`` runs from its pin on a balanced trunk along the spine band, which
splits at the centre, the quarter points and the eighth points and ends at each
slice's ``vclk`` pin. Each slice builds its own tree, and the banks' clock pins
are joined to it at the nearest leaf buffer. The top's own registers are
balanced to the slices' clock pins plus the insertion delay of the slice view.
The slice's Liberty views carry its internal clock latency, so the top and the
chip time the slice through them. The arrivals at the top's registers, at the
slices' clock pins and inside the slice are given in section 5.3. Sign-off
times every path between the top's and the slices' registers through the
views, and flat timing times them through the routed slices.

A clock gate of the top whose registers spread over more than 150 um of the
band is cloned per column after placement. Each clone drives the registers of
its own column and shares the gate's clock, enable and test enable, which
keeps the tree below each gate local. The build of commit 1bbf763 has 13 such
gates with 46 clones.

5.3 Insertion Delay and Skew at the Port Registers
--------------------------------------------------

Arrival is the clock arrival at a register's clock pin, with the derates of
the constraints, in mode func with propagated clocks, one corner per session.
A port register is a register reached from a data input port or reaching an
output port. At the top the slices' registers are inside their views, and the
lane ports reach only slice pins, so the top's port registers are those of
the command port, APB, scan and the reset inputs. A slice register's arrival
at the top is the arrival at the slice's ``vclk`` pin plus the slice's own.

The sign-off command's clocks check holds the port registers of every level
to 50 ps of their mean on vclk (500 ps on pclk and in mode shift). Its
figures in mode func, from the whole runs of release 1.5, are given in the
following table as the mean
arrival and the largest deviation from it.

==========  ========================  ========================  ========================
Level       SS                        TT                        FF
==========  ========================  ========================  ========================
Slice A     284.8, 20.9 ps            202.2, 14.4 ps            156.9, 12.5 ps
Slice B     284.7, 20.9 ps            202.2, 14.4 ps            156.9, 12.5 ps
Top A vclk  579.5, 9.9 ps             415.4, 7.0 ps             322.3, 6.5 ps
Top A pclk  203.9, 4.7 ps             142.7, 2.7 ps             108.0, 2.4 ps
Top B vclk  579.5, 9.9 ps             415.4, 7.0 ps             322.3, 6.5 ps
Top B pclk  203.9, 4.7 ps             142.7, 2.7 ps             108.0, 2.4 ps
==========  ========================  ========================  ========================

``make port-clocks`` measures the same arrivals per port group from the
gathered views and layouts, with the clock ports driven at 40 ps. Its figures
for the current layouts (run on the build of commit a1d7e06) are given
in the following table as the mean arrival and the spread (latest minus
earliest) over the group's registers. The top's lane ports reach no register
of the top, so the top's lane row gives the arrival at the eight slices'
``vclk`` pins. Revision B differs from revision A by at most 0.4 ps.

Layout figures: clock arrival at the port registers
---------------------------------------------------

==========  ===================  ======  ==================  ==================  ==================
Level       Group                Pins    SS (ps)             TT (ps)             FF (ps)
==========  ===================  ======  ==================  ==================  ==================
vrf_slice   lane                 849     263.2, 30.9         191.8, 19.9         149.9, 14.6
vrf_slice   command              192     259.6, 18.9         192.9, 15.1         152.9, 13.0
vrf_slice   pass                 233     260.6, 22.8         192.2, 13.3         151.5, 10.2
vrf_top     lane (slice          8       452.1, 13.3         337.4, 9.9          269.6, 8.0
            ``vclk`` pins)
vrf_top     command              209     573.2, 18.5         416.3, 11.1         325.7, 6.8
vrf_top     APB (pclk)           40      180.1, 9.7          130.7, 5.9          101.0, 3.3
==========  ===================  ======  ==================  ==================  ==================

6. Resets
=========

The top has two reset inputs, both active low and asynchronous to both
clocks. Each passes a two-flop synchronizer on its own clock when it falls and
when it rises, so both clocks must run. The slice's ``rst_n`` is synchronous
and driven by the top's reset pipeline, so the chip never drives it. The
resets are given in the following table.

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
Slice    M4      horizontal    0.096 um, one wire over each M4 supply pin of the
                               banks, so that its via pads are legal where the
                               bank is not drawn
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
the build of commit 1bbf763, both revisions equal, read from the routed DEFs
and the top's bump list).

Layout figures: supply pins and bumps
-------------------------------------

============================  ==============================================================
Item                          Figure
============================  ==============================================================
Top, M9 pins                  87 VDD and 87 VSS straps over the full height, 2.0 um wide,
                              VDD centred at x = 3.08 + 10 k um, VSS at x = 8.08 + 10 k um
Top, bumps                    50 um pitch per rail, the rails staggered by 25 um in x and y;
                              102 VDD bump sites (17 x 6) and 85 VSS bump sites (17 x 5) of
                              four feed points each (408 and 340 points), VDD at x = 13.08 +
                              50 i, y = 26.08 + 50 j um, VSS at x = 38.08 + 50 i, y = 51.08
                              + 50 j um
Slice, M6 pins                30 VDD and 30 VSS straps, 0.288 um wide, VDD centred at
                              y = 3.78 + 5.4 k um, VSS at y = 6.48 + 5.4 k um
Slice, M4 wires over the      352 VDD and 352 VSS wires, 0.096 um wide, over the banks'
banks                         pins at x = 1.180 to 9.340 um (west column) and 82.666 to
                              90.826 um (east column)
============================  ==============================================================

7.2 IR Drop
-----------

Static IR drop is limited to 3% of the supply per rail, shared between the
levels because their drops add: 0.8% for the slice (5.6 mV at 0.7 V) and 2.2%
for the top (15.4 mV). Both shares assume 2.0 mW for each bank. The slice is
analysed with ideal supplies at its M6 pins, and the top with ideal supplies at
its bump feed points, with each slice counted at the power of its own run. The
results are given in the following table, from the whole sign-off runs of
release 1.5 (section 1). Every figure rests on the bank's power, which
is only what its typical-only view and the 2.0 mW assumption state, so all of
them are estimates.

Layout figures: IR drop and power (estimates)
---------------------------------------------

==========================  ================  ================  ================  ================
Figure                      Slice A           Slice B           Top A             Top B
==========================  ================  ================  ================  ================
Worst drop, VDD             0.213% (1.49 mV)  0.213% (1.49 mV)  1.566% (11.0 mV)  1.566% (11.0 mV)
Worst drop, VSS             0.210% (1.47 mV)  0.210% (1.47 mV)  1.582% (11.1 mV)  1.583% (11.1 mV)
Share                       0.8%              0.8%              2.2%              2.2%
Power, workload, TT         65.6 mW           65.7 mW           550.9 mW          550.3 mW
==========================  ================  ================  ================  ================

The top's drop is higher than release 1.0's (1.302% on the old outline) and
stays within its share. Its cause on the new outline was not analysed. A
sign-off run limited to the IR check read 1.207% on the record run's layout.
A run limited to some checks counts the slices at no power (its power check
gives 25.9 mW for the top), which is the likely reason, not checked further.

The worst drops of the two levels together must stay below 3% of the supply.

8. Scan
=======

Every flop except the first flop of each synchronizer is a scan flop, and
every clock gate opens while ``scan_en`` is high. The test signals are used as
given in the following table. Both clocks run in phase at 10 ns while shifting.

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
4 s + c (0 to 31)    vclk    chain c (0 to 3) of slice s             1,668 (revision A), 1,668
                                                                     to 1,680 (revision B)
32 to 38             vclk    the top's own vclk chains               1,805 to 1,810
39                   pclk    the APB logic                           44
===================  ======  ======================================  ====================

The flop counts depend on the netlist of each revision and are given in the
following table, from the scan flush of the project's checks on the build
of commit a1d7e06, which traces every chain through the routed
netlists.

Layout figures: scan flops
--------------------------

======================  ============  ============
Figure                  Revision A    Revision B
======================  ============  ============
Flops in one slice      6,672         6,686
Flops in the top        12,709        12,709
Flops in all 40 chains  66,085        66,197
======================  ============  ============

The 14 flops by which the slice's revision B is larger are the restored
registers of the ECO (section 9.2). They join chains 0 and 1 of each slice (2
in chain 0 and 12 in chain 1). Of all 40 chains only chain 38 inverts, in
both revisions.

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
Revision field  top     ID reads 0x5652_0001                  ID reads 0x5652_0002, made in metal
                                                              (section 9.3)
==============  ======  ====================================  ====================================

At the ports, revision B differs only in the data that a segment permute with
sources past vl writes, in the order in which the pass selector admits
competing elements, which changes pass timing but not the results, and in the
revision field of the ID word, by which software tells the revisions apart. No
port or register address changes, and ID is the only register whose value
differs. The registers that change are given
in the following table.

======  ==========================================================  ==================================
Level   Registers                                                   Change
======  ==========================================================  ==================================
Slice   14 registers of bit 8 of the address generator's source     added, on the clock leaves and
        path (``u_addr_gen``)                                       scan chains of their bit 7
Slice   candidate zero flags (``u_addr_gen.cand_zero[1:0]``)        new next-state logic
Top     none; the class order of the pass selector comes from one   tie-low cell replaced by a tie-high
        tie cell (``u_spine.u_selector.u_class_order``)             cell, no register changed
Top     APB read data bits 0 and 1 (``u_apb_regs.rdata_q[1:0]``)    new next-state logic from three
                                                                    spare gates (metal step)
======  ==========================================================  ==================================

The floorplan stage of revision A removed the 14 slice registers, which had
no loads there, so the ECO restores them.

9.2 How Revision B Is Made
--------------------------

Revision B is made in two steps: a placed-cell ECO of each level on revision
A's routed databases (this section), then a metal step on the top that the
first step gives (section 9.3). Revision B is built by ``make`` from revision
A's routed databases, with the RTL and scripts of revision A unchanged
(eco/slice_revb.mk and eco/top_revb.mk). Each level copies the RTL, applies its patch from eco/ to
the copy and synthesizes it with revision A's script. The gates whose function
differs between the routed revision A netlist and the new netlist form the
patch. At the slice they are added to the routed database with every revision
A cell locked, repaired at the slow corner, and routed incrementally. At the
top the patch is the class order's tie alone, which is rebuilt with the
tie-high master on its own site. The slices' revision B views move the hold
requirement at their pins by a few picoseconds, so the top's hold ECO then
runs again on the new database, and revision A's setup stage after it. The
flow's finishing step writes the final
database, GDS and views. The top's revision B contains the slices' revision
B. Each revision B is proved equal to its patched RTL.

The ECO figures are given in the following table, from the ECO logs and the
cell counts (``make slice-revb-count``, ``make top-revb-count``) on the build
of commit a1d7e06. At the top the count compares the routed DEFs of both
revisions and gives::

    eco count: 1 added, 57 moved, 0 removed, 41 resized, 32 swapped, 0 spares used
    eco count: 90 cells added, moved or swapped (limit 250), 33 gates (limit 149)

==========================  ==================  ====================
Figure                      Slice               Top
==========================  ==================  ====================
Cells added                 84 (70 gates and    1 hold delay cell
                            14 restored flops)
Cells removed               2 (swept            0
                            inverters)
Cells swapped               0                   32 (the tie and 31
                                                delay cells)
Cells resized               0                   41
Cells moved                 0                   57 (legalized beside
                                                resized cells)
Spare gates used            0                   0
Counted against budget      84                  90
Budget, added or moved      200                 250
Sign-off, release 1.5       SIGNOFF PASS        SIGNOFF PASS
==========================  ==================  ====================

9.3 Metal Step of Revision B
----------------------------

The revision field of the ID word is made on revision B's routed top in metal
and vias alone (eco/top_revb_metal.mk). A third copy of the RTL takes
revision B's two patches and eco/revb_top_id.patch, and is synthesized with
revision A's script. The endpoints whose function differs from the routed
revision B netlist are the next state of bits 0 and 1 of the APB read data,
and each is made from spare gate kinds over nets that revision B already
has, checked on its whole truth table (scripts/top_spare_patch.py). Where
several nets carry the function that a spare input needs, the step takes the
nearest one whose wires stay at or below M4, and it stops if a touched net
has wires above M4, because those layers must keep every shape. Bit 0
takes an XOR2 of the ID term and its old next state, and bit 1 a NOR2 and an
INV, which add the ID term. The three gates come from spare group 4, above
slice 0, the group nearest the APB registers (section 10). Their inputs leave
the group's tie net; no cell is added, removed, moved, resized or swapped, and
the clock tree and scan chains are unchanged. The seven touched nets are
routed on M2 to M4 in a session in which every other net is held as special
wiring, and their wires are spliced into the database, so every other net
keeps its wires. The changed layers are M1 (via landings only), V1, M2, V2,
M3, V3 and M4; M5 to M9, V4 to V8 and Pad are unchanged. The flow's finishing
step then writes revision B's final database, GDS and views. The metal step is
proved equal to the patched RTL and signed off as ``vrf_top_revb_metal``, whose
frozen check holds revision B's base layers and the unchanged layers. The
record of the step is "Top Revision B: ID Word in Metal" (runs/).

``make top-metal-count`` compares the final DEFs of both steps and gives,
on the build of commit a1d7e06::

    eco count: 0 added, 0 moved, 0 removed, 0 resized, 0 swapped, 3 spares used
    eco count: 0 cells added, moved or swapped (limit 0), 3 gates (limit 8)

Its whole run of release 1.5 ended SIGNOFF PASS with 30 checks passed: setup +4.2 ps at SS and
hold +3.7 ps at FF in mode func, and the frozen check passed all 17 items.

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

``make spare-cells`` lists the spare gates of the five routed databases by
kind and place (scripts/spare_cells.tcl). A gate counts as unconnected while
every input is on its group's tie net and its output drives nothing. On
the build of commit a1d7e06 it gave the following totals and the three
spares that the metal step uses::

    spare cells vrf_slice: 64 gates and 6 tie cells in 6 groups, 64 unconnected, 0 used
    spare cells vrf_slice_revb: 64 gates and 6 tie cells in 6 groups, 64 unconnected, 0 used
    spare cells vrf_top: 128 gates and 12 tie cells in 12 groups, 128 unconnected, 0 used
    spare cells vrf_top_revb: 128 gates and 12 tie cells in 12 groups, 128 unconnected, 0 used
    spare cells vrf_top_revb_metal: 128 gates and 12 tie cells in 12 groups, 125 unconnected, 3 used
    spare cells vrf_top_revb_metal used spare_4_1      NOR2x1_ASAP7_75t_R     at (76.356, 234.630) um
    spare cells vrf_top_revb_metal used spare_4_2      INVx1_ASAP7_75t_R      at (76.950, 234.900) um
    spare cells vrf_top_revb_metal used spare_4_5      XOR2x1_ASAP7_75t_R     at (76.680, 234.630) um

The groups of both levels are given in the following table from the same run.
The place is the centre of the group in the level's own coordinates, and the
module named is the one with the most registers within 8 um in revision A.
Some of the registers that revision B restores (section 9.1) lie beside slice
group 1, whose nearest module there is ``u_addr_gen.u_setup``. The band groups
4, 5, 6, 9, 10 and 11 of the top have no register within 8 um. Group 7 stands
above slice 3 beside the switch setter, and group 8 above slice 4 beside the
pass selector.

Layout figures: spare groups (make spare-cells, build of commit a1d7e06)
------------------------------------------------------------------------

=======  ======  ======================  ==========================  =====  ==============  ==============
Level    Group   Centre (um)             Near                        Gates  Unconnected,    Unconnected,
                                                                            revision A      revision B
=======  ======  ======================  ==========================  =====  ==============  ==============
Slice    0       (26.467, 145.041)       ``u_addr_gen``              16     16              16
Slice    1       (30.851, 145.176)       ``u_pass``                  16     16              16
Slice    2       (38.664, 41.614)        ``u_xbar.g_output[0]``      8      8               8
Slice    3       (55.039, 41.749)        ``g_port[3].u_skid``        8      8               8
Slice    4       (39.089, 122.647)       ``u_pass.g_entry[3]``       8      8               8
Slice    5       (54.884, 122.918)       ``u_pass.u_write_queue``    8      8               8
Top      0       (454.417, 228.808)      ``u_spine.u_selector``      16     16              16
Top      1       (462.469, 228.893)      ``u_spine.u_selector``      16     16              16
Top      2       (454.481, 232.858)      ``u_spine.u_selector``      16     16              16
Top      3       (462.237, 232.993)      ``u_spine.u_selector``      16     16              16
Top      4       (77.119, 234.799)       band above slice 0          8      8               8, 5 after the
                                                                                            metal step
Top      5       (179.084, 234.799)      band above slice 1          8      8               8
Top      6       (281.961, 234.765)      band above slice 2          8      8               8
Top      7       (384.338, 235.035)      ``u_spine.u_setter``        8      8               8
Top      8       (487.134, 234.833)      ``u_spine.u_selector``      8      8               8
Top      9       (589.032, 234.799)      band above slice 5          8      8               8
Top      10      (691.274, 234.934)      band above slice 6          8      8               8
Top      11      (793.867, 234.866)      band above slice 7          8      8               8
=======  ======  ======================  ==========================  =====  ==============  ==============

The count by kind is given in the following table from the same run. Every
slice instance holds the slice's set, so the chip holds 8 x 64 slice spares.

================  =====================  =====================  =====================  =====================
Kind              Slice, placed          Slice, unconnected     Top, placed            Top, unconnected
                                         (A and B)                                     (A / B placed-cell
                                                                                       step / B metal step)
================  =====================  =====================  =====================  =====================
NAND2x1           8                      8                      16                     16 / 16 / 16
NOR2x1            8                      8                      16                     16 / 16 / 15
INVx1             8                      8                      16                     16 / 16 / 15
AOI22x1           8                      8                      16                     16 / 16 / 16
OAI21x1           8                      8                      16                     16 / 16 / 16
XOR2x1            8                      8                      16                     16 / 16 / 15
BUFx2             8                      8                      16                     16 / 16 / 16
NAND3x1           8                      8                      16                     16 / 16 / 16
All               64                     64                     128                    128 / 128 / 125
================  =====================  =====================  =====================  =====================

Neither placed-cell ECO used a spare. The slice's ECO placed new cells, and
the top's ECO swapped one tie cell. The metal step of revision B (section 9.3)
uses one XOR2x1, one NOR2x1 and one INVx1 of top group 4, so all 64 spares of
each slice and 125 of the top's 128 remain in revision B.

11. Known Limitations
=====================

The following limitations apply to the delivery.

* The banks have no layout, and their only timing and power view is typical.
  The following figures rest on that view and are estimates: every slack of a
  path that starts or ends at a bank, the arrival at the banks' clock pins
  (section 5.3), the power and IR drop of both levels (section 7.2), and the
  bank read time of about 220 ps on which the lane read pipeline is budgeted.
* The kit has one set of extraction rules, so the SPEF of each corner in the
  views is the same extraction. The Liberty views of both levels are written
  by the layout tool one corner a session and checked against their layouts
  (``make views-check``). Timed by the layout tool, every arc agrees within
  4 ps either way. Timed by the sign-off timer, no arc is more than 4 ps
  optimistic, and hold requirements read about 15 ps pessimistic for each AO
  or OA cell on an input's shortest path, because the layout tool takes those
  cells' fastest state. The largest is 31.5 ps on ``apb_paddr[4]`` at the
  slow corner. That costs hold buffers at the integrating level and never a
  miss.
