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
the routed databases of revision A.

![Routed top with its eight slices](runs/top_layout.png)

Release 1.0 (commit 0b842e5) is **signed off** at both levels of both
revisions: its release run (`make signoff` with `--release` on a fresh clone
of commit 4eac6dd, runs/release_1_0.rst) gave SIGNOFF PASS for vrf_slice,
vrf_top, vrf_slice_revb and vrf_top_revb, DRC, LVS, IR drop, timing at every
corner in both modes and the constraint audit among them. Its top is 2.39
times as wide as it is tall (765.504 x 319.950 um), which misses the
specification's three to one, so the aspect check failed and that target
stayed open.

Release 1.1 takes the top to 2.94 to 1 (869.184 x 295.920 um) and is not yet
signed off. Its outline is the flow's default from commit 3b789d7: a wider
slice (92.016 x 164.160 um, still 46% routed), the top's clock gates cloned
per column where their registers spread across the band, and a spine band of
120 um, which the channel-density check sets on the wider placement. The
launch decision of the pass control, whose far ready bits crossed the band
into an adder chain and missed sign-off by 6.4 ps at 2.98 to 1, was
restructured at its cause (commit 5137f49, proved equal to the frozen RTL,
so no cycle changed); the RTL is frozen again at that commit. The top's hold
ECO now runs two rounds (commit 1bbf763). The record run (`make signoff`
with `--record` on a fresh clone of commit 1bbf763; its log is kept outside the
repository) reached these verdicts:

| Configuration | Verdict | Notes |
|---|---|---|
| vrf_slice | SIGNOFF PASS, 27 checks | setup +39.3 ps (SS), hold +18.5 ps (FF), IR drop 0.213%, 45.7% routed |
| vrf_top | SIGNOFF FAIL, 27 checks passed, ir failed | setup +7.6 ps (SS), hold +2.1 ps (FF); static drop 4.57% (VDD) and 4.13% (VSS) at slice 7 against 2.2% |
| vrf_slice_revb | SIGNOFF PASS, 28 checks | setup +35.9 ps (SS), hold +18.5 ps (FF), IR drop 0.213%, 45.8% routed |
| vrf_top_revb | not finished: the run was killed for lack of memory while other runs shared the machine | 17 checks passed before that, slack (36 of 36 items), equiv, frozen, lvs and power among them; drc, ir, clocks and the constraint checks did not run |
| make checks, port-clocks | FAIL at views-check and revision B's flat timing | scan flush, four-state, utilization, SLVT, channels, aspect (2.94 to 1), revision A's flat timing and the ECO count passed; the top's slow view was 31.5 ps pessimistic against 25 ps on `apb_paddr[4]` hold in both revisions; port clocks written |

The top's drop came from a stale input, not from the grid: the committed
feed points of sign-off (signoff/vrf_top_power.toml) still ended at the
765 um die's last bump column, so the east 156 um of the new die had no
feed. Commit f2364fd writes them again from the floorplan's bumps (408 VDD
and 340 VSS points) and adds `make power-sources`, which compares the two.
On the same layout with the corrected points, the sign-off command's IR
check passed (`signoff run --only ir`, 1.207% and 8.4 mV). Every other
target of the specification is met by revision A at release 1.1's outline,
in that run or in the checks named in the table below.

