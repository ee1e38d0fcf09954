.. ============================================================================
.. eco_top_revb_metal.rst : revision B's ID word, made in metal on its top
.. ============================================================================

Top Revision B: ID Word in Metal
================================

Revision B's ID word reads 0x5652_0002: bits 7:0 give the revision
("Ovalle-VRF Interface Specification", section 6.1). The change is made on
revision B's routed top as make builds it for the vrf_top_revb sign-off, by
rewiring three spare gates of the top. No cell is added, removed, moved,
resized or swapped, fill included, the clock tree and the scan chains are
untouched, and only the seven nets that the change touches are routed again.
The result is signed off as the configuration vrf_top_revb_metal, whose
frozen check holds the base layers and every metal and via layer from M5 up
to revision B's routed top. vrf_top_revb still signs off the base.

1. Run
------

The step ran on the build of commit 3fa1435, in which revision B's top is
the database that the release run of release 1.1 signed off (its final DEF
is the same file). It is rebuilt by the following targets of
eco/top_revb_metal.mk, on 4 threads.

==================  ==========================================================
Target              Step
==================  ==========================================================
top-metal-rtl       revision B's two patches and eco/revb_top_id.patch applied
                    to a copy of the RTL, eco/revb_bench_id.patch to a copy of
                    the bench, and the design description that names both
top-metal-synth     the RTL copy synthesized with revision A's top script
top-metal-patch     changed endpoints found and each made from spare gate
                    kinds over nets that revision B has
                    (scripts/top_spare_patch.py)
top-metal-eco       spares chosen and rewired, touched nets routed and their
                    wires spliced into revision B's final database
                    (flow/scripts/top_metal_eco.tcl, three sessions)
top-metal-gds       the flow's finishing step: final database, DEF, netlist,
                    SPEF and GDS
top-metal-views     Liberty views (one corner a session) and abstract
top-metal-equiv     final netlist proved against the patched RTL
top-metal-count     cells added, moved and spares used, against revision B
                    (scripts/top_eco_count.py)
top-metal-compare   every net but the touched ones keeps its pins and wires,
                    and every other DEF section is the same
                    (scripts/metal_compare.py)
top-metal-timing    slack of the touched endpoints and of the whole top,
                    before and after, one corner a session
top-metal-picture   the picture of this record (runs/top_revb_metal.png)
==================  ==========================================================

From revision B's final database to the metal step's, the three sessions
take under a minute, and the finishing step, GDS and views about two more.
With its work folder removed, the step was rebuilt from its sources at commit
819f863 (``make top-metal-gds top-metal-equiv top-metal-views``, 2 minutes
13 seconds): the final DEF, netlist and slow Liberty view are the same files
as those signed off in section 6, and the GDS holds the same records but for
their time stamps.

2. Changed Logic
----------------

The two netlists, revision B's final one and the synthesis of the patched
RTL, are simulated on the random words of scripts/top_eco_cones.py, with
every register output, port and slice pin as a free input. An endpoint whose
word or free inputs differ is then judged on its whole truth table over its
free inputs, and the search for a patch runs on a sample of the table's rows
(among them the rows that change), each patch found being checked on the
whole table. The random words alone did not meet the ID read: it needs 12
address bits at zero, psel, pwrite low and three idle handshake registers at
once, and an earlier form of the script that judged by those words alone
proposed a patch that left the function unchanged. The search gives::

    spare patch: 30994 endpoints, 2 with another word or other free inputs
    spare patch: changed u_apb_regs.rdata_q[0]$_DFF_P_/D (pclk): 24 inputs, 128 of 16777216 rows differ, 51 old functions within them on nets of pclk alone, 72 on any net
    spare patch: u_apb_regs.rdata_q[0]$_DFF_P_/D: 1 patches of 1 gates, 47 patches of 2 gates
    spare patch: changed u_apb_regs.rdata_q[1]$_DFF_P_/D (pclk): 24 inputs, 128 of 16777216 rows differ, 50 old functions within them on nets of pclk alone, 71 on any net
    spare patch: u_apb_regs.rdata_q[1]$_DFF_P_/D: 1 patches of 1 gates, 4 patches of 2 gates
    spare patch: one gate of each kind holds the patch
    spare patch: u_apb_regs.rdata_q[0]$_DFF_P_/D from XOR2x1, checked on its whole truth table
    spare patch: u_apb_regs.rdata_q[1]$_DFF_P_/D from NOR2x1, INVx1, checked on its whole truth table
    spare patch: 0 endpoints rewired, 3 spare gates: 1 INVx1, 1 NOR2x1, 1 XOR2x1

