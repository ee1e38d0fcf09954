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

Release 1.3 mends three faults that verification of release 1.2 found at the
top's ports, in both revisions, and times `scan_en` in mode shift, and lays
both levels out again from the mended RTL (runs/faults_1_2.rst):

* an APB access cut off by a pclk reset no longer hands its response to the
  next access (the response stands one cycle, and an abandoned access raises
  none);
* a lane read port takes a request only if it can be granted within two
  cycles, so every accepted read returns within 6 cycles for any traffic
  (release 1.2 returned some reads after 7 or 8);
* permute and index reads hold the lane's read ports only for the cycles that
  lane reads take their bank (release 1.2 held them for hundreds of cycles
  behind permute source reads);
* mode shift leaves `scan_en` free and times both clocks together, so its
  setup and hold at every scan flop and clock gate are signed off.

Release 1.4 completes revision B of those layouts: a setup stage follows the
hold round of revision B's top, as at revision A, and the metal step loads
its spare gates only from nets routed at or below M4, so that M5 and above
keep every shape. Unit testbenches of the pass buffer's read hold and of
APB accesses cut off or held over a pclk reset are added
(runs/faults_1_2.rst, section 8).

The sign-off runs gave the following verdicts. The slices and vrf_top were
run on the build of commit 618ecb3 and revision B's tops on the build of
commit a1d7e06, which redid no stage of the slices or of revision A's top,
so that every run judges the layouts of release 1.4.

| Configuration | Verdict | Notes |
|---|---|---|
| vrf_slice | SIGNOFF OPEN, 26 checks passed | open: coverage, mutants (the fixed fence bench, below); setup +36.4 ps (SS), hold +17.6 ps (FF), mode shift setup +4.68 ns, IR drop 0.213% |
| vrf_top | SIGNOFF OPEN, 28 checks passed | open: levels (the slice is OPEN); setup +4.3 ps (SS), hold +4.6 ps (FF), mode shift setup +397.4 ps and hold +4.6 ps, IR drop 1.582%, 550.9 mW |
| vrf_slice_revb | SIGNOFF OPEN, 27 checks passed | open: coverage, mutants; setup +27.4 ps (SS), hold +17.6 ps (FF), IR drop 0.213%; frozen check passed |
| vrf_top_revb | SIGNOFF OPEN, 29 checks passed | open: levels; setup +4.2 ps (SS), hold +3.7 ps (FF), mode shift setup +397.4 ps, IR drop 1.583%, 550.3 mW; frozen placement passed with the 57 cells that its hold and setup stages moved |
| vrf_top_revb_metal | SIGNOFF OPEN, 29 checks passed | open: levels; setup +4.2 ps (SS), hold +3.7 ps (FF), mode shift setup +227.5 ps, 550.3 mW; frozen passed (3 spare gates, 0 cells added or moved, 7 nets touched, M5 to M9 and V4 to V8 unchanged) |
| make checks | PASS | on the build of a1d7e06: scan flush of both levels and revisions (top 66,085 / 66,197 flops in 40 chains), four-state outputs, slice utilization 45.7%, SLVT 4.1% / 15.7%, channels 10.368 um, aspect 2.94 to 1, flat timing (setup +8.3 / +8.5 ps slow, hold +14.0 / +13.6 ps fast), ECO counts (slice 84 cells, top 90 cells, metal step 0 cells and 3 spares), views check of all five configurations, feed points |
| make port-clocks | PASS | all five configurations at SS, TT and FF (doc/integration.rst, section 5.3) |

Nothing of release 1.4 is signed off. The slice configurations end SIGNOFF
OPEN: their coverage and mutants checks run the fixed slice fence bench
(tb/vrf_slice_fence_tb.sv), which takes two reads of bank 1 on every read
port at two successive edges and so demands a read latency of 8, and fails
under the read admission that the requirement of 6 needs. Both checks stand
in signoff/pending with that reason. Every other check of both slices
passes, and each top passes every check but levels, which is open only
because its slice is. The slice's surviving mutants of the earlier closing
run are still open as well (signoff/pending).

Earlier releases: release 1.2 (commit 875d175) signed off all five
configurations with the faults above; release 1.1 (commit 4fe557e) the first
four, with revision B's ID word at 0x5652_0001; release 1.0 (commit 0b842e5)
the same design with the top at 2.39 to 1. Each stays reproducible from its
commit, and a build of release 1.4 no longer gives their layouts, since the
RTL, the constraints and the top's ECO stages changed. Every ECO script and
patch of revision B (eco/) and its metal step run again on the new layouts,
so none is out of use.

## Targets

The following table gives each target of the specification with the figures
of release 1.2 (its release run of commit c8b50fd, runs/release_1_2.rst) and
of release 1.4 (the sign-off runs above, and `make checks` on the build of
commit a1d7e06, runs/faults_1_2.rst). Where revisions A and B differ, both
are given as A / B.

