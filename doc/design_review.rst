=========================
Ovalle-VRF Design Review
=========================

The architecture was reviewed against the requirements before implementation,
and each fault was shown with a failing case. Rows 1 to 13 are the findings of
that review, and rows 14 to 19 the cases of a second pass over the same
architecture. Rows 20 to 23 are the faults that the model checking of the
permute path and the lane pipeline found ("Ovalle-VRF Specification", section
13), and row 24 a fault that the channel-density check found in the placed top.
Rows 25 and 26 come from the review of the read forwarding of the lane
pipeline (section 4 of the specification). That review worked 55 cases in
the forwarding testbench and the top bench's ordering, latency, workload and
reset runs, and showed no fault. The two rows are behaviours that the review
found outside the specification's wording. Row 27 comes from the review of
the class order's tie cell in the pass selector (sections 5.3 and 6), which
proved the selector equal to its former form in both revisions by induction,
compared them over 200,000 random cycles, and ran the directed retry cases of
tests/unit/vrf_selector_cases_tb.sv, all without a fault. Row 28 is a gap
of release 1.1 at the register interface: both revisions read the same ID
word. Rows 29 to 32 are faults of release 1.2 that verification at the top's
ports and a review of the timing modes found, rows 33 to 38 come from the
review of their repair, the read admission and the changed read hold
(sections 4.2 and 4.5 of the specification), and row 39 is a fixed bench that
the repair of row 30 contradicts. That review also worked the
latency bound for every placement of three waiting reads on one bank, the
stream table, forwarding, the reset and starvation of every port, and showed
no fault there.
The following table gives each case, its severity, the fix as the design now
stands and the bench run, model run or flow run that covers it.

