.. ============================================================================
.. runs.rst : table of the layout runs
.. ============================================================================

Runs
====

1. Lane slice
-------------

Each run of the slice's layout that decided something is listed in the
following table, oldest first. Setup is the worst slack at SS and hold the
worst at any corner, both in mode func, from sign-off where the last column
says so and from the flow's own reports otherwise. Overflow is that of the
last pass of the first global route, in tracks over the adjusted capacity,
and DRC is the router's count. Utilization counts cells, taps and macros over the core,
without fillers.

+-----+--------------------+-----------+--------+----------+---------+----------+-------+--------+------------+
| Run | Stage reached      | Core (um) | WNS    | TNS      | Hold    | Overflow | DRC   | Util.  | Figures    |
|     |                    |           | (ps)   | (ps)     | (ps)    |          |       |        | from       |
+=====+====================+===========+========+==========+=========+==========+=======+========+============+
| 0   | Placement          | 69.98 x   | -35.2  | -278.5   | +16.6   | --       | --    | 47.8%  | flow,      |
|     |                    | 183.60    |        |          |         |          |       |        | ideal      |
|     |                    |           |        |          |         |          |       |        | clocks     |
+-----+--------------------+-----------+--------+----------+---------+----------+-------+--------+------------+
| 0a  | Placement, width   | 76.90 x   | -15.1  | -70.2    | +17.0   | --       | --    | 48.0%  | flow,      |
|     | setting 77 um      | 166.32    |        |          |         |          |       |        | ideal      |
|     |                    |           |        |          |         |          |       |        | clocks     |
+-----+--------------------+-----------+--------+----------+---------+----------+-------+--------+------------+
| 1   | Detailed route,    | 76.90 x   | not    | not      | not     | not read | 1,350 | not    | flow       |
|     | not closed         | 166.32    | timed  | timed    | timed   |          |       | read   |            |
+-----+--------------------+-----------+--------+----------+---------+----------+-------+--------+------------+
| 2   | Final, GDS         | 76.90 x   | +25.2  | 0        | +12.5   | not read | 0     | not    | sign-off   |
|     |                    | 168.48    |        |          |         |          |       | read   |            |
+-----+--------------------+-----------+--------+----------+---------+----------+-------+--------+------------+
| 3   | Final              | 76.90 x   | not    | not      | not     | not read | 0     | not    | flow       |
|     |                    | 168.48    | timed  | timed    | timed   |          |       | read   |            |
+-----+--------------------+-----------+--------+----------+---------+----------+-------+--------+------------+
| 4   | Final, GDS         | 76.90 x   | +5.1   | 0        | +14.7   | not read | 0     | 51.3%  | sign-off   |
|     |                    | 168.48    |        |          |         |          |       |        |            |
+-----+--------------------+-----------+--------+----------+---------+----------+-------+--------+------------+
| 5   | Final, GDS         | 76.90 x   | +13.9  | 0        | +18.0   | 3        | 0     | 49.9%  | flow;      |
|     |                    | 168.48    |        |          |         |          |       |        | layout     |
|     |                    |           |        |          |         |          |       |        | checks     |
|     |                    |           |        |          |         |          |       |        | sign-off   |
+-----+--------------------+-----------+--------+----------+---------+----------+-------+--------+------------+
| 6   | Final, GDS, views  | 76.90 x   | +39.3  | 0        | +17.9   | 34       | 0     | 49.7%  | sign-off   |
|     |                    | 168.48    |        |          |         |          |       |        |            |
+-----+--------------------+-----------+--------+----------+---------+----------+-------+--------+------------+
| 7   | Final, GDS, views; | 76.90 x   | +40.8  | 0        | +18.9   | 20       | 0     | 50.2%  | sign-off   |
|     | lane hold budget   | 168.48    |        |          |         |          |       |        | slack      |
|     | -30 ps after the   |           |        |          |         |          |       |        | (--only)   |
|     | tree, pass outputs |           |        |          |         |          |       |        |            |
|     | 700 ps             |           |        |          |         |          |       |        |            |
+-----+--------------------+-----------+--------+----------+---------+----------+-------+--------+------------+
| 8   | Revision B ECO on  | 76.90 x   | +11.9  | 0        | +15.8   | --       | 0     | 50.4%  | sign-off   |
|     | run 7's routed     | 168.48    |        |          |         |          |       |        | slack      |
|     | database, GDS,     |           |        |          |         |          |       |        | (--only)   |
|     | views              |           |        |          |         |          |       |        |            |
+-----+--------------------+-----------+--------+----------+---------+----------+-------+--------+------------+
| 9   | Final, GDS, views; | 76.90 x   | +42.7  | 0        | +18.1   | --       | 0     | 45.4%  | sign-off,  |
|     | forwarding, M4     | 190.08    |        |          |         |          |       |        | closing    |
|     | wires, sized for   |           |        |          |         |          |       |        | run        |
|     | 46% routed         |           |        |          |         |          |       |        |            |
+-----+--------------------+-----------+--------+----------+---------+----------+-------+--------+------------+
| 10  | Revision B ECO on  | 76.90 x   | +21.8  | 0        | +18.1   | --       | 0     | 45.5%  | sign-off,  |
|     | run 9, slice_id    | 190.08    |        |          |         |          |       |        | closing    |
|     | budget 250 ps      |           |        |          |         |          |       |        | run        |
+-----+--------------------+-----------+--------+----------+---------+----------+-------+--------+------------+
| 11  | Final, GDS, views; | 89.86 x   | +36.4  | 0        | +17.6   | --       | 0     | 45.7%  | sign-off,  |
|     | read admission and | 162.00    |        |          |         |          |       |        | whole,     |
|     | read hold mended   |           |        |          |         |          |       |        | record     |
|     | (5f737f6)          |           |        |          |         |          |       |        |            |
+-----+--------------------+-----------+--------+----------+---------+----------+-------+--------+------------+
| 12  | Revision B ECO on  | 89.86 x   | +27.4  | 0        | +17.6   | --       | 0     | not    | sign-off,  |
|     | run 11 (c61833b)   | 162.00    |        |          |         |          |       | read   | whole,     |
|     |                    |           |        |          |         |          |       |        | record     |
+-----+--------------------+-----------+--------+----------+---------+----------+-------+--------+------------+