The cone is the next state of bits 0 and 1 of the APB read data register
``u_apb_regs.rdata_q``. No register is added, and no tie cell changes. In
revision B's netlist the ID term ``I`` (out of reset, a transfer starts, the
address is 0x000 and it is a read) is the net ``_017800_`` (and its buffered
copy ``net10935``), and the read-back term ``R(k)`` (a vclk register access
finishes, and it is a read) is disjoint from it:

====  ========================  ============================  ==============================
Bit   Revision B                New                           Spare gates
====  ========================  ============================  ==============================
0     D = I or R(0)             D = R(0)                      XOR2 of ``I`` and the old D
                                                              (``_017801_``)
1     D = R(1)                  D = I or R(1)                 NOR2 of ``I`` and the old D
                                                              (``_017803_``), then INV
====  ========================  ============================  ==============================

Because ``I`` and ``R(k)`` never hold at once, the XOR takes ``I`` out of bit
0, and the NOR with the inverter adds it to bit 1. The gates that drove the
two D pins before (an AO21 and a NOR2 of revision B) keep their inputs and
now drive the spares' inputs or nothing; none is removed. The search takes
nets whose paths all end at pclk registers first. An earlier patch of two
NOR2 read the QN net of ``u_vclk_regs.data_q[0]``, which also feeds a vclk
scan input, so its new wire would have moved a vclk path; the present patch
touches no net of another clock.

3. Spares
---------

The patch needs one XOR2x1, one NOR2x1 and one INVx1, which every group
holds. The endpoints stand at (5.3, 203.3) and (13.4, 205.2) um, at the
west end of the band, and the nearest group is group 4, above slice 0::

    top metal: group 4 at 77.1 234.8 um, 98.3 um from the endpoints, holds the patch
    top metal: group 5 at 179.1 234.8 um, 200.3 um from the endpoints, holds the patch
    top metal: group 0 at 443.3 235.4 um, 465.0 um from the endpoints, holds the patch
    top metal: group 4 serves
    top metal: spare spare_4_5 (XOR2x1_ASAP7_75t_R) serves eco_metal_0
    top metal: spare spare_4_1 (NOR2x1_ASAP7_75t_R) serves eco_metal_1
    top metal: spare spare_4_2 (INVx1_ASAP7_75t_R) serves eco_metal_2
    top metal: 3 spare gates used, 7 nets touched, 0 cells added or moved

Each input leaves the group's tie net, which keeps the other five gates'
inputs; no input floats. No spare BUFx2 was needed as a repeater: the worst
slew on a touched net is 172 ps at the slow corner (section 5), and the
sign-off electrical check finds no slew over Liberty's limits (section 6);
every slack of the APB read path keeps over 560 ps.

4. Nets and Layers
------------------

The touched nets are routed in a scratch session read from the patched DEF,
in which every other net is made special, its shapes special wires, so that
the router can neither move nor reroute it. The router is held to M2 to M4,
and ends with no violation (522 um of wire, 66 vias). The wires are then
encoded into the patched database as they came. The comparison of the final
DEF with revision B's (``make top-metal-compare``) gives::

    metal compare: _017800_: changed, wire 55.0 -> 127.9 um, layers M1 M2 M3 M4 V1 V2 V3
    metal compare: _017801_: changed, wire 0.2 -> 102.6 um, layers M1 M2 M3 M4 V1 V2 V3
    metal compare: _017803_: changed, wire 0.6 -> 92.1 um, layers M1 M2 M3 M4 V1 V2 V3
    metal compare: eco_metal_0_Y: new, wire 0.0 -> 104.3 um, layers M1 M2 M3 M4 V1 V2 V3
    metal compare: eco_metal_1_Y: new, wire 0.0 -> 0.7 um, layers M1 M2 M3 M4 V1 V2 V3
    metal compare: eco_metal_2_Y: new, wire 0.0 -> 92.3 um, layers M1 M2 M3 M4 V1 V2 V3
    metal compare: spare_tie_net_4: changed, wire 3.5 -> 2.4 um, layers M1 M2 M3 V1 V2
    metal compare: 7 nets touched, 92685 other nets with the same pins and wires, all other sections the same
    metal compare: layers changed: M1 M2 M3 M4 V1 V2 V3