Revision B of the top missed in the project's flat timing of the record
run's layouts: setup -18.4 ps at the slow corner on a path from candidate
FIFO 0, above the west end slice, across the band into the pass selector's
block bits (`u_spine.g_fifo[0].u_fifo.g_entry[1].entry_q[4]` to
`u_spine.u_selector.bank_block_q[14][1]`; the sign-off command's own
extraction read +3.1 ps there and its slack check of vrf_top_revb passed).
Revision A's class-order tie holds the logic behind that path constant, so
revision A's layout was never repaired for it, and revision B's swap of the
tie makes it live. Commit 74b212c opens the top's ECO stage with that repair:
with the tie set to one, the cells of each path under 10 ps are swapped to
SLVT (17 cells on 4 endpoints), which keeps every wire. On the build of that
commit flat timing passes for both revisions (+8.7 ps setup at SS, +18.7 and
+18.8 ps hold at FF) and the sign-off command's slack check of the top
passes (+8.4 ps setup, +3.1 ps hold). This changes the top's layout after the
record run, so the record run's figures for the top are those of commit
1bbf763. The top's slow Liberty view also failed the project's views check on one
arc (`apb_paddr[4]` hold, 31.5 ps pessimistic against at most 25 ps). Both
timers take the same path there, and the layout tool, which writes the views,
times the path's two AO32x1 cells about 15 ps faster each. Commit aff794c
compares every view twice: timed by the layout tool every arc must agree
within 4 ps either way (all four configurations agree within 3 ps), and timed
by the sign-off timer no arc may be more than 4 ps optimistic, with its
pessimism reported. The views check then passed for every configuration and
corner on the build of that commit.

runs/signoff.csv holds release 1.1's record. Its rows for vrf_slice,
vrf_slice_revb and vrf_top come from the record run of commit 1bbf763, whose
slices are those of later commits. The rows of vrf_top_revb come from
`signoff run --record --only size,placement,routing,power,slack` on the build
of commit aff794c, except power: a run limited to some checks counts the
slices at no power (25.9 mW), so that row keeps release 1.0's record
(548.9 mW), which the record run's 550.2 mW for revision A lies within. What
is left for release 1.1 is the release run of the release commit and its
record (runs/release_1_1.rst).

The slice's surviving mutants are open too. Of the closing run's survivors,
mutant 92 is now caught by a slice bench of the permute fence; the others
are refuted by the equivalence tool with the slice's inputs free, from free
registers and from reset (93 is undecided), and none shows at a slice port
under inputs that the top can drive (runs/slice_mutants.rst).

## Targets

The following table gives each target of the specification with the figures
of release 1.0 (its closing run, `make signoff` on a fresh clone of commit
94cfe49, runs/release_1_0.rst) and of release 1.1's outline (the record run
of commit 1bbf763 described above, unless a cell names another run). Where
revisions A and B differ, both are given as A / B.