The records are the following files:

* Run 1: slice_layout_01_pin_access.rst
* Run 2: slice_layout_02_first_signoff.rst
* Run 3: slice_layout_03_grid_bank_clocks.rst
* Run 4: slice_layout_04_port_skew.rst
* Run 5: slice_layout_05_scan_order.rst
* Run 6: slice_layout_06_grid_edges.rst and slice_layout_07_signoff.rst
* Run 7: top_flat_timing.rst, section 6 (commit 19af370)
* Run 8: eco_slice_revb.rst
* Runs 9 and 10: release_1_0.rst (commit 94cfe49), with slice_m4_wires.rst and
  eco_slice_revb.rst, section 8
* Runs 11 and 12: faults_1_2.rst

2. Top
------

Each run of the top's layout that decided something is listed in the
following table, oldest first, with the same columns as the slice's. Setup
and hold are from sign-off where the last column says so; the slices are
timed by their Liberty views. Area is the die.

+-----+--------------------+-----------+--------+----------+---------+----------+-------+------------+------------+
| Run | Stage reached      | Die (um)  | WNS    | TNS      | Hold    | Overflow | DRC   | Area (um2) | Figures    |
|     |                    |           | (ps)   | (ps)     | (ps)    |          |       |            | from       |
+=====+====================+===========+========+==========+=========+==========+=======+============+============+
| 0   | Placement, band    | 765.5 x   | -348   | -48,100  | +33     | --       | --    | 196,970    | flow,      |
|     | 75 um, stand-in    | 257.3     |        |          |         |          |       |            | estimated  |
|     | slice views        |           |        |          |         |          |       |            | wires      |
+-----+--------------------+-----------+--------+----------+---------+----------+-------+------------+------------+
| 0a  | Detailed route,    | 765.5 x   | -1,006 | -3.48e6  | --      | 43,080   | 576,  | 196,970    | flow,      |
|     | band 75 um,        | 257.3     |        |          |         |          | stop- |            | stopped    |
|     | stopped            |           |        |          |         |          | ped   |            |            |
+-----+--------------------+-----------+--------+----------+---------+----------+-------+------------+------------+
| 1   | Final, GDS, band   | 765.5 x   | +16.5  | 0        | -19.2   | 0 after  | 0     | 228,390    | sign-off   |
|     | 116 um             | 298.4     |        |          | (FF)    | repair   |       |            | timing     |
+-----+--------------------+-----------+--------+----------+---------+----------+-------+------------+------------+
| 2   | Final, GDS, hold   | 765.5 x   | -6.8   | -7.3     | -29.5   | 0 after  | 0     | 228,390    | sign-off   |
|     | margin 50 ps,      | 298.4     |        |          | (FF)    | repair   |       |            | timing     |
|     | port buffers held  |           |        |          |         |          |       |            |            |
+-----+--------------------+-----------+--------+----------+---------+----------+-------+------------+------------+
| 3   | Final, GDS, hold   | 765.5 x   | -7.4   | -55.6    | -19.7   | 0 after  | 0     | 228,390    | sign-off   |
|     | margin 20 ps,      | 298.4     |        |          | (FF)    | repair   |       |            | timing     |
|     | post-route repair  |           |        |          |         |          |       |            |            |
|     | on extracted wires |           |        |          |         |          |       |            |            |
+-----+--------------------+-----------+--------+----------+---------+----------+-------+------------+------------+
| 5   | Final, GDS,        | 765.5 x   | +6.8   | 0        | -3.7    | 0 after  | 0     | 228,390    | sign-off   |
|     | constraints read   | 298.4     |        |          | (FF)    | repair   |       |            | timing     |
|     | after routing      |           |        |          |         |          |       |            |            |
+-----+--------------------+-----------+--------+----------+---------+----------+-------+------------+------------+
| 8   | Final, GDS, hold   | 765.5 x   | +2.9   | 0        | +0.5    | 0 after  | 0     | 228,390    | sign-off   |
|     | ECO with delay     | 298.4     |        |          | (FF)    | repair   |       |            | timing     |
|     | cell swaps         |           |        |          |         |          |       |            |            |
+-----+--------------------+-----------+--------+----------+---------+----------+-------+------------+------------+
| 9   | Whole sign-off run | 765.5 x   | +2.9   | 0        | +0.5    | 0 after  | 2,780 | 228,390    | sign-off,  |
|     | of run 8           | 298.4     |        |          | (FF)    | repair   | M4.W.3| (die),     | whole run  |
|     |                    |           |        |          |         |          | on    | 11,313     |            |
|     |                    |           |        |          |         |          | bank  | cells      |            |
|     |                    |           |        |          |         |          | pins  |            |            |
+-----+--------------------+-----------+--------+----------+---------+----------+-------+------------+------------+
| 10  | Final, clock nets  | 765.5 x   | -81.4  | --       | +2.6    | 90,867   | 0     | 228,390    | flow,      |
|     | above the flops on | 298.4     |        |          |         | first    | (rou- |            | dropped    |
|     | M5 to M7, slices'  |           |        |          |         | pass     | ter)  |            |            |
|     | mean latency as    |           |        |          |         |          |       |            |            |
|     | target             |           |        |          |         |          |       |            |            |
+-----+--------------------+-----------+--------+----------+---------+----------+-------+------------+------------+
| 11  | Final, hold ECO    | 765.5 x   | --     | --       | 7 end-  | 0 after  | 0     | 228,390    | flow,      |
|     | keeps 8 ps of      | 298.4     |        |          | points  | repair   | (rou- |            | dropped    |
|     | setup              |           |        |          | short   |          | ter)  |            |            |
+-----+--------------------+-----------+--------+----------+---------+----------+-------+------------+------------+
| 12  | Final, GDS, margin | 765.5 x   | +1.4   | 0        | +0.7    | 0 after  | 0     | 228,390    | sign-off   |
|     | straps, denser M7  | 298.4     |        |          | (FF)    | repair   | (rou- |            | slack, ir  |
|     | to M9, ECO hold    |           |        |          |         |          | ter)  |            | (--only)   |
|     | margin 10 ps       |           |        |          |         |          |       |            |            |
+-----+--------------------+-----------+--------+----------+---------+----------+-------+------------+------------+
| 13  | Final, slice's     | 765.5 x   | -75.4  | -3,185   | +10.0   | --       | 0     | 228,390    | flow,      |
|     | lane hold budget   | 298.4     |        |          |         |          | (rou- |            | dropped    |
|     | -30 ps in every    |           |        |          |         |          | ter)  |            |            |
|     | stage              |           |        |          |         |          |       |            |            |
+-----+--------------------+-----------+--------+----------+---------+----------+-------+------------+------------+
| 14  | Final, -30 ps once | 765.5 x   | -42.3  | -1,327   | +10.5   | --       | 0     | 228,390    | flow,      |
|     | the slice's tree   | 298.4     |        |          |         |          | (rou- |            | dropped    |
|     | is built           |           |        |          |         |          | ter)  |            |            |
+-----+--------------------+-----------+--------+----------+---------+----------+-------+------------+------------+
| 15  | Final, GDS, as 14  | 765.5 x   | +10.7  | 0        | +2.0    | 1,767    | 0     | 228,390    | sign-off   |
|     | with the slice's   | 298.4     |        |          | (FF)    | over the | (rou- |            | slack      |
|     | pass outputs at    |           |        |          |         | adjusted | ter)  |            | (--only);  |
|     | 700 ps             |           |        |          |         | capacity,|       |            | flat       |
|     |                    |           |        |          |         | tracks   |       |            | timing     |
|     |                    |           |        |          |         | free     |       |            | passes     |
+-----+--------------------+-----------+--------+----------+---------+----------+-------+------------+------------+
| 16  | Whole sign-off run | 765.5 x   | +10.7  | 0        | +2.0    | as 15    | 2,780 | 228,390    | sign-off,  |
|     | of run 15 under    | 298.4     |        |          | (FF)    |          | M4.W.3| (die),     | whole run  |
|     | make signoff,      |           |        |          |         |          | on    | 10,931     |            |
|     | --record           |           |        |          |         |          | bank  | cells      |            |
|     |                    |           |        |          |         |          | pins  |            |            |
+-----+--------------------+-----------+--------+----------+---------+----------+-------+------------+------------+
| 17  | Revision B ECO on  | 765.5 x   | +10.3  | 0        | +1.9    | as 15    | 2,780 | 228,390    | sign-off,  |
|     | run 16's routed    | 298.4     |        |          | (FF)    |          | M4.W.3| (die),     | whole run  |
|     | database, slices'  |           |        |          |         |          | on    | 10,997     |            |
|     | revision B, whole  |           |        |          |         |          | bank  | cells      |            |
|     | run                |           |        |          |         |          | pins  |            |            |
+-----+--------------------+-----------+--------+----------+---------+----------+-------+------------+------------+
| 18  | Wider slice, 3.02  | 869.2 x   | -18.3  | to       | met to  | 277 to   | 0     | 249,934 to | sign-off   |
|     | and 2.98 to 1 (W1  | 287.6 to  | to     | -17,500  | +2.1    | 2,708    |       | 253,690    | (W1), flow |
|     | to W3), not kept   | 291.9     | -46.1  |          |         |          |       |            |            |
+-----+--------------------+-----------+--------+----------+---------+----------+-------+------------+------------+
| 19  | Closing run:       | 765.5 x   | +17.8  | 0        | +3.7    | --       | 0     | 244,923    | sign-off,  |
|     | forwarding, class  | 319.95    |        |          | (FF)    |          |       |            | closing    |
|     | tie, M4 wires,     |           |        |          |         |          |       |            | run        |
|     | taller slices      |           |        |          |         |          |       |            |            |
+-----+--------------------+-----------+--------+----------+---------+----------+-------+------------+------------+
| 20  | Revision B: one    | 765.5 x   | +17.8  | 0        | +3.7    | --       | 0     | 244,923    | sign-off,  |
|     | tie swapped, on    | 319.95    |        |          | (FF)    |          |       |            | closing    |
|     | the slices'        |           |        |          |         |          |       |            | run        |
|     | revision B         |           |        |          |         |          |       |            |            |
+-----+--------------------+-----------+--------+----------+---------+----------+-------+------------+------------+
| 21  | Release run of     | 765.5 x   | +17.8  | 0        | +3.7    | --       | 0     | 244,923    | sign-off,  |
|     | 4eac6dd, same      | 319.95    |        |          | (FF)    |          |       |            | --release  |
|     | layouts as 19, 20  |           |        |          |         |          |       |            |            |
+-----+--------------------+-----------+--------+----------+---------+----------+-------+------------+------------+
| 22  | Control at 2.98    | 869.2 x   | -42.6  | --       | +10.0   | --       | 0     | 253,690    | flow       |
|     | to 1, routed       | 291.9     |        |          |         |          |       |            |            |
+-----+--------------------+-----------+--------+----------+---------+----------+-------+------------+------------+
| 23  | Trunk for the      | 869.2 x   | --     | --       | --      | --       | --    | 253,690    | tree       |
|     | top's registers    | 291.9     |        |          |         |          |       |            | stopped    |
|     | (W4), tree only    |           |        |          |         |          |       |            |            |
+-----+--------------------+-----------+--------+----------+---------+----------+-------+------------+------------+
| 24  | Gates cloned per   | 869.2 x   | -6.4   | -7.4     | met     | --       | 0     | 253,690    | sign-off;  |
|     | column (W5),       | 291.9     |        |          |         |          |       |            | flow -3.6  |
|     | routed             |           |        |          |         |          |       |            |            |
+-----+--------------------+-----------+--------+----------+---------+----------+-------+------------+------------+
| 25  | Launch decision    | 869.2 x   | +4.1   | 0        | +10.6   | --       | 0     | 253,690    | flow       |
|     | last (5137f49),    | 291.9     |        |          |         |          |       |            |            |
|     | band 116 um        |           |        |          |         |          |       |            |            |
+-----+--------------------+-----------+--------+----------+---------+----------+-------+------------+------------+
| 26  | Band 120 um        | 869.2 x   | +10.2  | 0        | -2.6    | --       | 0     | 257,208    | sign-off,  |
|     | (3b789d7), one     | 295.9     |        |          | (FF)    |          |       |            | slack only |
|     | hold ECO round     |           |        |          |         |          |       |            |            |
+-----+--------------------+-----------+--------+----------+---------+----------+-------+------------+------------+
| 27  | Record run of      | 869.2 x   | +7.6   | 0        | +2.1    | --       | 0     | 257,208    | sign-off,  |
|     | 1bbf763, two hold  | 295.9     |        |          | (FF)    |          |       |            | whole, ir  |
|     | ECO rounds         |           |        |          |         |          |       |            | failed     |
+-----+--------------------+-----------+--------+----------+---------+----------+-------+------------+------------+
| 28  | Release run of     | 869.2 x   | +8.4   | 0        | +3.1    | --       | 0     | 257,208    | sign-off,  |
|     | 9b646d4, release   | 295.9     |        |          | (FF)    |          |       |            | whole,     |
|     | 1.1                |           |        |          |         |          |       |            | release    |
+-----+--------------------+-----------+--------+----------+---------+----------+-------+------------+------------+
| 29  | Revision B metal   | 869.2 x   | +7.7   | 0        | +6.1    | --       | 0     | 257,208    | sign-off,  |
|     | step, record run   | 295.9     |        |          | (FF)    |          |       |            | whole,     |
|     | at cd49cee         |           |        |          |         |          |       |            | record     |
+-----+--------------------+-----------+--------+----------+---------+----------+-------+------------+------------+
| 30  | Release run of     | 869.2 x   | +8.4   | 0        | +3.1    | --       | 0     | 257,208    | sign-off,  |
|     | c8b50fd, release   | 295.9     |        |          | (FF)    |          |       |            | whole,     |
|     | 1.2 (revision A)   |           |        |          |         |          |       |            | release    |
+-----+--------------------+-----------+--------+----------+---------+----------+-------+------------+------------+
| 31  | Mended RTL         | 869.2 x   | -0.6   | -0.6     | --      | --       | 0     | 257,208    | sign-off,  |
|     | (c5227e5), two     | 295.9     |        |          |         |          |       |            | slack only |
|     | hold ECO rounds    |           |        |          |         |          |       |            | (top_q2)   |
+-----+--------------------+-----------+--------+----------+---------+----------+-------+------------+------------+
| 32  | Setup ECO stage at | 869.2 x   | +4.3   | 0        | +4.6    | --       | 0     | 257,208    | sign-off,  |
|     | 12 ps (bb49e01),   | 295.9     |        |          | (FF)    |          |       |            | whole,     |
|     | modes of 5f737f6   |           |        |          |         |          |       |            | record     |
+-----+--------------------+-----------+--------+----------+---------+----------+-------+------------+------------+
| 33  | Revision B with a  | 869.2 x   | +4.2   | 0        | +3.7    | --       | 0     | 257,208    | sign-off,  |
|     | setup stage after  | 295.9     |        |          | (FF)    |          |       |            | whole,     |
|     | its hold round     |           |        |          |         |          |       |            | record     |
|     | (a1d7e06)          |           |        |          |         |          |       |            |            |
+-----+--------------------+-----------+--------+----------+---------+----------+-------+------------+------------+
| 34  | Revision B metal   | 869.2 x   | +4.2   | 0        | +3.7    | --       | 0     | 257,208    | sign-off,  |
|     | step, nets at or   | 295.9     |        |          | (FF)    |          |       |            | whole,     |
|     | below M4 (a1d7e06) |           |        |          |         |          |       |            | record     |
+-----+--------------------+-----------+--------+----------+---------+----------+-------+------------+------------+

The records are runs/top_density.rst (runs 0 and 0a and the band height),
runs/top_layout_01.rst (runs 1 to 3), runs/top_layout_02.rst (runs 4 to 8),
runs/top_signoff_whole.rst (run 9), runs/top_flat_timing.rst (runs 10 and
11, two attempts at the lane input windows, and runs 13 to 15 at commit
19af370, the slice's hold budget), runs/top_layout_03.rst (run
12, the supply grid) runs/top_signoff_whole.rst, section 5 (run 16) and runs/eco_top_revb.rst,
section 7 (run 17), runs/top_reshape.rst (runs 18 and 22 to 27), runs/release_1_1.rst (run 28), runs/eco_top_revb_metal.rst (run 29, revision B's top), runs/release_1_2.rst (run 30), runs/faults_1_2.rst (runs 31 and 32, and runs 33 and 34 in its section 8) and runs/release_1_0.rst
(runs 19 and 20, commit 94cfe49, and run 21). Cell area in runs 9, 16 and 17 is the top's
own standard cells, without the slices.
