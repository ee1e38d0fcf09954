# Ovalle-VRF

Ovalle-VRF is the permuting vector register file of one core of a long-vector
processor, in the ASAP7 kit at 1.0 GHz. It holds 32 registers of 256 elements
of 64 bits in 64 banks of the kit's 128 x 64 register-file macro, serves each
of eight lanes three operand reads and two write-backs a cycle, and permutes a
register (strided, segment or indexed) through a 16-input Benes network at up
to 16 elements a cycle. The design is eight hardened lane slices (`vrf_slice`,
each with eight banks, its lane ports, crossbars, address generator and the
outer network stages) in one row under the spine of the top (`vrf_top`), which
holds the five inner network stages, the pass selector, the switch-setting
pipeline, the command queue and the APB registers. Revision B changes the
slice's segment mask and the top's retry priority, and is built as an ECO on
the routed databases of revision A. Its ID word reads 0x5652_0002 (revision A
0x5652_0001), made by a metal-only step on revision B's routed top that
rewires three spare gates (runs/eco_top_revb_metal.rst).

![Routed top with its eight slices](runs/top_layout.png)

Release 1.2 is **signed off** at both levels of both revisions, with
revision B's top handed over from its metal step, the top at 2.94 to 1
(869.184 x 295.920 um) on a slice of 92.016 x 164.160 um. Its release run
(`make signoff` with `--release` on a fresh clone of commit c8b50fd,
runs/release_1_2.rst) gave the following verdicts.

| Configuration | Verdict | Notes |
|---|---|---|
| vrf_slice | SIGNOFF PASS, 28 checks | setup +39.3 ps (SS), hold +18.5 ps (FF), IR drop 0.213%, 45.7% routed |
| vrf_top | SIGNOFF PASS, 29 checks | setup +8.4 ps (SS), hold +3.1 ps (FF), IR drop 1.583% |
| vrf_slice_revb | SIGNOFF PASS, 29 checks | setup +35.9 ps (SS), hold +18.5 ps (FF), IR drop 0.213%, 45.8% routed |
| vrf_top_revb | SIGNOFF PASS, 30 checks | revision B's placed-cell step, the metal step's start: setup +7.7 ps (SS), hold +6.1 ps (FF), IR drop 1.584%; frozen check passed (ports, pins, outline, placement and clock tree of revision A kept) |
| vrf_top_revb_metal | SIGNOFF PASS, 30 checks | revision B's handed-over top after its metal step, ID 0x5652_0002: setup +7.7 ps (SS), hold +6.1 ps (FF), IR drop 1.584%; frozen check passed (base layers, ports, pins, outline, clock tree, and M5 to M9, V4 to V8 unchanged; 7 nets routed again) |
| make checks, port-clocks | every check passed | scan flush, four-state, utilization, SLVT (both revisions), channels, aspect (2.94 to 1), flat timing of both revisions (B on its metal step), ECO counts with the metal step's count and net compare, spare cells, views check, feed points; port clocks written |

The record check passed in each run, so every main figure of runs/signoff.csv
was reproduced within 2%. The rows of the first four configurations are
those that release 1.1's run compared against, and those of
vrf_top_revb_metal come from its record run on the build of commit cd49cee
(runs/eco_top_revb_metal.rst, section 6). The first four configurations'
layouts are built by the same sources and scripts as in release 1.1, and
their figures are release 1.1's.

Release 1.1 (commit 4fe557e) signed off the first four configurations, with
revision B's ID word still at 0x5652_0001. Release 1.2 adds the revision
field of the ID word (doc/interface.rst, section 6.1) and makes revision B's
in metal and vias alone: three spare gates of the top are rewired, no cell
is added or moved, and only the seven touched nets are routed again
(runs/eco_top_revb_metal.rst).

Release 1.0 (commit 0b842e5) signed off the same design with the top at 2.39
to 1 (765.504 x 319.950 um), which missed the specification's three to one.
Release 1.1 reached the ratio with a wider slice, the top's clock gates
cloned per column, a 120 um spine band set by the channel-density check, the
pass control's launch decision restructured so that the far slices' ready
bits arrive last (proved equal to the frozen RTL), a two-round hold ECO at
the top, and a Vt step for revision B's class-order paths
(runs/top_reshape.rst).

The slice's surviving mutants are still open (signoff/pending). Of the
closing run's survivors, mutant 92 is now caught by a slice bench of the
permute fence; the others are refuted by the equivalence tool with the
slice's inputs free, from free registers and from reset (93 is undecided),
and none shows at a slice port under inputs that the top can drive
(runs/slice_mutants.rst).