On M1 the change is only the landing of V1 vias on cell pins (no M1 wire).
The changed layers are therefore M1, V1, M2, V2, M3, V3 and M4; M5 to M9,
V4 to V8 and Pad keep every shape, and the frozen check of
vrf_top_revb_metal holds them (its ``layers`` list), with the base layers,
ports, pins, pin order, outline and clock tree. A first run of the frozen
check with M1 in the list failed on the V1 landings, as it should.

.. image:: top_revb_metal.png
   :width: 600

The picture (``make top-metal-picture``, redrawn from the final DEF of the
build of commit a1d7e06, release 1.4) shows the area from (0, 195) to
(90, 245) um with only the touched nets' wires: M3 upright and M4 across,
from the APB registers at the lower left to group 4 at the upper right. In
that layout ``u_apb_regs.rdata_q[1]`` stands at x = 138.6 um, so the two
wires that leave the area on the right are its new D net
(``eco_metal_2_Y``) and the net of its old driver (``_017792_``).

5. Timing
---------

``make top-metal-timing`` times revision B's top and the metal step's, each
corner in a session of its own, on their final extractions, in the layout
mode of the constraints. The lines give the worst slack in ps.

==========================  ============  ============  ============  ============
Path                        Slow, before  Slow, after   Fast, before  Fast, after
==========================  ============  ============  ============  ============
vclk setup, whole top       534.7         534.8         782.6         782.6
vclk hold, whole top        42.9          42.9          20.0          20.0
pclk setup, whole top       818.3         569.2         914.7         802.0
pclk hold, whole top        51.7          52.0          21.6          21.8
setup into rdata bit 0      820.3         569.2         915.4         802.0
hold into rdata bit 0       131.6         173.1         60.4          86.9
setup into rdata bit 1      843.6         632.3         926.1         833.8
hold into rdata bit 1       303.2         171.1         140.2         88.8
worst slew on touched nets  133.1         172.0         67.9          96.8
==========================  ============  ============  ============  ============

The setup paths into the read data are the vclk-to-pclk crossing from
``u_vclk_regs.data_q``, bounded at 1 ns by the constraints, which is why
they read under 1 ns at a 10 ns pclk. The 100 um of new wire each way costs
about 250 ps there. vclk is the same within 0.1 ps: no vclk net is touched. The 0.1 ps on the
slow setup path was not traced; coupling of the new wires to neighbouring
nets in the extraction is the likely cause.

6. Sign-off
-----------

``signoff run --record signoff/vrf_top_revb_metal.toml`` on 12 jobs, on the
build of commit cd49cee (the layouts of commit 3fa1435; the commits between
change only checks, the picture and documents), from 08:52 to 10:04 UTC,
ended::

    SIGNOFF PASS vrf_top_revb_metal: 30 passed; not applicable: antenna, rebuilt, faults, record

and wrote the configuration's 16 rows of runs/signoff.csv. A first whole run
on the same layouts, from 07:41 to 08:40, failed the levels check alone
(``vrf_slice: no run of its own has judged this GDS``), because the build
folder held only a limited run of vrf_slice_revb, and its power figure
counted the slices at no power (25.9 mW). A whole run of vrf_slice_revb
(SIGNOFF PASS, 30 checks, record passed) then preceded the second run, whose
rows are the ones recorded. The report lines of the checks that judge the
step are::

    PASS  frozen       17 of 17 items passed
          base_layers, ports, pins, pin_order, outline, clock_tree: 0 changes
          layer/M5 to layer/M9, layer/V4 to layer/V8, layer/Pad: 0 changes
          cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 7
    PASS  equiv        6 of 6 items passed
          12713 of 12713 registers' next states proved equal to the synthesised netlist
          1640 of 1640 outputs proved equal to the synthesised netlist
    PASS  rtl          6 of 6 items passed
          12713 of 12713 registers' next states proved equal to the RTL
    PASS  bench        16 of 16 items passed (the bench copy, +revision_b)
    PASS  slack        36 of 36 items passed
          setup/func/SS 0.007721 ns, hold/func/FF 0.006056 ns
          setup/shift/SS 0.27191 ns, prst_n to u_apb_regs.rdata_q[0]$_DFF_P_/D
    PASS  electrical   13 of 13 items passed
    PASS  routing      5 of 5 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  levels       1 of 1 items passed