+-----+----------------------------------+----------+------------------------------------+----------------------------------+
| No. | Failing case                     | Severity | Fix                                | Covered by                       |
+=====+==================================+==========+====================================+==================================+
| 1   | A strided permute with stride 0  | High     | Lane reads rank ahead of permute   | ``+test=latency``,               |
|     | or 64 sends every pass to one    |          | reads, permute reads are buffered  | ``+test=random``                 |
|     | bank of one slice for 256        |          | in the pass buffer ahead of an     |                                  |
|     | passes. With permute reads       |          | elastic launch, and lane read      |                                  |
|     | ranked first, a lane read of     |          | ``ready`` is held low once a       |                                  |
|     | that bank waits about 256        |          | permute read has waited four       |                                  |
|     | cycles.                          |          | cycles. This replaces the first    |                                  |
|     |                                  |          | fix, which promised a bank in at   |                                  |
|     |                                  |          | most one pass of three.            |                                  |
+-----+----------------------------------+----------+------------------------------------+----------------------------------+
| 2   | v0, v8 and v16 share a bank at   | High     | The pipeline is cut to 4 cycles,   | ``+test=latency``,               |
|     | one element. With a 5-cycle      |          | with the output register at the    | ``+test=workload``               |
|     | pipeline and one read a cycle,   |          | crossbar. Lane reads rank ahead of | (``read_latency_cycles``)        |
|     | the third operand takes 7        |          | permute reads, so three operands   |                                  |
|     | cycles, and 8 with a permute.    |          | in one bank take 6. The register   |                                  |
|     |                                  |          | allocation rule of the first fix   |                                  |
|     |                                  |          | is no longer needed.               |                                  |
+-----+----------------------------------+----------+------------------------------------+----------------------------------+
| 3   | Command 1 writes v3 with vl = 20 | High     | The two slots of a destination     | ``+test=ordering``,              |
|     | and command 2 writes v5 with no  |          | slice are admitted together only   | ``+test=random``                 |
|     | gap. Both slots of destination   |          | when their destination banks       |                                  |
|     | slice 0 name bank 5, both win,   |          | differ (selector level 0).         |                                  |
|     | and one write is lost.           |          |                                    |                                  |
+-----+----------------------------------+----------+------------------------------------+----------------------------------+
| 4   | Command 1 gathers v2 from v1     | High     | WAR hold. A command waits while an | ``+test=ordering``               |
|     | slowly (stride 0), and command 2 |          | unfinished command still reads its |                                  |
|     | writes v1 from v3 at once. The   |          | ``vd`` as ``vs`` or ``vi``.        |                                  |
|     | late reads of command 1 return   |          |                                    |                                  |
|     | data of v3.                      |          |                                    |                                  |
+-----+----------------------------------+----------+------------------------------------+----------------------------------+
| 5   | A lane write to v1[0] waits in   | High     | The slice marks the lane requests  | ``+test=ordering``               |
|     | its skid buffer behind an older  |          | in its skid buffers when a command |                                  |
|     | read, and a permute reading v1   |          | is broadcast, and the command      |                                  |
|     | is issued next. The permute      |          | waits until they are performed.    |                                  |
|     | reads the old value.             |          | The fence now also holds index     |                                  |
|     |                                  |          | reads (row 19).                    |                                  |
+-----+----------------------------------+----------+------------------------------------+----------------------------------+
| 6   | rd0 and rd1 of one lane name     | Medium   | A write-back waits while a read of | ``+test=ordering``               |
|     | bank 0, and wb0 writes the       |          | its element accepted at the same   |                                  |
|     | element of rd1 at the same edge. |          | or an earlier edge waits.          |                                  |
|     | rd1 loses to rd0, wb0 is         |          |                                    |                                  |
|     | granted, and rd1 returns the new |          |                                    |                                  |
|     | value.                           |          |                                    |                                  |
+-----+----------------------------------+----------+------------------------------------+----------------------------------+
| 7   | ``ready`` is loaded high just    | Medium   | ``ready`` is cleared from the      | ``+test=reset_vclk``,            |
|     | before a reset and stays high in |          | reset pipeline one stage ahead of  | ``+test=reset_both``             |
|     | its first cycle. A held          |          | the logic and rises when the logic |                                  |
|     | ``valid`` completes a transfer   |          | leaves reset.                      |                                  |
|     | that the reset then clears.      |          |                                    |                                  |
|     | ``cmd_ready`` has the same       |          |                                    |                                  |
|     | window.                          |          |                                    |                                  |
+-----+----------------------------------+----------+------------------------------------+----------------------------------+
| 8   | vl = 256 and nf = 3 give R = 86, | Medium   | The segment index is computed to 9 | ``+test=segment`` in both        |
|     | and i = 171 gives src = 256 (258 |          | bits. Revision A reads src mod     | revisions                        |
|     | for nf = 5). An 8-bit index      |          | 256, and revision B masks every    |                                  |
|     | wraps to element 0, and the      |          | src at or past vl on all 9 bits.   |                                  |
|     | revision B mask misses it.       |          |                                    |                                  |
+-----+----------------------------------+----------+------------------------------------+----------------------------------+
| 9   | A segment permute with nf = 2    | Medium   | Each destination slice starts its  | ``+test=segment``,               |
|     | and vl = 256 draws on the even   |          | walk at a rotated element.         | ``+test=workload``               |
|     | slices only, 8 elements a pass.  |          | Admission takes two levels, and    | (``segment_elements_per_cycle``) |
|     | With nf = 8 a losing slot still  |          | only bank winners count against a  |                                  |
|     | counts against other slots.      |          | source slice. The three-pass bank  |                                  |
|     |                                  |          | rule, which also cut the rate, is  |                                  |
|     |                                  |          | gone (row 18).                     |                                  |
+-----+----------------------------------+----------+------------------------------------+----------------------------------+
| 10  | M6 is horizontal in the ASAP7    | Medium   | Slice edge pins are on M5, with    | Floorplan run of the slice, CI   |
|     | technology LEF and M7 lies above |          | 826 free tracks between the straps | floorplan check of pin sides and |
|     | the slice, so neither can carry  |          | for 383 lane pins, and the top's   | layers                           |
|     | the slice's north and south edge |          | lane pins are on M5 under them.    |                                  |
|     | pins.                            |          |                                    |                                  |
+-----+----------------------------------+----------+------------------------------------+----------------------------------+
| 11  | A slice lane budget of 400 ps    | Low      | The slice lane budgets are 460 ps  | Flat timing of the top with the  |
|     | against the top's 380 ps leaves  |          | each way.                          | routed slices                    |
|     | 20 ps, less than the 45 ps of    |          |                                    |                                  |
|     | the top's port buffer at SS.     |          |                                    |                                  |
+-----+----------------------------------+----------+------------------------------------+----------------------------------+
| 12  | 32 permutes of 16 passes carry   | Medium   | The figure counts from the first   | ``+test=workload``               |
|     | at least 15 cycles of fill and   |          | to the last pass of a burst of at  | (``permute_elements_per_cycle``, |
|     | drain, so the figure stays at    |          | least 64 permutes that no hazard   | goal 15.0)                       |
|     | 15.3 to 15.5 elements per cycle. |          | holds.                             |                                  |
+-----+----------------------------------+----------+------------------------------------+----------------------------------+
| 13  | Five registered stages of 16 x   | Low      | The estimate is noted, the spine   | First synthesis run, cell count  |
|     | 64 bits take about 10,000 cells, |          | is registered only where the wire  | per level                        |
|     | and a count from the datapath up |          | needs it, and the first synthesis  |                                  |
|     | gives 21,000 for the top against |          | decides. The capacity is 0.5 Mbit. |                                  |
|     | 17,000. The capacity was given   |          |                                    |                                  |
|     | as 2 Mbit.                       |          |                                    |                                  |
+-----+----------------------------------+----------+------------------------------------+----------------------------------+
| 14  | Indexed command A (vd = 1, vl =  | High     | WAW hold. A command also waits     | ``+test=ordering``               |
|     | 8, all indices 0) waits on one   |          | while an unfinished command writes |                                  |
|     | source bank, and strided command |          | the same ``vd``.                   |                                  |
|     | B (vd = 1) follows with no gap.  |          |                                    |                                  |
|     | B writes element 7 first, so     |          |                                    |                                  |
|     | v1[7] ends with the value of A.  |          |                                    |                                  |
+-----+----------------------------------+----------+------------------------------------+----------------------------------+
| 15  | Two retried slots want one bank  | High     | Within a class, slots rank by age, | ``+test=starvation``             |
|     | and the lower slot number wins   |          | kept as registered pairwise order  |                                  |
|     | every tie, so the other slot's   |          | bits, in both revisions. In        |                                  |
|     | element never moves and its      |          | revision B a slot is admitted      |                                  |
|     | command never completes, in      |          | within 17 passes.                  |                                  |
|     | revision B too.                  |          |                                    |                                  |
+-----+----------------------------------+----------+------------------------------------+----------------------------------+
| 16  | With a permute taking the bank,  | High     | As in row 1. Lane reads rank ahead | ``+test=latency``                |
|     | ports streaming v0 and v8 reach  |          | of permute reads, so lock-step     |                                  |
|     | latency 7, and 8 with v16 as     |          | streams give 4, 5 and 6 with or    |                                  |
|     | well, because a port's next      |          | without permutes.                  |                                  |
|     | request waits behind its head.   |          |                                    |                                  |
+-----+----------------------------------+----------+------------------------------------+----------------------------------+
| 17  | wb1 to v1[0] loses its bank to a | High     | Write-backs to one element are     | ``+test=ordering``               |
|     | permute write, and wb0 to v1[0]  |          | performed in acceptance order, and |                                  |
|     | is accepted a cycle later. A     |          | at one edge ``wb1`` last, so its   |                                  |
|     | fixed port order leaves the      |          | value remains.                     |                                  |
|     | older value, and same-edge       |          |                                    |                                  |
|     | write-backs have no defined      |          |                                    |                                  |
|     | outcome.                         |          |                                    |                                  |
+-----+----------------------------------+----------+------------------------------------+----------------------------------+
| 18  | A segment permute with nf = 4    | Medium   | The three-pass rule is dropped and | ``+test=segment``,               |
|     | draws each destination slice's   |          | the walk rotation follows the      | ``+test=workload``               |
|     | sources from two banks. The      |          | segment fields, so nf = 2 and nf = | (``segment_elements_per_cycle``) |
|     | three-pass bank rule then needs  |          | 4 run at 16 elements per pass. The |                                  |
|     | about 40 passes for a register   |          | bank mapping is unchanged.         |                                  |
|     | instead of 16.                   |          |                                    |                                  |
+-----+----------------------------------+----------+------------------------------------+----------------------------------+
| 19  | Write-backs to v3[0] wait behind | High     | The fence holds the command's      | ``+test=ordering``               |
|     | permute writes, and an indexed   |          | index reads as well as its         |                                  |
|     | command with vi = 3 reads its    |          | candidates and source reads until  |                                  |
|     | index before the write lands.    |          | the marked lane requests are       |                                  |
|     | The permute moves the wrong      |          | performed.                         |                                  |
|     | element.                         |          |                                    |                                  |
+-----+----------------------------------+----------+------------------------------------+----------------------------------+
| 20  | A slice sets up a segment        | High     | Each slice queues up to three      | ``+test=ordering``, model run    |
|     | permute in its next context (10  |          | broadcasts that wait for a         | ``permute_contexts``             |
|     | cycles) while its current walk   |          | context, enough for the four tags  |                                  |
|     | runs, and the top, with four     |          | in flight.                         |                                  |
|     | tags to use, broadcasts a third  |          |                                    |                                  |
|     | command. The broadcast finds     |          |                                    |                                  |
|     | both contexts busy and is lost.  |          |                                    |                                  |
+-----+----------------------------------+----------+------------------------------------+----------------------------------+
| 21  | A pass holds its write entry     | High     | The pass buffer has 32 write       | ``+test=random``, model run      |
|     | while it waits for launch and    |          | entries.                           | ``permute_write_entries``        |
|     | while it crosses the network.    |          |                                    |                                  |
|     | With 16 passes waiting and more  |          |                                    |                                  |
|     | in the network, a pass entry is  |          |                                    |                                  |
|     | pushed into a slice whose 16     |          |                                    |                                  |
|     | write entries are all held.      |          |                                    |                                  |
+-----+----------------------------------+----------+------------------------------------+----------------------------------+
| 22  | A lane read of v1[0] is accepted | Medium   | The read takes the value of the    | Model runs                       |
|     | after a write-back to v1[0] that |          | youngest older write-back still    | ``lane_read_latency`` and        |
|     | waits while permute writes hold  |          | waiting (forwarding) and is        | ``lane_no_forward``, the slice   |
|     | its bank cycle after cycle. The  |          | granted as its port's head, with   | unit test "chained reads beside  |
|     | read waits with it, without      |          | no bank, so its latency is 4. The  | permute writes", the chained     |
|     | bound, and later reads of its    |          | write-back is performed later      | reads of ``+test=workload``,     |
|     | port and of its bank wait behind |          | (specification, section 4.3).      | ``+test=ordering``               |
|     | it.                              |          |                                    |                                  |
+-----+----------------------------------+----------+------------------------------------+----------------------------------+
| 23  | Revision B with ties between     | High     | Age order within a class, as in    | Model run ``permute_slot_ties``, |
|     | retried slots broken by slot     |          | row 15.                            | ``+test=starvation``             |
|     | number. The model finds a        |          |                                    |                                  |
|     | retried slot that waits without  |          |                                    |                                  |
|     | bound, the case of row 15.       |          |                                    |                                  |
+-----+----------------------------------+----------+------------------------------------+----------------------------------+
| 24  | A spine band of 75 um, the first | High     | The band is made 116 um tall,      | ``make top-density`` on the      |
|     | estimate, fails the              |          | which offers 3,104 usable tracks,  | placed top                       |
|     | channel-density check on the     |          | over a third above the density.    |                                  |
|     | placed top. Its densest cut      |          | The die was then 765.504 x 298.350 |                                  |
|     | carries about 2,100 to 2,200     |          | um (2.57 to 1), now 765.504 x      |                                  |
|     |                                  |          | 319.950 um (specification, 9.1).   |                                  |
|     | signals, with about 1,100        |          |                                    |                                  |
|     | control wires against the 400    |          |                                    |                                  |
|     | estimated, and the band offers   |          |                                    |                                  |
|     | 2,007 usable tracks.             |          |                                    |                                  |
+-----+----------------------------------+----------+------------------------------------+----------------------------------+
| 25  | A reset of the vclk domain 3 to  | Low      | Allowed. The interface             | Forwarding testbench cases       |
|     | 7 cycles after a read that is    |          | specification (section 7.1) now    | ``reset_at_offset0`` to ``9``    |
|     | answered from a waiting          |          | says that such an element is       | (``make unit``); with            |
|     | write-back. The read returns the |          | undefined after the reset, as for  | ``+reset_strict`` cases 3 to 7   |
|     | write-back's word, and the reset |          | any discarded write-back.          | fail by design of that option    |
|     | then discards the write-back, so |          |                                    |                                  |
|     | the bank keeps the old word.     |          |                                    |                                  |
+-----+----------------------------------+----------+------------------------------------+----------------------------------+
| 26  | ``scan_en`` pulsed high for one  | Low      | None. ``scan_en`` must be low in   | Forwarding testbench, scan case  |
|     | cycle while a write-back waits   |          | functional operation (interface    | (logged, not counted)            |
|     | reloads its skid slot, and a     |          | specification, section 8), and     |                                  |
|     | later read returns the old bank  |          | the design before forwarding did   |                                  |
|     | word.                            |          | the same.                          |                                  |
+-----+----------------------------------+----------+------------------------------------+----------------------------------+
| 27  | The specification quoted a wait  | Low      | The figure is corrected to 67      | ``make unit``                    |
|     | of 82 passes for a retried slot  |          | passes and names the run (section  | (``vrf_pass_selector_tb``)       |
|     | on a hot bank in revision A; the |          | 5.3). It is the same before and    |                                  |
|     | selector's unit test prints 67.  |          | after the tie cell.                |                                  |
+-----+----------------------------------+----------+------------------------------------+----------------------------------+
| 28  | Both revisions ship, and a       | Medium   | ID bits 7:0 give the revision:     | ``+test=apb``,                   |
|     | segment permute with a source at |          | 0x5652_0001 in revision A,         | ``+test=reset_pclk``,            |
|     | or past vl writes the source     |          | 0x5652_0002 in revision B          | ``+test=reset_both`` and the     |
|     | element in revision A and a zero |          | (interface specification, section  | register checks of the other     |
|     | in revision B. Release 1.1 read  |          | 6.1). Revision B's change is made  | tests read ID (bench patch       |
|     | 0x5652_0001 from ID in both, so  |          | in metal on its routed top, from   | eco/revb_bench_id.patch under    |
|     | software cannot tell whether to  |          | three spare gates                  | ``+revision_b``); sign-off of    |
|     | keep the compiler's workaround   |          | (runs/eco_top_revb_metal.rst).     | ``vrf_top_revb_metal`` (bench,   |
|     | for segment reads.               |          |                                    | equiv, rtl, frozen); own checks  |
|     |                                  |          |                                    | ``make top-metal-compare``,      |
|     |                                  |          |                                    | ``make top-metal-count``         |
+-----+----------------------------------+----------+------------------------------------+----------------------------------+
| 29  | An access cut off by a pclk      | High     | The APB response stands one cycle, | ``make unit``                    |
|     | reset leaves its completion      |          | and a waiting access whose master  | (``vrf_apb_reset_tb``), ``make   |
|     | standing, and the next master's  |          | left it raises none (interface     | unit-fail-once``                 |
|     | access takes it: with prst_n     |          | specification, section 7.2).       |                                  |
|     | falling 0.5 ns after the setup   |          |                                    |                                  |
|     | edge of an ID read, a read of    |          |                                    |                                  |
|     | ELEMENTS (200) returns           |          |                                    |                                  |
|     | 0x5652_0001 with no wait state.  |          |                                    |                                  |
+-----+----------------------------------+----------+------------------------------------+----------------------------------+
| 30  | rd0 to rd2 read elements 0 and   | High     | Read admission: a read port takes  | ``make unit``                    |
|     | then 8 of v2, v10 and v18, all   |          | a request only if its waiting read | (``vrf_read_latency_tb``,        |
|     | in bank 2: rd1's second read has |          | is the oldest of its bank (section | latency and ``ready`` in every   |
|     | latency 7 and rd2's 8, against   |          | 4.5).                              | cycle), ``make unit-fail-once``, |
|     | the limit of 6.                  |          |                                    | ``+test=latency``                |
+-----+----------------------------------+----------+------------------------------------+----------------------------------+
| 31  | Gathers whose index reads wait   | High     | Permute and index reads count only | ``make unit``                    |
|     | behind permute source reads of   |          | the cycles that lane reads take    | (``vrf_read_hold_tb``,           |
|     | one bank hold a lane's read      |          | their bank (section 4.2).          | ``vrf_addr_gen_unit_tb``),       |
|     | ports for 301 to 466 cycles      |          |                                    | ``make unit-fail-once``          |
|     | while its reads name other       |          |                                    |                                  |
|     | banks.                           |          |                                    |                                  |
+-----+----------------------------------+----------+------------------------------------+----------------------------------+
| 32  | Both signed-off modes hold       | Medium   | Mode shift leaves ``scan_en`` free | Sign-off slack, mode shift, of   |
|     | ``scan_en`` by case analysis, so |          | at both levels and times both      | all five configurations          |
|     | no path from it is timed, and    |          | clocks together, and the slice's   |                                  |
|     | its 500 ps budget is checked by  |          | views carry its checks (section    |                                  |
|     | nothing.                         |          | 8).                                |                                  |
+-----+----------------------------------+----------+------------------------------------+----------------------------------+
| 33  | Each read port holds at most one | Low      | None. The read and write-back      | --                               |
|     | waiting read, so the second skid |          | ports keep one skid buffer, age    |                                  |
|     | entry of a read port is used     |          | matrix and interlock structure     |                                  |
|     | only in alternation with the     |          | (section 4.5).                     |                                  |
|     | first.                           |          |                                    |                                  |
+-----+----------------------------------+----------+------------------------------------+----------------------------------+
| 34  | A second admission term (reads   | Medium   | The term is removed from the RTL   | ``vrf_read_latency_tb`` (the     |
|     | of the most named bank less one, |          | and the documents.                 | term is still checked)           |
|     | plus lower ports taken, at most  |          |                                    |                                  |
|     | 2) follows from the first and    |          |                                    |                                  |
|     | never changes ``ready``, yet     |          |                                    |                                  |
|     | lengthened the path from the     |          |                                    |                                  |
|     | lane pins to ``ready``.          |          |                                    |                                  |
+-----+----------------------------------+----------+------------------------------------+----------------------------------+
| 35  | The documents counted a permute  | Medium   | The next read of each network      | ``vrf_read_hold_tb``             |
|     | read's losses differently (any   |          | input counts, in every cycle in    |                                  |
|     | queued read against the next     |          | which a lane read takes its bank,  |                                  |
|     | read of an input, a loss shared  |          | and the hold occurs only while a   |                                  |
|     | with a lower permute read), so   |          | permute runs (interface            |                                  |
|     | the hold was not one rule.       |          | specification, section 4.1).       |                                  |
+-----+----------------------------------+----------+------------------------------------+----------------------------------+
| 36  | Interface specification 5.4 said | Low      | The row names the read hold.       | --                               |
|     | that lane access to other        |          |                                    |                                  |
|     | registers is affected only by    |          |                                    |                                  |
|     | bank waits, which the read hold  |          |                                    |                                  |
|     | contradicts.                     |          |                                    |                                  |
+-----+----------------------------------+----------+------------------------------------+----------------------------------+
| 37  | The lane model has two read      | Medium   | The model takes three read ports   | ``make model``                   |
|     | ports and no admission, so a     |          | and the admission, with a run that | (``lane_admission``,             |
|     | wait of two cycles and the       |          | switches it off (section 13).      | ``lane_no_admission``)           |
|     | three-port tie cannot be         |          |                                    |                                  |
|     | reached.                         |          |                                    |                                  |
+-----+----------------------------------+----------+------------------------------------+----------------------------------+
| 38  | The path from the lane pins      | Low      | A row in section 12.2, met by the  | Sign-off slack of ``vrf_slice``  |
|     | through the bank decode and the  |          | slice's layout.                    |                                  |
|     | age compare to the read          |          |                                    |                                  |
|     | ``ready`` registers has no       |          |                                    |                                  |
|     | budget.                          |          |                                    |                                  |
+-----+----------------------------------+----------+------------------------------------+----------------------------------+
| 39  | The slice fence bench took two   | Medium   | The bench holds each request until | Bench, coverage and mutants      |
|     | reads of bank 1 on every read    |          | ``ready`` takes it, checks every   | checks of ``vrf_slice`` and      |
|     | port at two successive edges,    |          | read for a latency of 4 to 6       | ``vrf_slice_revb``               |
|     | and the last was granted five    |          | cycles and the first candidate for | (runs/release_1_5.rst)           |
|     | cycles after it was taken        |          | no earlier than the fence allows.  |                                  |
|     | (latency 8).                     |          |                                    |                                  |
+-----+----------------------------------+----------+------------------------------------+----------------------------------+
