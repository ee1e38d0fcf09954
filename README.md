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

Revision A of both levels is **signed off**: the closing run (`make signoff`
on a fresh clone of commit 94cfe49, runs/release_1_0.rst) gave SIGNOFF PASS
for vrf_slice (27 checks) and vrf_top (28 checks), DRC, LVS, IR drop, timing
at every corner in both modes and the constraint audit among them.
Revision B is signed off too: vrf_slice_revb (28 checks, placement and clock
tree frozen but for 14 restored registers) and vrf_top_revb (29 checks, one
tie cell swapped, placement and clock tree frozen with no exception) both
gave SIGNOFF PASS, and both are proved equal to their patched RTL in the same
run. The release run (`make signoff` with `--release` on a fresh clone of
commit 4eac6dd, the same layouts) gave SIGNOFF PASS for all four under the
release bars, reproduced every recorded figure, and ran the project's checks
to their end. All of them passed but the aspect check, so `make signoff`
ends with FAIL at checks. The RTL is frozen at commit 9db08e1, and the
figures below come from the closing run unless a row names another run.

The design is therefore signed off by the sign-off command for both levels of
both revisions, but not at every target of the specification. One target is
open: the top is 2.39 times as wide as it is tall, against about three to
one (signoff/pending, runs/top_reshape.rst). The spine band's height is set
by its channel density and the slice is sized for its routed utilization of
46%, so a top of three to one needs a wider, shorter slice. Three approaches
were laid out at 2.98 to 1. The wider slice alone missed setup across the
spine by 18 to 46 ps, because the top's clock tree grew with the width. A
trunk for the top's registers made that tree longer. Clock gates cloned per
column (`TOP_GATE_SPLIT`, run W5) brought the tree back to the released
outline's figures, and the sign-off command's slack check then found 2
endpoints 6.4 ps short (the far slices' pass-ready bits into the pass
control's ready count), with hold met and the clones proved equal to the
RTL. A setup ECO for that path, revision B on the W5 databases and a whole
sign-off of that outline were not run. The project's aspect check (`make
aspect-top`) fails on the released outline.

The slice's surviving mutants are open too. Of the closing run's survivors,
mutant 92 is now caught by a slice bench of the permute fence; the others
are refuted by the equivalence tool with the slice's inputs free, from free
registers and from reset (93 is undecided), and none shows at a slice port
under inputs that the top can drive (runs/slice_mutants.rst).

Commits after the release change no layout of the release. Commit 8a83a77
adds the options of the aspect runs, both off by default. They change the
inputs of the top's placement and tree stages, which therefore rerun, but
with the options off they take the released steps; that rebuild was not run.
Commit 1d6b5a7 adds the fence bench to the slice's configurations; no whole
sign-off run has been made with it.

## Targets

The following table gives each target of the specification with the figure
of the closing run (`make signoff` on a fresh clone of commit 94cfe49,
runs/release_1_0.rst) for both revisions.

| Target | Specification | Measured, revision A | Measured, revision B | Status |
|---|---|---|---|---|
| vclk at SS, 0.63 V, 100 C, 5% OCV | 1.0 GHz, setup uncertainty 30 ps | slice +42.7 ps, top +17.8 ps | slice +21.8 ps, top +17.8 ps | met |
| Hold, SS/TT/FF, uncertainty 8 ps | no negative slack | slice +18.1 ps, top +3.7 ps (FF) | slice +18.1 ps, top +3.7 ps (FF) | met |
| Flat timing across the hierarchy | as above | setup +14.4 ps (SS), hold +9.9 ps (FF), in the release run's `make checks` | setup +13.9 ps, hold +9.9 ps, same run | met |
| pclk, scan shift | 100 MHz each | met at both levels in modes func and shift | same | met |
| Port budgets | lane 380 ps, command 500 ps, APB 5 ns | held by the constraints, sdc check passes at both levels | same | met |
| Operand read latency | at most 6 cycles pin to pin, every accepted read | 6 in the workload, with chained reads behind waiting write-backs | 6 | met |
| Permute throughput | at least 15 elements per cycle | 16.0 (spread), 15.75 (segment) | same | met |
| Pass selection | one cycle, revision B included | top setup +17.8 ps | top setup +17.8 ps | met |
| Static IR drop | 3% per rail: 0.8% slice, 2.2% top | slice 0.213%, top 1.302% (9.1 mV) | slice 0.213%, top 1.302% (9.1 mV) | met |
| SLVT cells | at most 28% | slice 4.3%, top 10.2% (release run) | not measured | met (A) |
| Slice utilization | 46% routed | 45.4% | 45.5% | met |
| Channels between slices | at most 12 um | 10.368 um | same | met |
| Routing layers | slice M1 to M6, top M7 | slice M2 to M6, top M2 to M7 | same | met |
| Die area at RTL freeze | slice at most 15,400 um2, top at most 262,000 um2 | 15,198 and 244,923 um2 | same | met |
| Top aspect ratio | about 3 to 1 (2.9 to 3.1) | 2.39 to 1 (765.504 x 319.950 um); at 2.98 to 1 the best layout (run W5) misses setup by 6.4 ps at 2 endpoints | same | open |
| ECO budgets | under 150 gates, at most 200 cells a slice and 250 at the top added or moved | -- | slice 82 cells added (68 gates, 14 restored registers), none moved; top 1 tie cell swapped | met |
| Cells | about 177,000 | 200,472 over all levels (46,624 in the top, 19,231 a slice) | 200,882 over all levels (46,530 in the top, 19,294 a slice) | noted |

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
| `make unit` | the unit testbenches under tests/unit |
| `make checks` | the project's own checks: scan flush through every chain, four-state outputs after reset, routed slice utilization, SLVT share, channel widths, the top's aspect ratio, flat timing across the hierarchy, the ECO cell counts, scan flush and flat timing again on revision B, the spare cells and the views check |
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
runs/release_1_0.rst. Its layouts are those of commit 94cfe49 (the closing run) and
commit 4eac6dd (the release run), since later commits change only documents,
run records and the floorplan check's placed band. The hand-off views of all
four configurations are built by `make views` under build/views and are not
committed (doc/integration.rst, section 1). `signoff run --release` passed on
all four configurations in the release run (runs/release_1_0.rst).
