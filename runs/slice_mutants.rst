.. ============================================================================
.. slice_mutants.rst : surviving mutants of the lane slice
.. ============================================================================

Slice Mutant Survivors
======================

1. Runs
-------

The mutant check of the lane slice runs the top's testbench with the mutated
slice in place of all eight ``vrf_slice`` instances (slice ids 0 to 7) and the
twelve runs of the slice's design file. It was run on commit 427d3b2 with
version 1.6d of the sign-off command, for revision A and, after ``make
slice-revb-rtl``, for revision B::

    signoff run signoff/vrf_slice.toml      --only bench,coverage,mutants -j 4 --out build/signoff/slice_mut
    signoff run signoff/vrf_slice_revb.toml --only bench,coverage,mutants -j 4 --out build/signoff/revb_mut
    signoff run signoff/vrf_top.toml        --only lock,design,bench      -j 4 --out build/signoff/top_bench

At the top, design and bench passed (16 of 16 runs), and lock was not
applicable in this checkout. The previous run in the following table is the
last finished run of the same checks in the clean build. The testbench is
unchanged, so the counts before and after are the same (section 4). The
counts are given in the following table.

==========  ========  ==================  ==================  =========
Revision    Draw      Previous run        This run            Bar
==========  ========  ==================  ==================  =========
A           all       28 of 30            28 of 30            26 of 30
A           control   15 of 20            15 of 20            14 of 20
B           all       27 of 30            27 of 30            26 of 30
B           control   15 of 20            15 of 20            14 of 20
==========  ========  ==================  ==================  =========

In both draws mutant 109 was proved equivalent and mutant 93 was set aside by
the command's rule, and both were redrawn.

2. Survivors
------------

Each survivor was traced from the RTL to the slice's outputs. The outcome is
given in the following table. None of them changes what the interface
specification lets the top's ports show, so no test was added.

=======  ==============================================  ===================================
Mutant   Change                                          Outcome
=======  ==============================================  ===================================
0        pass buffer entry 0, input 0: data register     Differs only in stale data of an
         clocked on the falling edge                     input that carries no element
12       bank 5 write enable stuck at 1                  Differs only where the
                                                         specification allows both values
92       fence mark of read port 2, slot 1, not          Fence clears at most one cycle
         refreshed while the request waits               earlier, timing only
103      first walk position loaded in every cycle       Equivalent
         but set-up step 0
105      store entry 0 of issue queue 0 loaded           Equivalent while at most 16
         whenever the write pointer is 0                 passes are held, as the top keeps
107      second walk position, as 103                    Equivalent
111      index slot 0 entry number also loaded at the    Equivalent
         start of a walk
27 (B)   ``cur_op`` bit 1 stuck at 0 in the segment      Equivalent at the top
         test of the zero flag
=======  ==============================================  ===================================

Mutant 0 moves the capture of ``data_q`` of entry 0, input 0, from the rising
edge that ends a landing cycle to the falling edge inside it. The crossbar
output and the landing flag come from registers, so the same word is taken.
The register is read only through the launch, and a pass cannot launch in the
cycle in which one of its reads lands, because ``net_pass_ready`` is
registered and the top acts on it one edge later still. The register's
contents can therefore differ only between power-up and its first landing,
and they do after a random start. That stale word leaves on ``net_out_data``
with a pass that has no read on input 0, and no slice writes it, so no port
of the top can show it.

Mutant 12 writes bank 5 in every cycle with its write address and data
registers, which are loaded only with the enable. While idle it rewrites the
last word with the value already held, and bank 5 has no other writer. A
difference arises at power-up, before the first write, where the bank holds no
defined value, and at a ``vclk`` reset that clears the enable register in the
cycle in which a write-back or permute write loads the address and data. The
unmutated slice then drops that write and the mutant performs it whole. The
interface specification, section 7.1, allows both outcomes for a write-back
and for every element of a command cut off by the reset, and the testbench
accepts both. A test cannot catch the mutant without requiring one of them.

