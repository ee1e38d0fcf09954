.. ============================================================================
.. release_1_5.rst : sign-off of release 1.5
.. ============================================================================

Release 1.5: Sign-off with the Corrected Fence Bench
====================================================

1. Change
---------

Release 1.5 signs off the layouts of release 1.4 with the corrected slice
fence bench (tb/vrf_slice_fence_tb.sv). No RTL, constraint, flow or layout
file changed, and no stage was rebuilt: the slices and revision A's top are
those of the build of commit 618ecb3, and revision B's top and its metal
step those of the build of commit a1d7e06.

The bench of release 1.4 made every read port take two reads of bank 1 at
two successive edges and required each to be accepted at once. Since a bank
grants one lane read a cycle, the last of the six reads returned 8 cycles
after it was taken, against the operand read latency of at most 6. Under the
read admission rd1 and rd2 were not ready at its edge 14, so the bench failed
with no mutant on, and with it the coverage and mutants checks of both slice
configurations and the levels check of every top.

The corrected bench keeps the six reads, the command and the broadcast
delays of 0 and 1. Each port now holds its request until ``ready`` takes it,
every response must come 4 to 6 cycles after its acceptance, and the first
candidate must come no earlier than the fence allows (the response edge of
the last marked read). In both slice revisions the bench gave the following
lines, counted in edges from the first acceptance:

::

    FENCE broadcast delay 0, last response at edge 9, candidate at edge 10
    FENCE broadcast delay 1, last response at edge 9, candidate at edge 11
    BENCH PASS

Under the read admission every marked read is granted before the strided
command's set-up ends, so the set-up and not the fence sets the candidate's
edge. The rows vrf_slice*:coverage and vrf_slice*:mutants left
signoff/pending, and the comment above the extra bench in both slice
configurations states what the bench holds.

2. Sign-off Runs
----------------

Each configuration was run whole and recorded, one at a time, with
``signoff run -j 12 --record`` on the sources of commit edddf61. During the
top runs, commits ca1c9a7 to 9614bd8 changed the unit fault list, the mutant
proofs and their row in signoff/pending, and the datasheet; that row names
no check of these configurations. The slices
ran first, since each top's levels check follows its slices. The results are
given in the following table (setup at SS and hold at FF in mode func).

==================  =============  ==============  ======  ======  =================================
Configuration       Run (UTC)      Verdict         Setup   Hold    Other figures
                                                   (ps)    (ps)
==================  =============  ==============  ======  ======  =================================
vrf_slice           11:52-12:08    SIGNOFF PASS,   +36.4   +17.6   shift setup +4.68 ns, IR 0.213%,
                                   28 passed                       65.6 mW, coverage 100% / 100%,
                                                                   mutants 86.7% (control 80.0%)
vrf_slice_revb      12:17-12:32    SIGNOFF PASS,   +27.4   +17.6   frozen 7 of 7, IR 0.213%,
                                   29 passed                       65.7 mW, coverage 100% / 100%,
                                                                   mutants 86.7% (control 80.0%)
vrf_top             12:33-14:02    SIGNOFF PASS,   +4.3    +4.6    shift setup +397.4 ps, hold
                                   29 passed                       +4.6 ps, IR 1.582%, 550.9 mW,
                                                                   levels passed
vrf_top_revb        14:02-15:18    SIGNOFF PASS,   +4.2    +3.7    shift setup +397.4 ps, IR
                                   30 passed                       1.583%, 550.3 mW, frozen 7 of 7
                                                                   (57 moved cells excepted)
vrf_top_revb_metal  15:18-16:30    SIGNOFF PASS,   +4.2    +3.7    shift setup +227.5 ps, IR
                                   30 passed                       1.583%, 550.3 mW, frozen 17 of 17
==================  =============  ==============  ======  ======  =================================

Every figure that the runs record equals the row of runs/signoff.csv from
the runs of release 1.4, so the file was written again unchanged. Each
top's levels check passed, since its slices now pass. CI
(``.ci/run`` with an empty HOME on a fresh clone of commit 9614bd8, on
three cores beside the sign-off runs) passed in 1,439 seconds.

3. Mutant Survivors
-------------------

Both slice draws have the same eight survivors. Their outcome is given in
the following table, from the mutants check of the runs above and from
``make slice-mutant-proofs`` on the renewed survivor list
(tests/cases/slice_survivors.tsv), which took 9 minutes 8 seconds for both
revisions and failed.

=======  ==================================  ==========================================
Mutant   Change                              Outcome
=======  ==================================  ==========================================
0        pass buffer entry 0 clocked on      refuted with free inputs (net_out_data[72],
         the inverted clock                  frame 27 in A, 28 in B)
1        one older-load term of the lane     caught by vrf_read_latency_tb (34 errors,
         order stuck at 1                    ``ready`` low with the admission rule met)
12       bank 5 write enable stuck at 1      refuted (bank 5 write enable, frame 4)
20       one port's second skid entry left   caught by vrf_read_latency_tb (3,888 errors
         out of the read admission           with all three ports mutated; 638, 1,107
                                             and 1,398 for ports 0, 1 and 2 alone)
92       fence mark of read port 2's         refuted (bank 3 read enable, frame 18);
         second skid entry never set by a    cannot show at a slice port under inputs
         broadcast                           that the top drives (below)
105      address set-up keeps first_j        refuted (net_cand_dst_bank[2], frame 34)
         outside step 0
107      pass queue 0 entry 0 stores every   refuted (bank 0 read enable, frame 119 in A,
         cycle                               90 in B)
109      address set-up keeps second_j       refuted (net_cand_dst_bank[5], frame 34)
         outside step 0
=======  ==================================  ==========================================

Mutants 1 and 20 follow from the read admission of release 1.3, which the
read latency bench checks in every cycle. Both are now put back by sed in
``make unit-fail-once`` (mutant 20 on each port alone), and the survivor
list names that bench for them. The sign-off's mutants check runs only the
top's bench and the slice fence bench, so it still lists them.

Mutant 92 was caught by the old fence bench, which required the candidate at
exactly the fence edge. It leaves unmarked a lane read that was accepted
before the broadcast edge and still waits at it. Under the read admission
such a read is granted by the cycle after the broadcast, so the fence clears
one or two cycles early at most. An index command issues its first index
read three cycles after the broadcast at the earliest, and a strided command
emits four cycles after it, and in both the correct fence is clear by then.
The pass buffer sees a source read of the tag only after the top has taken a
candidate of that tag, which is five cycles after the broadcast at the
earliest. A slice bench that fed a pass read of the tag right after the
broadcast made ``net_pass_ready`` rise one cycle early, which the top never
drives. Traces of every slice output were compared cycle by cycle between the
RTL and the mutant in five random runs and the ordering, latency, workload
and starvation runs of the top's bench, and in the read latency and read hold
benches. The fence differed in up to three cycles of a run, and no port
differed. This argument is not a proof, and the row stays in
signoff/pending with the refuted survivors.

4. Not Run
----------

No stage of either level was rebuilt, and ``make checks``, ``make
port-clocks`` and ``make spare-cells`` were not run again, since their
inputs did not change. Their figures are those of release 1.4 on the build
of commit a1d7e06 (runs/faults_1_2.rst, section 8). No release run from a
fresh clone was made.