## Targets

The following table gives each target of the specification with the figures
of release 1.0 (runs/release_1_0.rst) and of releases 1.1 and 1.2 (the
release runs of commits 9b646d4 and c8b50fd, runs/release_1_1.rst and
runs/release_1_2.rst), which gave the same figures for the four
configurations they share. Where revisions A and B differ, both are given as
A / B; revision B's top figures of release 1.2 hold both for its placed-cell
step and for its metal step.

| Target | Specification | Release 1.0 | Releases 1.1 and 1.2 | Status |
|---|---|---|---|---|
| vclk at SS, 0.63 V, 100 C, 5% OCV | 1.0 GHz, setup uncertainty 30 ps | slice +42.7 / +21.8 ps, top +17.8 ps | slice +39.3 / +35.9 ps, top +8.4 / +7.7 ps | met |
| Hold, SS/TT/FF, uncertainty 8 ps | no negative slack | slice +18.1 ps, top +3.7 ps (FF) | slice +18.5 ps, top +3.1 / +6.1 ps (FF) | met |
| Flat timing across the hierarchy | as above | setup +14.4 / +13.9 ps (SS), hold +9.9 ps (FF) | setup +8.7 / +8.7 ps (SS), hold +18.7 / +18.8 ps (FF) | met |
| pclk, scan shift | 100 MHz each | met at both levels in modes func and shift | same | met |
| Port budgets | lane 380 ps, command 500 ps, APB 5 ns | held by the constraints, sdc check passes at both levels | same | met |
| Operand read latency | at most 6 cycles pin to pin, every accepted read | 6 in the workload | 6 | met |
| Permute throughput | at least 15 elements per cycle | 16.0 (spread), 15.75 (segment) | same | met |
| Pass selection | one cycle, revision B included | top setup +17.8 ps | top setup +8.4 / +7.7 ps | met |
| Static IR drop | 3% per rail: 0.8% slice, 2.2% top | slice 0.213%, top 1.302% | slice 0.213%, top 1.583% / 1.584% | met |
| SLVT cells | at most 28% | slice 4.3%, top 10.2%; B not measured | slice 1.7% / 1.7%, top 15.8% / 15.8% | met |
| Slice utilization | 46% routed | 45.4% / 45.5% | 45.7% / 45.8% | met |
| Channels between slices | at most 12 um | 10.368 um | 10.368 um | met |
| Routing layers | slice M1 to M6, top M7 | slice M2 to M6, top M2 to M7 | same | met |
| Die area at RTL freeze | slice at most 15,400 um2, top at most 262,000 um2 | 15,198 and 244,923 um2 | 15,105 and 257,209 um2 | met |
| Top aspect ratio | about 3 to 1 (2.9 to 3.1) | 2.39 to 1 (765.504 x 319.950 um) | 2.94 to 1 (869.184 x 295.920 um) | met |
| ECO budgets | under 150 gates, at most 200 cells a slice and 250 at the top added or moved | slice 82 cells (68 gates), top 1 tie cell swapped | slice 81 cells (67 gates, 14 restored registers); top 9 cells (the tie swapped, 5 hold delay cells added, 3 swapped to other delay cells), 9 gates; the metal step of release 1.2 adds and moves no cell and uses 3 spare gates | met |
| ID word | revision in bits 7:0 (interface specification, section 6.1) | 0x5652_0001 in both revisions | 1.1: 0x5652_0001 in both; 1.2: 0x5652_0001 / 0x5652_0002, B's made in metal | met in 1.2 |
| Cells | about 177,000 | 200,472 / 200,882 over all levels | 200,381 / 200,847 over all levels | noted |

The specification is doc/plan.rst (function, pipelines, floorplan, power
grid, clocks) and doc/interface.rst (ports, registers and ordering rules).
doc/integration.rst is the datasheet for chip integration (outline, pins,
budgets, clocks, resets, supplies, scan, revisions, spare cells and known
limitations). doc/design_review.rst lists the review cases and the runs that
cover them. runs/ holds the run records and runs/runs.rst their table.

## Building and testing

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs lint, the unit testbenches, the sign-off command's lock, design,
bench and mutant checks of the top, the slice's design check, the slice flow
through placement with its floorplan and scan checks, the equivalence of the
placed slice with its RTL, and the early sign-off runs of both levels.

Other targets:

| Target | What it does |
|---|---|
| `make slice-final`, `make slice-views` | slice from synthesis to GDS, and its LEF, Liberty (slow, typical, fast), netlist, SPEF and SDC |
| `make top-final`, `make top-views`, `make top-equiv` | top from synthesis to GDS on the slice's views, with the hold ECO stage on the routed database, its timing views, and the equivalence of the routed top with its RTL |
| `make slice-revb-gds`, `make slice-revb-views`, `make slice-revb-equiv`, `make slice-revb-count` | revision B of the slice as an ECO on the routed revision A slice (eco/slice_revb.mk), its views, its equivalence with the patched RTL, and its cell count against the budget |
| `make top-revb-gds`, `make top-revb-views`, `make top-revb-equiv`, `make top-revb-count` | the same for the top, on the slices' revision B (eco/top_revb.mk) |
| `make top-metal-gds`, `make top-metal-views`, `make top-metal-equiv` | revision B's metal step on its routed top (eco/top_revb_metal.mk): the ID word's revision field from spare gates, no cell added or moved, the touched nets routed on M2 to M4; its views, and its equivalence with the patched RTL |
| `make top-metal-count`, `make top-metal-compare`, `make top-metal-timing`, `make top-metal-fail-once` | the metal step against revision B's top: cells and spares, every other net's pins and wires, slack before and after, and each script on a bad input |
| `make views` | the hand-off views of all five configurations under build/views: routed database, DEF, GDS, LEF, Liberty and SPEF at the slow, typical and fast corners, netlist, and the SDC of each mode |
| `make views-check`, `make port-clocks` | each Liberty's port arcs against its layout's timing at the same corner, by the layout tool (within 4 ps) and by the sign-off timer (at most 4 ps optimistic), and the clock arrival at the port registers of each level |
| `make top-grt-paths`, `make top-density` | the routed top's worst 20 setup paths at global route, and the spine band's tracks against its densest cut on the placed top |
| `make rtl-change-equiv` | each RTL unit changed since the freeze, proved equal to its frozen version |
| `make unit` | the unit testbenches under tests/unit |
| `make checks` | the project's own checks: scan flush through every chain, four-state outputs after reset, routed slice utilization, SLVT share, channel widths, the top's aspect ratio, flat timing across the hierarchy, the ECO cell counts with the metal step's count and net compare, scan flush, flat timing and SLVT share again on revision B (its top after the metal step), the spare cells, the views check and the sign-off feed points against the bumps (`make power-sources`) |
| `make spare-cells` | the spare cells of each level and revision by kind and place |
| `make slice-mutant-proofs` | equivalence proofs of the slice's surviving mutants against the RTL |
| `make model` | the Murphi models of the permute messages and the lane pipeline (outside CI, about 7 minutes) |
| `make signoff` | every level from a clean checkout to GDS, revision B's ECOs and metal step, the views, then the whole sign-off run of vrf_slice, vrf_top, vrf_slice_revb, vrf_top_revb and vrf_top_revb_metal and the own checks, each to its end (4 hours 36 minutes on 12 jobs in release 1.2's release run) |

The build folder `build/` may be a link to a scratch disk. Every stage is
redone only when the content of its inputs changes.

## Tools

The project needs the sign-off command `signoff` (its verdict SIGNOFF PASS is
the only sign-off), OpenROAD-flow-scripts, OpenROAD, Yosys, Verilator, KLayout
and rumur (for `make model`), and four tools that tools/README.rst names with
their versions and the steps they run. Everything that names those four
stands in tools/.

## Release

Release 1.2 is commit 875d175, which adds the release run's verdicts and
figures (runs/release_1_2.rst) to commit c8b50fd. Its layouts are those of
the release run, and commits after c8b50fd change only documents and run
records. Its revision B top is the metal step (vrf_top_revb_metal).

Release 1.1 is commit 4fe557e, which adds the release run's verdicts and
figures (runs/release_1_1.rst) to commit 9b646d4. Its layouts are those of
the release run, and commits after 9b646d4 change only documents, run
records and the pending list. Release 1.2 builds those four layouts from
the same sources and scripts; release 1.1 has no metal step, and its
revision B reads ID 0x5652_0001.

Release 1.0 is commit 0b842e5 (layouts of commits 94cfe49 and 4eac6dd, top
at 765.504 x 319.950 um). It stays reproducible from its commit; a build of
release 1.1 no longer gives its layouts, because the flow's defaults (the
wider slice, the cloned clock gates, the 120 um band, the two-round hold
ECO) and the pass control's RTL changed.

The hand-off views of all five configurations are built by `make views`
under build/views and are not committed (doc/integration.rst, section 1).
Revision B's top is handed over from its metal step (vrf_top_revb_metal).