| Target | Specification | Release 1.2 | Release 1.4 | Status |
|---|---|---|---|---|
| vclk at SS, 0.63 V, 100 C, 5% OCV | 1.0 GHz, setup uncertainty 30 ps | slice +39.3 / +35.9 ps, top +8.4 / +7.7 ps | slice +36.4 / +27.4 ps, top +4.3 / +4.2 ps | met |
| Hold, SS/TT/FF, uncertainty 8 ps | no negative slack | slice +18.5 ps, top +3.1 / +6.1 ps (FF) | slice +17.6 / +17.6 ps, top +4.6 / +3.7 ps (FF) | met |
| Flat timing across the hierarchy | as above | setup +8.7 / +8.7 ps (SS), hold +18.7 / +18.8 ps (FF) | setup +8.3 / +8.5 ps (SS), hold +14.0 / +13.6 ps (FF) | met |
| pclk, scan shift | 100 MHz each, setup and hold in every mode | met in modes func and shift, `scan_en` untimed (held by case analysis) | met in modes func and shift at both levels, `scan_en` timed in mode shift (slice setup +4.68 ns, hold +17.6 ps; top setup +397.4 / +397.4 ps, +227.5 ps after the metal step, hold +4.6 / +3.7 ps) | met |
| Port budgets | lane 380 ps, command 500 ps, APB 5 ns, `scan_en` 500 ps | held by the constraints; `scan_en` unchecked | held by the constraints, sdc check passes at both levels | met |
| Operand read latency | at most 6 cycles pin to pin | 6 in the workload, 7 and 8 under bank conflicts (fault) | 4 to 6 for every accepted read (read admission; `vrf_read_latency_tb`, 6 in the workload) | met |
| Permute throughput | at least 15 elements per cycle | 16.0 (spread), 15.75 (segment) | same | met |
| Pass selection | one cycle, revision B included | top setup +8.4 / +7.7 ps | top setup +4.3 / +4.2 ps | met |
| Static IR drop | 3% per rail: 0.8% slice, 2.2% top | slice 0.213%, top 1.583% / 1.584% | slice 0.213% / 0.213%, top 1.582% / 1.583% | met |
| SLVT cells | at most 28% | slice 1.7%, top 15.8% | slice 4.1% / 4.1%, top 15.7% / 15.7% | met |
| Slice utilization | 46% routed | 45.7% / 45.8% | 45.7% (A) | met |
| Channels between slices | at most 12 um | 10.368 um | 10.368 um | met |
| Routing layers | slice M1 to M6, top M7 | slice M2 to M6, top M2 to M7 | same | met |
| Top aspect ratio | about 3 to 1 (2.9 to 3.1) | 2.94 to 1 (869.184 x 295.920 um) | same outline | met |
| ECO budgets | under 150 gates, at most 200 cells a slice and 250 at the top added or moved | slice 81 cells (67 gates); top 9 cells, 9 gates; metal step 0 cells, 3 spares | slice 84 cells (70 gates, 14 restored registers); top 90 cells (33 gates); metal step 0 cells, 3 spares | met |
| ID word | revision in bits 7:0 | 0x5652_0001 / 0x5652_0002, B's made in metal | same | met |
| Cells | about 177,000 | 200,381 / 200,847 over all levels | 201,630 / 201,998 over all levels | noted |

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
| `make top-final`, `make top-views`, `make top-equiv` | top from synthesis to GDS on the slice's views, with the hold and setup ECO stages on the routed database, its timing views, and the equivalence of the routed top with its RTL |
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

Release 1.4 is the commit that adds the sign-off verdicts of revision B's
tops and the records of section 8 of runs/faults_1_2.rst to the build of
commit a1d7e06, whose sources and scripts made every layout judged; later
commits change only documents and run records. Release 1.3 (commit 050cd32,
the build of commit 618ecb3) has the same RTL and the same layouts of the
slices and of revision A's top, but its revision B top had no setup stage
after its hold round (flat timing 1.3 ps short), and its metal step changed
one via on V4 and M5 and failed its frozen check. No configuration reaches
SIGNOFF PASS while the fixed fence bench contradicts the read latency limit
(signoff/pending).

Release 1.2 is commit 875d175, which adds the release run's verdicts and
figures (runs/release_1_2.rst) to commit c8b50fd. Its revision B top is the
metal step (vrf_top_revb_metal). Release 1.1 is commit 4fe557e (the release
run of commit 9b646d4), and release 1.0 is commit 0b842e5 (layouts of commits
94cfe49 and 4eac6dd, top at 765.504 x 319.950 um). Each stays reproducible
from its commit.

The hand-off views of all five configurations are built by `make views`
under build/views and are not committed (doc/integration.rst, section 1).
Revision B's top is handed over from its metal step (vrf_top_revb_metal).
