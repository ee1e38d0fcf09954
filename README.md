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

## Sign-off

The current release is 1.5. Its layouts are those of the build of commit
a1d7e06, in which the slices and revision A's top are as built at commit
618ecb3. Its sign-off runs were made on that build with the sources of
commit edddf61, each whole and recorded (runs/release_1_5.rst). The
verdicts are given in the following table, with setup at SS and hold at FF
in mode func unless noted.

| Configuration | Verdict | Figures |
|---|---|---|
| vrf_slice | SIGNOFF PASS, 28 checks passed | setup +36.4 ps, hold +17.6 ps, mode shift setup +4.68 ns, IR drop 0.213%, 65.6 mW |
| vrf_slice_revb | SIGNOFF PASS, 29 checks passed | setup +27.4 ps, hold +17.6 ps, IR drop 0.213%; frozen check passed |
| vrf_top | SIGNOFF PASS, 29 checks passed | setup +4.3 ps, hold +4.6 ps, mode shift setup +397.4 ps and hold +4.6 ps, IR drop 1.582%, 550.9 mW |
| vrf_top_revb | SIGNOFF PASS, 30 checks passed | setup +4.2 ps, hold +3.7 ps, mode shift setup +397.4 ps, IR drop 1.583%, 550.3 mW; frozen placement passed with the 57 cells that its hold and setup stages moved |
| vrf_top_revb_metal | SIGNOFF PASS, 30 checks passed | setup +4.2 ps, hold +3.7 ps, mode shift setup +227.5 ps, 550.3 mW; frozen passed (3 spare gates, 0 cells added or moved, 7 nets touched, M5 to M9 and V4 to V8 unchanged) |
| make checks | PASS | on the build of a1d7e06: scan flush of both levels and revisions (top 66,085 / 66,197 flops in 40 chains), four-state outputs, slice utilization 45.7%, SLVT 4.1% / 15.7%, channels 10.368 um, aspect 2.94 to 1, flat timing (setup +8.3 / +8.5 ps slow, hold +14.0 / +13.6 ps fast), ECO counts, views check of all five configurations, feed points |
| make port-clocks | PASS | all five configurations at SS, TT and FF (doc/integration.rst, section 5.3) |

Revision B's top is handed over from its metal step (vrf_top_revb_metal).
Every ECO script and patch of revision B (eco/) and its metal step run on
the current layouts, so none is out of use.

Open items are listed in signoff/pending. The slice's mutants check passes
its bars with eight survivors in each revision. Two of them are caught by a
unit testbench that the check does not run, and the equivalence proofs of
the other six (`make slice-mutant-proofs`) fail, since each is refuted with
the slice's inputs free (runs/release_1_5.rst, section 3). The weaknesses
found in the APB cut-off behavior, the `scan_en` buffer chain and the fences
are listed in runs/faults_1_2.rst, section 7.

## Targets

The following table gives each target of the specification with the results
of release 1.5 (the sign-off runs above, and `make checks` on the build of
commit a1d7e06). Where revisions A and B differ, both are given as A / B.

| Target | Specification | Result | Status |
|---|---|---|---|
| vclk at SS, 0.63 V, 100 C, 5% OCV | 1.0 GHz, setup uncertainty 30 ps | slice +36.4 / +27.4 ps, top +4.3 / +4.2 ps | met |
| Hold, SS/TT/FF, uncertainty 8 ps | no negative slack | slice +17.6 / +17.6 ps, top +4.6 / +3.7 ps (FF) | met |
| Flat timing across the hierarchy | as above | setup +8.3 / +8.5 ps (SS), hold +14.0 / +13.6 ps (FF) | met |
| pclk, scan shift | 100 MHz each, setup and hold in every mode | met in modes func and shift at both levels, `scan_en` timed in mode shift (slice setup +4.68 ns, hold +17.6 ps; top setup +397.4 / +397.4 ps, +227.5 ps after the metal step, hold +4.6 / +3.7 ps) | met |
| Port budgets | lane 380 ps, command 500 ps, APB 5 ns, `scan_en` 500 ps | held by the constraints, sdc check passes at both levels | met |
| Operand read latency | at most 6 cycles pin to pin | 4 to 6 for every accepted read (read admission; `vrf_read_latency_tb` and the slice fence bench), 6 in the workload | met |
| Permute throughput | at least 15 elements per cycle | 16.0 (spread), 15.75 (segment) | met |
| Pass selection | one cycle, revision B included | top setup +4.3 / +4.2 ps | met |
| Static IR drop | 3% per rail: 0.8% slice, 2.2% top | slice 0.213% / 0.213%, top 1.582% / 1.583% | met |
| SLVT cells | at most 28% | slice 4.1% / 4.1%, top 15.7% / 15.7% | met |
| Slice utilization | 46% routed | 45.7% (A) | met |
| Channels between slices | at most 12 um | 10.368 um | met |
| Routing layers | slice M1 to M6, top M7 | slice M2 to M6, top M2 to M7 | met |
| Top aspect ratio | about 3 to 1 (2.9 to 3.1) | 2.94 to 1 (869.184 x 295.920 um) | met |
| ECO budgets | under 150 gates, at most 200 cells a slice and 250 at the top added or moved | slice 84 cells (70 gates, 14 restored registers); top 90 cells (33 gates); metal step 0 cells, 3 spares | met |
| ID word | revision in bits 7:0 | 0x5652_0001 / 0x5652_0002, B's made in metal | met |
| Cells | about 177,000 | 201,630 / 201,998 over all levels | noted |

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
| `make slice-mutant-proofs` | the slice's surviving mutants, each proved equivalent to the RTL or run in the unit testbench that catches it |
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

Release 1.5 is the commit that adds the verdicts above. The files that the
sign-off runs read are those of commit edddf61; the commits after it change
the unit testbenches' fault list, the survivor list and script of the mutant
proofs, the text of the mutant proofs' row in signoff/pending, and
documents. Later commits change only documents and run records. The
hand-off views of all five configurations are built by `make views` under
build/views and are not committed (doc/integration.rst, section 1). The
earlier releases, the commits from which each can be rebuilt and what each
signed off are listed in runs/releases.rst.