Mutant 92 stops entry 5 (read port 2, slot 1) from taking the mark of a
broadcast while it waits. Every request that can hold that read back (an
older read of its bank or an older write-back of its element) was accepted
earlier, so it is marked. The read is therefore granted at most one cycle
after the last marked request, and the fence clears at most one cycle earlier
than in the unmutated slice, after the read has already been granted. The
permute still writes ``vd`` many cycles later, so every read returns the value
that the specification requires. Only the cycle in which the permute proceeds
can move, and the specification fixes no permute latency.

Mutants 103 and 107 load the first and second walk positions in every cycle
except set-up step 0. The command registers hold still from the start of a
set-up until the next start, so the positions are wrong only in the cycle
after step 0. Strided and segment set-ups finish at step 1 or later and load
them again before the walk can take them. An indexed set-up finishes at
step 0 and can be taken in that cycle, but an indexed walk takes its local
elements from the index reorder buffer and never reads the walk positions.
The next take loads them again.

Mutant 105 clocks store entry 0 of the issue queue of input 0 whenever the
write pointer names it, not only on a store. The entry under the write
pointer holds data only when all 16 entries are full. Each pass in the pass
buffer holds at most one read of input 0, and a pass leaves only at launch,
after its reads have landed, so at most 16 reads of input 0 wait at once. One
of them is in the head register, so at most 15 are in the store, and the
entry under the write pointer is always free.

Mutant 111 also loads ``req_entry_q`` of index slot 0 with the stale position
when an indexed walk starts. A walk finishes only when all its elements have
been offered, which needs every index read answered, so no index read is in
flight at a start. Slot 0 is granted only after a load, which loads the entry
number again, so the stale value never reaches the reorder buffer.

Mutant 27 (revision B) makes the zero flag test treat ``cur_op`` 3 as a
segment. Operation 3 is an error command, which the top completes without a
broadcast, so no slice receives it. The context registers have no reset, so
``cur_op`` can still power up as 3. The flag then differs on a candidate
emitted before reset acts, and afterwards only on ``net_cand_zero`` while
``net_cand_valid`` is low, which the top ignores, until the first candidate
loads the register again. No port of the top can show the mutant.

3. Simulation Cross-Check
-------------------------

The reasoning was checked with a scratch build of the mutated slice that was
not added to the project. A bound monitor folded every output of every slice
into a running hash in every cycle, and each mutant was compared with the
unmutated design in the twelve runs and in random runs with seeds 3 to 8,
each from all-zero, all-one and random start states (54 runs a mutant). Where
a hash differed, a dump of every output in every cycle located the
difference. Revision B's mutant 27 ran in the revision B build, where
mutants 92 and 105 again showed no difference. The results are given in the
following table.

=======  ===============  ====================================================
Mutant   Runs differing   Difference
=======  ===============  ====================================================
0        3 of 54          ``net_out_data`` input 0 only, after a random start
                          (latency, starvation and errors)
12       6 of 54          ``rdata`` of valid reads after a ``vclk`` reset
                          (reset_vclk and reset_both), of a word whose write
                          the reset cut off
92       0 of 54          None
103      0 of 54          None
105      0 of 54          None
107      0 of 54          None
111      0 of 54          None
27 (B)   18 of 54         ``net_cand_zero`` only, after an all-one start
                          (``cur_op`` powers up as 3): in the cycle before
                          reset acts, then while ``net_cand_valid`` is low
                          until the first candidate
=======  ===============  ====================================================

Every survivor of revision A also passed 114 further random runs of the
testbench (seeds 3 to 40, three start states each). Mutant 27 had no such
sweep.

For mutant 92, counters bound to the lane order logic of slice 0 in the
unmutated RTL counted the broadcasts that found entry 5 waiting, which is the
case that the mutant changes, and the cycles in which entry 5 held a mark
that no other entry held. The counts are given in the following table. The
probe is a scratch test that queues two reads of one bank on each read port
of lane 0 and sends a permute to the register of port 2 at offsets of 0 to
15 cycles. In each of those cycles entry 5 was granted, as section 2
predicts, and the mutant changed no slice output in any of these runs.

==================  ========================  ==========================
Run                 Broadcasts, entry 5       Cycles, entry 5 the only
                    waiting                   marked entry (granted)
==================  ========================  ==========================
random, seed 1      6                         3 (3)
workload            5                         2 (2)
probe               4                         4 (4)
==================  ========================  ==========================