| Target | Specification | Release 1.0 | Release 1.1 outline | Status |
|---|---|---|---|---|
| vclk at SS, 0.63 V, 100 C, 5% OCV | 1.0 GHz, setup uncertainty 30 ps | slice +42.7 / +21.8 ps, top +17.8 ps | slice +39.3 / +35.9 ps, top +7.6 ps | met |
| Hold, SS/TT/FF, uncertainty 8 ps | no negative slack | slice +18.1 ps, top +3.7 ps (FF) | slice +18.5 ps, top +2.1 ps (FF) | met |
| Flat timing across the hierarchy | as above | setup +14.4 / +13.9 ps (SS), hold +9.9 ps (FF), release run's checks | record run's layouts: A +8.1 ps setup, +18.8 ps hold, B -18.4 ps setup; after commit 74b212c: +8.7 / +8.7 ps setup (SS), +18.7 / +18.8 ps hold (FF), `make flat-timing checks-revb` | met at 74b212c, to be signed off |
| pclk, scan shift | 100 MHz each | met at both levels in modes func and shift | same | met |
| Port budgets | lane 380 ps, command 500 ps, APB 5 ns | held by the constraints, sdc check passes at both levels | same | met |
| Operand read latency | at most 6 cycles pin to pin, every accepted read | 6 in the workload | 6 | met |
| Permute throughput | at least 15 elements per cycle | 16.0 (spread), 15.75 (segment) | same | met |
| Pass selection | one cycle, revision B included | top setup +17.8 ps | top setup +7.6 ps | met |
| Static IR drop | 3% per rail: 0.8% slice, 2.2% top | slice 0.213%, top 1.302% | slice 0.213%; top 4.57% in the record run with the old die's feed points, 1.207% (8.4 mV) on the same layout with the corrected points (`signoff run --only ir`, commit f2364fd) | met on the corrected run; open until a whole run |
| SLVT cells | at most 28% | slice 4.3%, top 10.2%; B not measured | slice 1.7% / 1.7%, top 15.8% / 15.8% (`make targets-slice targets-top checks-revb` on the same layouts) | met |
| Slice utilization | 46% routed | 45.4% / 45.5% | 45.7% / 45.8% | met |
| Channels between slices | at most 12 um | 10.368 um | 10.368 um | met |
| Routing layers | slice M1 to M6, top M7 | slice M2 to M6, top M2 to M7 | same | met |
| Die area at RTL freeze | slice at most 15,400 um2, top at most 262,000 um2 | 15,198 and 244,923 um2 | 15,105 and 257,209 um2 | met |
| Top aspect ratio | about 3 to 1 (2.9 to 3.1) | 2.39 to 1 (765.504 x 319.950 um) | 2.94 to 1 (869.184 x 295.920 um, `make aspect-top`) | met at 1.1's outline, to be signed off |
| ECO budgets | under 150 gates, at most 200 cells a slice and 250 at the top added or moved | slice 82 cells (68 gates), top 1 tie cell swapped | slice 81 cells (67 gates, 14 restored registers), top 1 tie cell swapped | met |
| Cells | about 177,000 | 200,472 / 200,882 over all levels | 200,381 over all levels (46,533 in the top, 19,231 a slice) / 200,446 (19,294 a slice) | noted |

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
| `make views` | the hand-off views of all four configurations under build/views: routed database, DEF, GDS, LEF, Liberty and SPEF at the slow, typical and fast corners, netlist, and the SDC of each mode |
| `make views-check`, `make port-clocks` | each Liberty's port arcs against its layout's own timing at the same corner, and the clock arrival at the port registers of each level |
| `make top-grt-paths`, `make top-density` | the routed top's worst 20 setup paths at global route, and the spine band's tracks against its densest cut on the placed top |
| `make rtl-change-equiv` | each RTL unit changed since the freeze, proved equal to its frozen version |
| `make unit` | the unit testbenches under tests/unit |
| `make checks` | the project's own checks: scan flush through every chain, four-state outputs after reset, routed slice utilization, SLVT share, channel widths, the top's aspect ratio, flat timing across the hierarchy, the ECO cell counts, scan flush, flat timing and SLVT share again on revision B, the spare cells, the views check and the sign-off feed points against the bumps (`make power-sources`) |
| `make spare-cells` | the spare cells of each level and revision by kind and place |
| `make slice-mutant-proofs` | equivalence proofs of the slice's surviving mutants against the RTL |
| `make model` | the Murphi models of the permute messages and the lane pipeline (outside CI, about 9 minutes) |
| `make signoff` | every level from a clean checkout to GDS, revision B's ECOs, the views, then the whole sign-off run of vrf_slice, vrf_top, vrf_slice_revb and vrf_top_revb and the own checks, each to its end (about 3.5 hours on 10 jobs) |

The build folder `build/` may be a link to a scratch disk. Every stage is
redone only when the content of its inputs changes.

## Tools

The project needs the sign-off command `signoff` (its verdict SIGNOFF PASS is
the only sign-off), OpenROAD-flow-scripts, OpenROAD, Yosys, Verilator, KLayout
and rumur (for `make model`), and four tools that tools/README.rst names with
their versions and the steps they run. Everything that names those four
stands in tools/.

## Release

Release 1.0 is commit 0b842e5, which adds the release verdicts to
runs/release_1_0.rst. Its layouts are those of commit 94cfe49 (the closing
run) and commit 4eac6dd (the release run). It stays reproducible from its
commit: later commits change the flow's defaults (the wider slice, the
cloned clock gates, the 120 um band, the two-round hold ECO) and the pass
control's RTL, so a build of main no longer gives release 1.0's layouts. The
hand-off views of all four configurations are built by `make views` under
build/views and are not committed (doc/integration.rst, section 1).

Release 1.1 (the top at 2.94 to 1) is not yet made. Its layouts are those of
commit 1bbf763 and later (doc/integration.rst gives their outline, pins,
port clocks and spare cells), and the record run above found one stale input
(the feed points, fixed in commit f2364fd). A clean `make signoff` with
`--record`, then the release run of the release commit with `--release` and
runs/release_1_1.rst, were not run.
