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
pipeline, the command queue and the APB registers.

![Routed top with its eight slices](runs/top_layout.png)

The design is **not signed off** as a whole. `make signoff` on a clean clone
of commit 19af370 rebuilt both levels to GDS and ran both whole sign-offs
and the project's checks (runs/top_signoff_whole.rst, section 5). The lane
slice ended SIGNOFF PASS. At the top 27 checks passed, timing at every corner
in both modes, IR drop, LVS and the constraint audit among them. Its one
open item is DRC rule M4.W.3, 2,780 markers on the banks' supply pins inside
the slices, a fault of the command (section Tools), where an own check
stands in and passes. Its record check failed only on the record's own pending row,
since the run wrote the missing figures, and that row is removed, so the
DRC row alone stays open. Among the project's checks, flat timing
across the hierarchy passes at every corner (+0.1 ps setup at the slow
corner, +7.3 ps hold at the fast one), and routed slice utilization (50.2%
against 46%) is the one that fails. signoff/pending lists every open item
with its figure. The RTL is frozen at commit d28ba02. The figures below come
from the layouts of that RTL built by the flow at commit 19af370, in the run
above, unless a row names another run.

Revision B is built by make as ECOs on the routed databases of revision A
(eco/slice_revb.mk, eco/top_revb.mk). The slice's revision B ended SIGNOFF
PASS (commit 2abc54e, runs/eco_slice_revb.rst). The top's revision B, on the
slices' revision B, passed 28 checks and failed only the same DRC row of the
command (commit 5aed7ed, runs/eco_top_revb.rst), and revision B's scan flush
and flat timing pass. Its retry priority change is far over the ECO budget,
1,220 cells against 250, because revision A's RTL folds the class order into
608 selector registers as a constant. That target is open. The whole runs
of revision B were made one by one on the clean clone's build; make signoff,
which now runs all four configurations and every own check in one piece,
has not yet been run so at commit 5aed7ed or later.

| Target | Specification | Measured | Status |
|---|---|---|---|
| vclk at SS, 0.63 V, 100 C, 5% OCV | 1.0 GHz, setup uncertainty 30 ps | slice +40.8 ps, top +10.7 ps (whole runs); flat timing +0.1 ps (make checks, top_flat_timing section 6) | met |
| Hold, SS/TT/FF, uncertainty 8 ps | no negative slack | slice +18.9 ps, top +2.0 ps at FF (whole runs); flat timing +7.3 ps at FF | met |
| pclk, scan shift | 100 MHz each | met at both levels in modes func and shift (same runs) | met |
| Port budgets | lane 380 ps, command 500 ps, APB 5 ns | held by the constraints; the sign-off sdc check passes at both levels (the slice's 460 ps lane and 500 ps network budgets, 700 ps on its pass outputs) | met |
| SLVT cells | at most 28% | slice 10.6%, top 10.7% (routed, make checks) | met |
| Slice utilization | 46% | 46% when sized, 47.6% placed, 50.2% routed (commit 19af370) | open (routed) |
| Channels between slices | at most 12 um | 10.368 um | met |
| Routing layers | slice M1 to M6, top M7 | slice M2 to M6, top M2 to M7 (sign-off routing checks) | met |
| Static IR drop | 3% per rail: 0.8% slice, 2.2% top, 2.0 mW per bank | slice 0.21% (ideal supplies at its M6 pins, estimate); top 1.46% (10.2 mV) at the bumps (whole run); 7.0% before the grid change of top_layout_03 | met |
| Operand read latency | at most 6 cycles pin to pin | 6 in the workload (bench) | met |
| Permute throughput | at least 15 elements per cycle | 16.00 (64 spread permutes), 15.75 for segment permutes | met |
| Pass selection | one cycle, revision B included | top setup +10.7 ps (A) and +10.3 ps (B) in the whole runs, the selector loop +41.8 ps in B on the layout tool's extraction (eco_top_revb) | met |
| Cells | about 177,000 | 187,217 at synthesis (network width 16) | noted |
| ECO budgets | under 150 gates, 200 cells a slice, 250 at the top | slice 145 cells added (131 gates, 14 flops restored), none moved (eco_slice_revb); top 1,220 cells added, at least 608 gates (eco_top_revb) | met at the slice, open at the top |

The specification is doc/plan.rst (function, pipelines, floorplan, power
grid, clocks) and doc/interface.rst (ports, registers and ordering rules);
doc/design_review.rst lists the review cases and the runs that cover them.
runs/ holds the run records and runs/runs.rst their table.

## Building and testing

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs lint, the sign-off command's lock, design, bench and mutant checks of
the top, the slice's design check, the slice flow through placement with its
floorplan and scan checks, the equivalence of the placed slice with its RTL,
and the early sign-off runs of both levels (about 20 minutes).

Other targets:

| Target | What it does |
|---|---|
| `make slice-final`, `make slice-views` | slice from synthesis to GDS, and its LEF, Liberty (slow, typical, fast), netlist, SPEF and SDC |
| `make slice-revb-gds`, `make slice-revb-views`, `make slice-revb-equiv` | revision B of the slice as an ECO on the routed revision A database (eco/slice_revb.mk), its hand-off views, and its equivalence with the patched RTL |
| `make top-revb-gds`, `make top-revb-equiv`, `make top-revb-count` | revision B of the top as an ECO on the routed revision A top, with the slices' revision B (eco/top_revb.mk), its equivalence with the patched RTL, and its cell count against the budget |
| `make top-final` | top from synthesis to GDS, on the slice's views, with the hold ECO stage on the routed database (`make top-eco`) |
| `make slice-signoff-timing`, `make slice-signoff-layout` | the sign-off command's timing and layout groups on the routed slice |
| `make checks` | the project's own checks: scan flush through every chain (the top's 40 chains, 64,428 flops), four-state outputs after reset, utilization, SLVT share, channel widths, flat timing across the hierarchy, the top's M4.W.3 markers on the banks' supply pins, the ECO cell counts, and the scan flush and flat timing again on revision B; all pass at commit 19af370 and 5aed7ed but routed slice utilization and the top's ECO count |
| `make model` | the Murphi models of the permute messages and the lane pipeline (outside CI, about 12 minutes) |
| `make signoff` | every level from a clean checkout to GDS, revision B's ECOs, then the whole sign-off run of vrf_slice, vrf_top, vrf_slice_revb and vrf_top_revb and the own checks, each to its end (about 1 hour 20 minutes for revision A's two levels on 10 jobs, 11 minutes for the slice's revision B and 56 for the top's) |

The build folder `build/` may be a link to a scratch disk. Every stage is
redone only when the content of its inputs changes.

## Tools

The project needs the sign-off command `signoff` (its verdict SIGNOFF PASS is
the only sign-off), OpenROAD-flow-scripts, OpenROAD, Yosys, Verilator, KLayout
and rumur (for `make model`), and four tools that tools/README.rst names with
their versions and the steps they run. Everything that names those four
stands in tools/.

One item of the sign-off command cannot serve the design. The banks inside the
slices have no layout, and the command draws a black box's pins only where it
is placed at the level that it checks. At the top the slices' via pads on the
banks' M4 supply pins therefore read as rule M4.W.3. That item stays open in
signoff/pending as a fault of the command, and scripts/drc_bank_pins.py
(`make drc-bank-pins`) stands in for it by holding every such marker to a
bank's supply pin. Version 1.6d of the command, retried at commit 19af370,
gave the same 2,780 markers.