4. Equivalence Proofs
---------------------

Each survivor was written as an edit of the RTL in
``tests/cases/slice_survivors.tsv``, taken from the change column of the
mutant check. The check mutates the elaborated netlist, so each edit is
limited to the instance that it names by a condition on the generate index
(for mutant 105, a parameter of the queue that only issue queue 0 sets).
The proofs were run with ``make slice-mutant-proofs`` on commit 92b823d with
these files added. For each mutant the target synthesizes the mutated RTL
with the slice's synthesis script and runs two equivalence jobs on that
netlist. The first proves it against the unmutated RTL of the slice, which is
the claim. The second proves it against the mutant's own RTL, so that the
claim holds for the mutated RTL and not only for its synthesis. Both jobs
leave the registers free and require every power-up of the candidate to act
as some power-up of the RTL, with ``scan_en`` held low. A job that ends
undecided counts as a failure. The slice's inputs are free, so nothing that
the top guarantees is assumed.

The results are given in the following table. Every synthesis step was proved
(exit 0, a certificate accepted by the tool's checker), and every claim was
refuted with a witness.

=======  ========  ===================================  =====================
Mutant   Revision  First difference (frame)             Result
=======  ========  ===================================  =====================
0        A         net_out_data[72] (27)                not equivalent
0        B         net_out_data[72] (27)                not equivalent
12       A         bank 5 write enable (4)              not equivalent
12       B         bank 5 write enable (4)              not equivalent
27       B         net_cand_zero[1] (18)                not equivalent
92       A         bank 5 read enable (18)              not equivalent
92       B         bank 5 read enable (18)              not equivalent
103      A         net_cand_dst_bank[2] (34)            not equivalent
103      B         net_cand_dst_bank[2] (34)            not equivalent
105      A         bank 2 read enable (106)             not equivalent
105      B         bank 0 read enable (90)              not equivalent
107      A         net_cand_dst_bank[5] (34)            not equivalent
107      B         net_cand_dst_bank[5] (34)            not equivalent
111      A         net_cand_src_addr[7] (2,138)         not equivalent
111      B         net_cand_src_addr[8] (2,288)         not equivalent
=======  ========  ===================================  =====================

The target took 10 minutes 21 seconds for both revisions (33 to 50 seconds a
mutant, at four threads for each job) and failed, as it must while any
survivor is neither proved nor caught.

``make slice-mutant-proofs-fail-once`` was run on the same commit and passed
in 33 seconds. A mutant that holds every lane read port while no source read
waits was refuted (``lane_rd0_ready`` differs in frame 6), and survivor 27
listed against revision A's RTL, where its text is absent, was stopped before
synthesis.

The witnesses were not traced back to the top. Every argument of section 2
rests on what the top drives into the slice: that a pass cannot launch in the
cycle in which one of its reads lands (mutant 0), that a write is cut off at a
reset only where both outcomes are allowed (mutant 12), the order in which the
top sends broadcasts and commands (mutants 27, 92, 103, 107 and 111), and that
at most 16 passes are held (mutant 105). With the slice's inputs free these do
not hold, so the refutations neither confirm nor contradict section 2. Mutant
12 cannot be proved at the slice at all, because the banks are compared at
their pins and the mutant drives a write enable that the unmutated slice
leaves low.

One proof at the top was tried outside the target, for mutant 105 of
revision A: the top with all eight slices, synthesized flat from the mutated
RTL, against the unmutated RTL of the top, with both clocks and the same
claim. The tool ended undecided after 549 seconds of a 600-second budget, with
no relation found between the registers, and it advised naming the reset.
That run is not a proof, and a run of it with the reset named was not made.

5. Remaining
------------

All seven survivors of revision A and all eight of revision B remain open,
and both draws still meet their bars. None is proved equivalent, and no test
was added, because none of them changes what the interface specification lets
the top's ports show (section 2). The differences that the tool found need
inputs of the slice that only a slice-level bench could drive, and the
interface specification defines the top's ports only. The open item stands in
the pending list as ``slice_mutant_proofs``. The scratch builds, the probe
test and their results of section 3 stay outside the project.

6. Closing Run
--------------

The closing run of commit 94cfe49 (runs/release_1_0.rst) drew its mutants on
the slice with read forwarding. Its mutant check passed with 28 of 30 caught
(93.3%) and 15 of 20 in control logic (75%), in both revisions. The survivors
are given in the following table, with the change as the check reports it.

=======  ==========  =========================================================
Mutant   Revisions   Change
=======  ==========  =========================================================
0        A, B        Clock of the clock gate of pass entry 0, input 0,
                     inverted, so its data register loads on the falling edge
12       A, B        Bank 5 write enable stuck at 1
92       A, B        Fence mark of entry 5 (read port 2, slot 1) not taken
                     while the entry waits
93       A           ``busy_q`` stuck at 1 in ``stage_src`` of the set-up
103      A, B        First walk position loaded in every cycle but set-up
                     step 0
105      A, B        Store entry 0 of issue queue 0 loaded whenever the write
                     pointer is 0
107      A, B        Second walk position, as 103
111      B           Entry number of index slot 0 also loaded at the start of
                     a walk
=======  ==========  =========================================================

Mutant 93 of revision B was set aside by the command's rule and redrawn as
111. ``tests/cases/slice_survivors.tsv`` was renewed to this list, with the
line numbers of commit 94cfe49. Mutant 111 was checked against the check's
mutated netlist, where it forces the load enable of ``req_entry_q`` of slot 0
high in the cycle of a walk start.

7. Closing Draw: Proofs and Tests
---------------------------------

``make slice-mutant-proofs`` was run on the renewed list (mode replace, free
registers and free slice inputs). It took 15 minutes 5 seconds for both
revisions and failed. Every synthesis step was proved. The claims ended as
given in the following table.

=======  ========  =========================================  ==================
Mutant   Revision  First difference (frame)                   Result
=======  ========  =========================================  ==================
0        A, B      ``net_out_data[72]`` (27)                  not equivalent
12       A, B      bank 5 write enable (4)                    not equivalent
92       A, B      bank 5 read enable (18)                    not equivalent
93       A         none within the budget                     undecided (exit 2,
                                                              449 s)
103      A, B      ``net_cand_dst_bank[2]`` (34)              not equivalent
105      A, B      bank 0 read enable (90)                    not equivalent
107      A, B      ``net_cand_dst_bank[5]`` (34)              not equivalent
111      B         ``net_cand_src_addr[7]`` (2,318)           not equivalent
=======  ========  =========================================  ==================

The same list was then proved from reset (mode twoway, both designs held in
reset for 8 cycles, registers without reset still free, inputs free after
reset, 240 s budget a proof). ``tools/mutant_proofs.py`` accepts this mode
for that purpose. The target took 11 minutes 9 seconds and failed. No claim
was proved, and the first differences are given in the following table.

=======  ========  =========================================  ==================
Mutant   Revision  First difference from reset (frame)        Result
=======  ========  =========================================  ==================
0        A, B      ``net_out_data[102]`` (28)                 not equivalent
12       A         bank 5 write enable (4)                    not equivalent
12       B         bank 5 write enable (1)                    not equivalent
92       A, B      bank 5 read enable (18)                    not equivalent
93       A         none within the budget                     undecided (exit 2,
                                                              235 s)
103      A, B      ``net_cand_dst_bank[2]`` (34)              not equivalent
105      A         bank 1 read enable (224)                   not equivalent
105      B         bank 3 read enable (122)                   not equivalent
107      A, B      ``net_cand_dst_bank[3]`` (30)              not equivalent
111      B         ``net_cand_dst_addr[0]`` (956)             not equivalent
=======  ========  =========================================  ==================

The inputs stay free after reset, so these refutations again need not be
legal inputs of the slice.

For each refuted survivor the question is whether inputs that the slice can
receive from the top, as the plan's slice interface (sections 2 and 5) and the
interface specification describe them, show a difference at a slice port.

Mutant 92 does. A broadcast that finds entry 5 waiting behind five older reads
of its bank, with no other lane traffic, lets the fence clear one cycle early.
The read is still granted before the fence clears, so no value changes, but
the first candidate of the command leaves one cycle earlier on
``net_cand_valid``. The slice bench ``tb/vrf_slice_fence_tb.sv`` drives
exactly this case and requires the candidate at the edge that the plan now
states (section 5.2 of the plan, the fence register follows the marks by one
edge). It runs as an extra bench of both slice configurations, with the
broadcast taken one or two edges after the last read. On the unmutated RTL
both runs pass. On the mutated RTL the run ``broadcast_delay=0`` fails with
the candidate at edge 22 where 23 is required, and ``broadcast_delay=1``
passes, because the set-up then holds the command longer than the fence.

Mutant 0 does not. The data register of entry 0, input 0, takes the same word
half a cycle early. The two can differ only when a launch takes entry 0 at the
edge at which its read lands, or in the power-up content of an input that has
no read. ``net_pass_ready`` rises one edge after the landing, and the top
launches only a pass that all slices report ready, so the first case needs an
illegal launch, which is what the free inputs of both proofs used. The second
is data that no specification defines.

Mutant 12 does not. It differs only where a ``vclk`` reset cuts off a write
that was loaded into the write registers, where section 7.1 of the interface
specification allows both outcomes, and in bank content before the first
write. It cannot be proved at the slice either, because the banks are
compared at their pins and the mutant drives a write enable that the RTL
leaves low.

Mutant 105 does not. The entry under the write pointer of issue queue 0 holds
a waiting read only when 17 reads of input 0 wait. The top admits no slot
while 16 passes are allocated and not launched (plan, section 5.3), so at most
16 reads of input 0 wait, one of them in the head register. The
counterexample pushes more passes than that.

Mutants 103, 107 and 111 do not, for the reasons of section 2 (103 and 107)
and section 2, mutant 111, which still hold for this RTL. Their
counterexamples were not traced to an illegal input, so that part rests on
the argument alone. Mutant 93 changes ``stage_src`` only while no set-up is
busy. After a segment set-up ``step_q`` stays at 9, and the wrap position of
walk lane 1 is then loaded again in every idle cycle, from registers that hold
still until the next start, so it takes the value that it already holds. No
input of the slice can show this, and no proof of it was obtained.

8. Closing Draw: Outcome
------------------------

The outcome of each survivor of the closing draw is given in the following
table.

=======  ========  ====================================================
Mutant   Revision  Outcome
=======  ========  ====================================================
0        A, B      Neither. Needs a launch before ``net_pass_ready``,
                   or shows only undefined data. Refuted from reset
12       A, B      Neither. Shows only at a reset where both outcomes
                   are allowed. Refuted from reset
92       A, B      Caught by test ``vrf_slice_fence_tb``, run
                   ``broadcast_delay=0`` (mutant check in revision A,
                   direct simulation)
93       A         Neither. Undecided, with free registers and from
                   reset
103      A, B      Neither. No legal input (section 2). Refuted from
                   reset with free inputs
105      A, B      Neither. Needs more than 16 passes held. Refuted
                   from reset with free inputs
107      A, B      Neither. No legal input (section 2). Refuted from
                   reset with free inputs
111      B         Neither. No legal input (section 2). Refuted from
                   reset with free inputs
=======  ========  ====================================================

The bench and mutant checks of revision A were run with the new bench::

    signoff run signoff/vrf_slice.toml --only bench,mutants -j 4 --out build/signoff/slice_fence

Both passed (15 of 15 bench runs, 4 minutes 56 seconds). The check caught
mutant 92 and reported 28 of 30 (93.3%) and 16 of 20 in control logic (80%).
By the design file's bench alone, which binds at a release, control logic
stays at 75%. The same checks of revision B (``signoff run
signoff/vrf_slice_revb.toml --only bench,mutants -j 10``, in a scratch
checkout of commit 00441f7 on the release build) gave the same result: bench
15 of 15, mutant 92 caught by ``vrf_slice_fence_tb.broadcast_delay=0``, 28 of
30 and 16 of 20 (80%), and 75% by the design file's bench alone. Extra benches
count for the mutant check but not at a release, so the draw at a release
still holds 92 as a survivor until the top's testbench catches it or the
bench joins the design file. ``make slice-mutant-proofs`` still fails, and the
open item stays in the pending list.