The slack check times every mode at the slow, typical and fast corners with
the specification's uncertainty and derates. The only worst path that the
step moved is that of mode shift at SS: the reset input's path into bit 0 of
the read data, through the new XOR2 and its 100 um wires, now has 272 ps of
slack, where the worst shift path of revision B had 545 ps (into
``u_vclk_regs.data_q[6]``). ``make top-metal-bench-fail-once`` shows the bench
copy failing on revision B's RTL without the ID patch: the eight runs that
read ID stop on 0x5652_0001.

The project's own checks of revision B were run on the metal step's
database at commit cd49cee, outside a whole ``make signoff``:
``make checks-revb`` (scan flush of the top's 40 chains, 66,196 flops, and of
the slice; flat timing +8.7 ps setup at SS and +18.8 ps hold at FF; SLVT
15.8% of the top), ``make views-check VIEW_CONFIGS=vrf_top_revb_metal``
(every arc within 4 ps either way by the layout tool, and at most 4 ps
optimistic by the sign-off timer, at all three corners), ``make port-clocks
PORT_CONFIGS=vrf_top_revb_metal``, ``make spare-cells``,
``make top-metal-count``, ``make top-metal-compare``,
``make top-metal-fail-once`` and ``make top-metal-bench-fail-once``; all
passed. At commit 95ff33b, ``make -k checks`` (every own check of the five
configurations, 37 minutes) and ``make checks-fail-once`` passed on the same
build. CI (.ci/run with an empty HOME on a fresh clone of commit cd49cee)
passed in 1,164 s.

7. Against vrf_top_revb
-----------------------

The following table compares the record run of this step with the release
run of release 1.1 for vrf_top_revb (commit 9b646d4), whose final DEF is the
step's start.

=============================  ==================  ==================
Figure                         vrf_top_revb        vrf_top_revb_metal
=============================  ==================  ==================
Verdict                        SIGNOFF PASS, 30    SIGNOFF PASS, 30
Setup, func, SS                +7.7 ps             +7.7 ps
Hold, func, FF                 +6.1 ps             +6.1 ps
Setup, shift, SS               +544.7 ps           +271.9 ps
Static IR drop, VDD / VSS      1.568% / 1.584%     1.568% / 1.584%
Power, workload, TT            551.6 mW            551.6 mW
Cell area                      11,558.9 um2        11,558.9 um2
Wire length                    1,356,877 um        1,357,339 um
Synthesized cells              46,550              46,600
Cells added, moved, resized    5, 0, 9 (against    0, 0, 0 (against
                               revision A)         revision B)
Nets routed again              73                  7
Spare gates used               0                   3
ID word                        0x5652_0001         0x5652_0002
=============================  ==================  ==================

The synthesized netlist is that of each step's RTL copy; the 50 more cells
come from synthesis of the ID patch, not from the layout, which adds none.
The wire grows by 462 um, about the 522 um of the new routes less the 59 um of the
touched nets' old wires.

The release run of release 1.2 ("Release 1.2: Release Run", runs/), a
whole ``make signoff`` with ``--release`` on a fresh clone of commit
c8b50fd, rebuilt this step to the same final DEF and netlist and gave
SIGNOFF PASS for vrf_top_revb_metal with the figures of the record run
above, its frozen check again finding 0 changes and 7 nets routed again.

8. Not Done
-----------

* No repeater was needed, so the spare BUFx2 of group 4 stays unused.
* The 0.1 ps move of the slow vclk setup path in section 5 was not traced.
* On the layouts of release 1.3 one touched net, ``_017789_``, had wires up
  to M5, and routing it again on M2 to M4 removed a V4 via and its M5
  landing, so the frozen check failed. From commit a1d7e06 the patch step
  loads spare inputs only from nets whose wires stay at or below M4 (there
  the buffered copy ``net12619``), and stops if a touched net has wires
  above M4. The frozen check then passed all 17 items ("Faults of Release
  1.2: Mends and New Layout", section 8, runs/).
