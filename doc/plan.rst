========================
Ovalle-VRF Specification
========================

1. Design
=========

Ovalle-VRF is the permuting vector register file of one vector core. It holds
32 registers of 256 elements of 64 bits (0.5 Mbit) in 64 banks of the kit's
1R1W 128 x 64 register-file macro (``fakeregfile_128x64``, 8.36 x 33.6 um, all
pins on its west edge on M4). The design is split into eight identical lane
slices, hardened once and placed eight times, and a top that holds the inner
stages of the permute network, the pass selector, the command queue and the APB
registers. The kit is ASAP7, and figures are at the SS corner (0.63 V, 100 C)
unless a figure says otherwise. The ports and their behaviour are given in the
interface specification.

The hierarchy is given in the following table. Cell counts are estimates that
the first synthesis replaces.

+--------+---------------+--------------------+--------------------+----------+--------------------+
| Level  | Module        | Instances          | Cells (estimate)   | Macros   | Sign-off names     |
+========+===============+====================+====================+==========+====================+
| Slice  | ``vrf_slice`` | 8, ``u_slice0`` to | 20,000             | 8 banks  | ``vrf_slice``,     |
|        |               | ``u_slice7``       |                    |          | ``vrf_slice_revb`` |
+--------+---------------+--------------------+--------------------+----------+--------------------+
| Top    | ``vrf_top``   | 1, with the        | 17,000 own (21,000 | 8 slices | ``vrf_top``,       |
|        |               | network in         | counted from the   |          | ``vrf_top_revb``   |
|        |               | ``u_spine``        | datapath up)       |          |                    |
|        |               | (``vrf_spine``)    |                    |          |                    |
+--------+---------------+--------------------+--------------------+----------+--------------------+

Macros, clock gates and synchronizers are instantiated only through their
wrappers (``vrf_bank``, ``vrf_clock_gate`` and ``vrf_sync``). Every flop is reset
synchronously or has no reset, because no ASAP7 scan flop has an asynchronous
reset.

2. Slice Interface
==================

The slice has the lane ports of one lane, named as at the top without the lane
number (``lane_rd0_valid`` and so on), on its south edge. It also has ``vclk``, a
synchronous ``rst_n`` from the top's reset pipeline, ``slice_id[2:0]`` tied per
instance, ``scan_en``, ``scan_in[3:0]`` and ``scan_out[3:0]``. Its network ports
are prefixed ``net_`` and leave the north edge. Every network port is driven
straight from a register on its source side. With P = 2 items per bundle (network
width 16), item m of a bundle sits at bits [m x W +: W].

The network ports that the top drives are listed in the following table.

+------------------------------------------------+---------+--------------------------------------+
| Ports                                          | Width   | Use                                  |
+================================================+=========+======================================+
| ``net_cmd_valid``, ``net_cmd_tag``,            | 49      | Command broadcast, a one-cycle pulse |
| ``net_cmd_op``, ``net_cmd_vd``,                |         | in all slices at once, with the      |
| ``net_cmd_vs``, ``net_cmd_vi``,                |         | internal tag (0 to 3)                |
| ``net_cmd_vl``, ``net_cmd_stride``,            |         |                                      |
| ``net_cmd_offset``, ``net_cmd_nf``             |         |                                      |
+------------------------------------------------+---------+--------------------------------------+
| ``net_cand_ready``                             | 1       | The slice's candidate FIFO takes two |
|                                                |         | more candidates in each of the next  |
|                                                |         | two cycles                           |
+------------------------------------------------+---------+--------------------------------------+
| ``net_pass_valid``                             | 1       | A pass is allocated, and every slice |
|                                                |         | pushes one entry                     |
+------------------------------------------------+---------+--------------------------------------+
| ``net_rd_valid``, ``net_rd_bank``,             | 26      | Source reads of the pass in this     |
| ``net_rd_addr``, ``net_rd_tag``                |         | slice, input 2s + k                  |
+------------------------------------------------+---------+--------------------------------------+
| ``net_wr_valid``, ``net_wr_zero``,             | 24      | Destination writes of the pass in    |
| ``net_wr_bank``, ``net_wr_addr``               |         | this slice, output 2d + m            |
+------------------------------------------------+---------+--------------------------------------+
| ``net_launch``, ``net_swap_in``                | 2       | Launch of the oldest unlaunched      |
|                                                |         | pass, with its stage 1 setting       |
|                                                |         | (``net_swap_in`` is 0 without a      |
|                                                |         | launch)                              |
+------------------------------------------------+---------+--------------------------------------+
| ``net_in_valid``, ``net_swap_out``             | 2       | Delivery of the oldest undelivered   |
|                                                |         | pass, with its stage 7 setting       |
+------------------------------------------------+---------+--------------------------------------+
| ``net_in_data``                                | 128     | Network output for this slice        |
+------------------------------------------------+---------+--------------------------------------+

The network ports that the slice drives are listed in the following table.

+------------------------------------------------+---------+--------------------------------------+
| Ports                                          | Width   | Use                                  |
+================================================+=========+======================================+
| ``net_cand_valid``, ``net_cand_src_slice``,    | 54      | Two candidates per cycle in walk     |
| ``net_cand_src_bank``, ``net_cand_src_addr``,  |         | order, item 0 the older              |
| ``net_cand_dst_bank``, ``net_cand_dst_addr``,  |         |                                      |
| ``net_cand_zero``, ``net_cand_tag``            |         |                                      |
+------------------------------------------------+---------+--------------------------------------+
| ``net_pass_ready``                             | 2       | Bit 0, the oldest unlaunched entry   |
|                                                |         | holds all its valid read data. Bit   |
|                                                |         | 1, the same for the next entry. Both |
|                                                |         | describe the entries after the pop   |
|                                                |         | of a launch seen in the same cycle   |
+------------------------------------------------+---------+--------------------------------------+
| ``net_out_data``                               | 128     | Data of the pass launched one cycle  |
|                                                |         | earlier, after the stage 1 switch    |
+------------------------------------------------+---------+--------------------------------------+

A slice therefore has 417 network pins, 256 for data and 161 for control, and
383 lane pins.

3. Element Mapping
==================

The mapping of elements to slices, banks and words is given in the interface
specification (section 3). The bank is (j + r) mod 8, so the same element of
registers that differ mod 8 falls in different banks, and a lane that streams
consecutive elements moves to a new bank every cycle. The bank and word address
of a lane request are computed as it is accepted and stored with it in the skid
buffer.

4. Lane Access Pipeline
=======================

4.1 Stages
----------

A lane read passes the stages given in the following table. Edge E0 accepts
the request.

+--------+------------------------------------+--------------------------------------------------+
| Edge   | Register                           | Work in the following cycle                      |
+========+====================================+==================================================+
| E0     | Request with bank and word         | Bank arbitration, ordering interlocks and the    |
|        | address, in the skid buffer at the | choice of a forwarding source                    |
|        | south edge                         |                                                  |
+--------+------------------------------------+--------------------------------------------------+
| E1     | Bank read address and enable,      | Macro access. A forwarded word is taken from its |
|        | beside each macro, and the         | skid slot                                        |
|        | forwarding select of each read     |                                                  |
|        | port                               |                                                  |
+--------+------------------------------------+--------------------------------------------------+
| E2     | Macro read edge, and the forwarded | Read data after about 220 ps, read crossbar      |
|        | word of each read port             | (one-hot AND-OR, with the forwarded word as one  |
|        |                                    | more term on the lane outputs)                   |
+--------+------------------------------------+--------------------------------------------------+
| E3     | Output register at the crossbar,   | About 80 um of wire to the south pin, 380 ps     |
|        | driving ``rvalid`` and ``rdata``   | outside the top                                  |
+--------+------------------------------------+--------------------------------------------------+
| E4     | Receiver samples the data          |                                                  |
+--------+------------------------------------+--------------------------------------------------+

A read that wins its bank at once therefore has a latency of 4 cycles. The two
cycles up to the limit of 6 are kept for bank waits. A read that takes its
word from a waiting write-back (section 4.3) passes the same stages without a
bank, so it also returns 4 cycles after its grant. A write-back granted in
cycle t loads the bank write registers at t + 1 and writes the macro at t + 2,
the same edge at which a read granted in cycle t reads it. A read that follows
a write-back of its element and is granted no later than that write-back is
forwarded, and the interlocks in section 4.3 keep a dependent write-back at
least one cycle after the access it depends on, so the design never relies on
the macro's behaviour when one address is read and written at the same edge.

4.2 Bank Priorities
-------------------

Each bank has one read port and one write port, granted in each cycle in the
orders given in the following table. Only the head entry of each lane port
competes.

+------------+--------------------------------------+--------------------------------------------+
| Port       | First                                | Then                                       |
+============+======================================+============================================+
| Read       | Lane read heads, oldest first, lower | Permute source reads, then index reads of  |
|            | port number at one edge              | indexed permutes                           |
+------------+--------------------------------------+--------------------------------------------+
| Write      | Permute writes, which arrive from    | Lane write-back heads that no interlock    |
|            | the network at a fixed time and are  | holds, oldest first, ``wb0`` before        |
|            | always accepted                      | ``wb1`` at one edge                        |
+------------+--------------------------------------+--------------------------------------------+

Lane reads rank ahead of permute reads, so a permute never adds latency to an
accepted lane read. A forwarded lane read takes no read port and is left out
of this order. Two permute reads of one bank go to input k = 0 first, and
two index reads of one bank likewise. Permute reads make progress because the
slice holds the ``ready`` of its three lane read ports low once a permute or
index read has lost its bank to lane reads in four cycles, and again in each
later cycle in which it loses it to them. A cycle counts when a lane read takes
the bank, whether or not a permute read of a lower input also names it. Cycles
in which only other permute reads take the bank do not count, since a hold of
the lane cannot help there. The permute read of each network input is the head
of its queue, and it counts only while the fence of its tag is clear (section
5.2). The lane reads already accepted then drain, and the waiting permute read
takes the bank. Write-back ports are not held.

4.3 Ordering Interlocks
-----------------------

Each lane entry stores its register and element, and the interlocks compare
every entry of both skid buffer slots of every port, not only the heads.
The following rules hold.

* A write-back head is not granted while a read of the same element accepted at
  the same or an earlier edge has not been granted.
* A write-back head is not granted while another write-back to the same
  element accepted earlier has not been granted (at one edge, ``wb0`` first).

Age among the ten entries of a lane is kept exactly, with an age matrix or
acceptance stamps.

A read is never held back by a write-back. When write-backs to its element
accepted at an earlier edge are still waiting, the read takes the data of the
youngest of them (forwarding). It is granted as soon as it heads its port, takes
no bank read port, and passes E1 to E3 like a bank read, so responses of a port
stay in order and the read returns 4 cycles after its grant. The write-back is
performed later in its own turn, and permute writes can still delay it without
bound (interface specification, section 4.4), but no read waits for it.

The youngest write-back is picked in the E0-E1 cycle from registers. Between
ports the write-back interlock's matrix gives the order, and within a port the
head is the older slot. The pick is registered at E1 as a one-hot select of the
four write-back slots. In the E1-E2 cycle the word is taken from its slot into a
register of the read port. It enters the output register's AND-OR at E3 as a
ninth term, which is at most one more gate level after the macro. A write-back
slot is loaded again one edge after its pop at the earliest, because its port
is not ready while both slots are full, so the word is still in the slot when
the write-back was granted in the same cycle as the read.

Both remaining interlocks are still needed. A write-back performed ahead of an
older read of its element would change the value that the read returns, and
two write-backs of one element performed out of order would leave the older
value in the bank. The wait of a write-back behind a read is bounded by the
read's latency.

4.4 Reset of the Lane Ports
---------------------------

The slice registers ``rst_n`` once (``rst_q``) and clears its logic from
``rst_q``. The lane ``ready`` registers are cleared from ``rst_n`` directly, one
stage earlier, so ``ready`` is low in every cycle in which ``rst_q`` is low and
rises at the edge at which ``rst_q`` rises. A transfer accepted at the edge at
which ``rst_q`` falls is cleared with the rest of the logic. The banks are not
cleared.

4.5 Read Admission
------------------

Each bank grants one lane read a cycle, so a read accepted behind two or more
older reads of its bank would wait more than the two cycles that the latency
of 6 leaves. A read port therefore takes a request only if its read of the
next cycle, if it has one, is then the oldest read of its bank, and so is
granted in that cycle. Since ``ready`` is registered, the slice decides this
one cycle ahead, from the next state of the age matrix (section 4.3).

Each read port then holds at most one waiting read, every waiting read heads
its port, and every bank with a waiting read grants one of them in each cycle.
A bank is named by at most three waiting reads, one from each port, so a read
that the port takes finds at most two older reads of its bank and is granted
within two cycles. The rule adds a few gate levels after the bank arbitration
and after the bank decode of the new requests, ahead of the ``ready``
registers (section 12.2). Streams of consecutive elements keep three reads a
cycle, and streams that meet on one bank wait once and then run apart
(interface specification, section 4.3).

With at most one waiting read, the second entry of a read port's skid buffer
holds a request only in alternation with the first. The entries are kept, so
that the read and write-back ports share one skid buffer, one age matrix and
one set of interlocks.

5. Permute Path
===============

The permute path has five parts: the command queue, an address generator in
each slice, the window and pass selector, the switch-setting pipeline, and the
network with the pass buffers. The permute formulas are given in the interface
specification (section 5).

5.1 Command Queue and Issue
---------------------------

The top holds a four-entry command queue behind ``cmd_valid`` and
``cmd_ready``. Up to four commands are in flight, each with an internal tag
(0 to 3), and ``cmd_tag`` is kept beside the internal tag. The queue head is
issued when a tag is free and the head has no RAW, WAR or WAW hazard with a
command in flight. A hazard holds it until that command is done. Error
commands and commands with vl = 0 are issued as soon as a tag is free, without
a hazard check. They take an internal tag, count as in flight and complete in
order like any other command, but are never broadcast.

The issue registers stand at the east end of the band, about 700 um from
slice 0, which is more wire than half a cycle allows. They therefore feed one
copy of the broadcast registers per slice (``g_bcast[s]``), placed in the band
above slice s, which loads one cycle after issue and drives that slice's
``net_cmd_*`` ports. The spine takes its own copy at the same edge, so its
element counts stay aligned with what the slices see, and every slice sees
the broadcast in the same cycle.

5.2 Address Generator
---------------------

Each slice's address generator (``vrf_addr_gen``) walks the local elements j of
the destination with 8j + d < vl, for its slice d, and produces two candidates
per cycle. A candidate carries the source slice, source bank and word, the
destination bank and word, a zero flag and the internal tag. It holds two
command contexts, current and next, so the set-up of the next command overlaps
the current walk. The set-up takes 10 cycles for a segment permute (the
divisions), 2 for a strided one and 1 for an indexed one. A slice with no local
element below vl (vl <= d) ignores the broadcast. Without more room, a
broadcast could reach a slice whose two contexts are both busy, for example
behind the set-up of a segment permute. A three-entry queue therefore holds
the broadcasts that wait for a context, and since only four tags are in
flight, a broadcast always finds room. For an indexed
permute it reads ``vi`` in its own slice with index reads, up to two per cycle
in walk order.

The walk starts at a rotated local element j0 and runs j0, j0 + 1, and so on
up to the last local element below vl, and then from 0 up to j0 - 1. The
rotation spreads the sources of one pass over the slices. It is
j0 = 4 x (d AND mask), with the mask given in the following table, and j0 = 0
when j0 is not below the slice's count of local elements under vl.

+----------------------------+----------------+----------------------------------------------+
| Kind                       | mask           | Sources of destination slice d at vl = 256   |
+============================+================+==============================================+
| Strided, indexed           | 0              | No rotation                                  |
+----------------------------+----------------+----------------------------------------------+
| Segment, nf = 2            | 4 (binary 100) | Slices 0 to 3 start in field 0, slices 4 to  |
|                            |                | 7 in field 1                                 |
+----------------------------+----------------+----------------------------------------------+
| Segment, nf = 4            | 6 (binary 110) | Slices 2m and 2m + 1 start in field m        |
+----------------------------+----------------+----------------------------------------------+
| Segment, nf = 8            | 7 (binary 111) | Slice d starts in field d                    |
+----------------------------+----------------+----------------------------------------------+
| Segment, other nf          | 0              | The sources already spread                   |
+----------------------------+----------------+----------------------------------------------+

With vl = 256, nf = 2 and nf = 4 then give each source slice two reads per pass
in different banks, which is the full rate of 16 elements per pass. Without the
rotation, nf = 2 draws on the even slices only and runs at half rate. With
nf = 8, both slots of a destination slice mostly name one source bank, so that
case stays below full rate. The rotation is fixed by nf, so at vl below 256 the
fields no longer line up with it and nf = 2 and nf = 4 run below full rate.

The expected segment rates are given in the following table, for a burst of 16
segment permutes with vl = 256, in elements per pass. They are estimates from a
cycle model of the walk and the selector, not from the RTL. The workload run
measures 15.75 elements per cycle for nf = 1, 2 and 4 and 10.54 for nf = 8.

+----------+------+------+------+------+------+------+------+------+
| nf       | 1    | 2    | 3    | 4    | 5    | 6    | 7    | 8    |
+==========+======+======+======+======+======+======+======+======+
| Rev. A   | 16.0 | 16.0 | 10.7 | 16.0 | 9.6  | 9.9  | 10.3 | 10.6 |
+----------+------+------+------+------+------+------+------+------+
| Rev. B   | 16.0 | 16.0 | 11.1 | 16.0 | 10.3 | 10.7 | 13.8 | 10.6 |
+----------+------+------+------+------+------+------+------+------+

At the edge at which the slice takes a broadcast from its copy of the
broadcast registers, it marks every lane request in its skid buffers with the
command's tag, including one accepted at that edge. Until no marked request
remains, the slice
emits no candidate of that command, issues no index read of it and performs
no source read of it. A mark clears when its request is granted. This fence
orders the permute after every lane access accepted before the command. The
fence register follows the marks by one edge. Where the fence and not the
set-up holds a command back, its first candidate is therefore sampled by the
top at the same edge as the response of the last marked lane read.

5.3 Window and Pass Selector
----------------------------

The top keeps a candidate FIFO of eight entries per destination slice. The
window holds 16 slots, two per destination slice (slots 2d and 2d + 1),
refilled in order from that slice's FIFO. A slot holds a candidate, a valid bit
and a class, new or retried. The age order of the 16 slots is kept as
registered pairwise order bits. A refilled slot becomes the youngest, and slots
refilled at one edge are ordered by slot number. Age order is needed in
revision B as well, because with ties between retried slots broken by slot
number alone, a slot can lose every tie to a lower-numbered one and starve.

Slot a ranks ahead of slot b by class first and then by age, as given in the
following table. The class order is one signal (``retry_first``) from a tie
cell behind a wrapper (``vrf_tie``), set low or high by the selector's local
parameter ``RETRY_FIRST``. Synthesis keeps the cell, so the constant is not
folded into the precomputed next states. The signal enters only the class bit
of each slot, which is formed for every fill of the slot from registers alone,
ahead of the decisions of the pass. The admission levels and the one-cycle
selection are unchanged.

+--------------+----------------------------+------------------------------------------------+
| Revision     | Class order                | Within a class                                 |
+==============+============================+================================================+
| A            | New ahead of retried       | Older ahead of younger                         |
+--------------+----------------------------+------------------------------------------------+
| B            | Retried ahead of new       | Older ahead of younger                         |
+--------------+----------------------------+------------------------------------------------+

The selector admits a set of slots in one cycle by a parallel rule of three
levels, given in the following table.

+----------+----------------------------------------------------------------------------------+
| Level    | Rule                                                                             |
+==========+==================================================================================+
| 0        | Of the two slots of one destination slice that name the same destination bank,   |
|          | only the higher-ranked may be admitted in this pass                              |
+----------+----------------------------------------------------------------------------------+
| 1        | A slot that passes level 0 and is not a zero slot wins its source bank when no   |
|          | higher-ranked slot that passes level 0 and is not a zero slot names the same     |
|          | source slice and bank                                                            |
+----------+----------------------------------------------------------------------------------+
| 2        | A bank winner is admitted when fewer than two bank winners of higher rank name   |
|          | its source slice. A zero slot is admitted when it passes level 0                 |
+----------+----------------------------------------------------------------------------------+

Level 0 is applied first, so a slot that it holds back claims no source bank and
does not count against its source slice. Valid slots that are not admitted
become retried. An admitted slot is refilled
at the same edge. A pass is allocated only when at least one slot is admitted.
Within source slice s, the first admitted read by rank takes network input
2s and the second 2s + 1. Slot 2d + m takes output 2d + m. No slot is admitted
while the passes allocated but not launched fill the 16-entry pass buffer.

The highest-ranked valid slot is admitted in every pass, because no slot ranks
ahead of it at any level. In revision B this is the oldest retried slot, so a
slot waits at most 16 passes, one as a new slot and 15 behind older retried
slots, and is admitted in the 17th at the latest. In revision A it is the
oldest new slot, and a retried slot can wait as long as new slots keep naming
its bank or its source slice (67 passes on a hot bank in the selector's unit
test, seed 1, ``make unit``).

The pass selector is the design's only single-cycle loop. Everything after it,
from request formatting to the switch settings, is pipelined.

5.4 Switch Setting and Network
------------------------------

The network is a Benes network of 16 inputs with seven stages of eight
two-by-two switches. A switch set to cross gives out[m] = in[1 - m]. The
switch-setting pipeline completes the admitted set to a full permutation,
sending unused inputs to unused outputs, and computes the 56 switch settings by
the looping algorithm, one level of the recursion after the other. The levels
are given in the following table. Each of them takes a new pass in every cycle.

+----------------------+----------------+--------------------+------------------------------------+
| Level                | Stages set     | Walk steps per     | Cycles                             |
|                      |                | cycle              |                                    |
+======================+================+====================+====================================+
| One of 16 inputs     | 1 and 7        | 1                  | 8                                  |
+----------------------+----------------+--------------------+------------------------------------+
| Two of 8 inputs      | 2 and 6        | 2                  | 2                                  |
+----------------------+----------------+--------------------+------------------------------------+
| Four of 4 inputs,    | 3, 4 and 5     | 2                  | None, unregistered into the        |
| then the middle      |                |                    | settings queue                     |
| stage                |                |                    |                                    |
+----------------------+----------------+--------------------+------------------------------------+

One walk step a cycle at 16 inputs and two at 8 keep each level's cycle short
enough for the wires of the band. The settings are queued per pass in a
16-entry FIFO. When the queue is empty, the settings of a new pass go straight
to the launch.

The stages are placed as given in the following table.

+------------+--------------------------------+--------------------------------------------------+
| Stage      | Place                          | Notes                                            |
+============+================================+==================================================+
| 1          | Source slice s (switch s)      | After the read crossbar, inputs 2s and 2s + 1    |
+------------+--------------------------------+--------------------------------------------------+
| 2 and 6    | Band, above the two slices     | Stage 6 registered                               |
|            | that each switch serves        |                                                  |
+------------+--------------------------------+--------------------------------------------------+
| 3 to 5     | Band, in the two middle        | Stages 3 and 5 registered. The longest network   |
|            | columns                        | link is half as long as with every stage above   |
|            |                                | its own slices                                   |
+------------+--------------------------------+--------------------------------------------------+
| 7          | Destination slice d (switch d) | Ahead of the bank write registers, outputs 2d    |
|            |                                | and 2d + 1                                       |
+------------+--------------------------------+--------------------------------------------------+

5.5 Pass Buffer and Launch
--------------------------

Each slice holds a pass buffer of 16 entries. An entry holds P reads (valid,
bank, word, tag, done flag and 64 bits of data) and P writes (valid, zero flag,
bank, word). The write halves have 32 entries, because a pass keeps its writes
while it waits for launch (up to 16 passes) and while it crosses the network,
so 16 write entries would overflow.
Entries are pushed in order on ``net_pass_valid``. For each input
k the reads issue in pass order, one per cycle, when the bank is not taken by
a lane read and the fence of the read's tag is clear. The data lands in the
entry through the permute outputs of the read crossbar.

Launch is elastic. The top launches a pass when its switch settings are ready
and all eight slices report it ready on ``net_pass_ready``, at most one pass per
cycle. A top register set at edge t drives its port during the following cycle,
and the slice acts at edge t + 1. For a launch at edge t, the slice applies
stage 1 to the oldest entry's data and registers ``net_out_data`` at t + 1. The
spine carries the data through stages 2 to 6 and drives ``net_in_data`` with
``net_in_valid`` and ``net_swap_out`` from a register set at edge u. The
destination slice applies stage 7, loads its bank write registers at u + 1 and
writes the macro at u + 2. Zero entries write 0, and entries with write valid
low write nothing.

The launch decision (``launch_next`` in the pass control) is the AND of the
eight slices' ready bits with the queue state, and on the wide top the end
slices' bits cross about 370 um of band before they reach it. It is therefore
built with those bits last: the bits of the slices nearest the band's centre
join first, with the queue state, and the end slices' bits join at the last
level. Every load of the decision (the settings queue's count and read
pointer, the launch and swap registers, the launch's clock gate and the pass
selector's count of pending passes) has both of its results formed ahead of
it, and the decision only selects between them. The cycles are those of the
first form, which ``make rtl-change-equiv`` proves.

The timing of one pass is given in the following table, counted from the
launch at edge t.

+--------------------------------------------+---------------------------+
| Event                                      | Edge                      |
+============================================+===========================+
| Selection of the pass                      | t - 15 at the latest      |
+--------------------------------------------+---------------------------+
| Stage 1 output registered in the source    | t + 1                     |
| slice (``net_out_data``)                   |                           |
+--------------------------------------------+---------------------------+
| ``net_in_data`` registered (u)             | t + 4                     |
+--------------------------------------------+---------------------------+
| Bank write registers loaded, ``tag_done``  | t + 5                     |
| of a tag whose last write this is          |                           |
+--------------------------------------------+---------------------------+
| Macro write                                | t + 6                     |
+--------------------------------------------+---------------------------+

A pass holds its entry in the pass buffer from its selection to its launch.
At full rate the 15 cycles between them keep 15 of the 16 entries busy, so the
selector never pauses. One cycle more would fill the buffer and make the
selector pause. Because the source reads are performed ahead of the launch and
held in the buffer, a lane read that takes a bank delays only the launch,
never the pass selector.

5.6 Completion
--------------

The top counts the elements of each internal tag per pass and counts them down
as they are delivered. A command is done when all its vl writes are in the
bank write registers. ``cmd_done`` then reports it, in order of acceptance,
after every older command, and at the earliest 2 cycles after the last write
reached the bank write registers. A lane read accepted at or after the edge at which
``cmd_done`` is sampled is granted in the cycle after that edge at the earliest
and reads the macro two edges later, after the permute's last write.

5.7 Network Width 8
-------------------

The network width is a parameter (``NET_WIDTH``) with the values 16 (the design)
and 8. At 8, each slice offers one read and one write per pass, the slices hold
no stage 1 or stage 7, and the top holds the whole 8-input Benes network of
five stages. Level 2 then admits one read per source slice, and the window
holds one slot per destination slice. Width 8 must elaborate and synthesize.

6. Revisions
============

Revision B carries two changes made as ECOs on the routed databases of revision
A, given in the following table. Both revisions ship.

+----------------+----------------+--------------------------------+--------------------------------+
| Change         | Level          | Revision A                     | Revision B                     |
+================+================+================================+================================+
| Retry priority | Top, pass      | New slots rank ahead of        | Retried slots rank ahead of    |
|                | selector       | retried ones, so a gather      | new ones (``RETRY_FIRST`` = 1, |
|                |                | element can starve             | the class order's tie high)    |
+----------------+----------------+--------------------------------+--------------------------------+
| Segment mask   | Slice, address | A segment read past vl reads   | The zero flag is set for src   |
|                | generator      | the bank and writes element    | >= vl on all 9 bits, so the    |
|                |                | src mod 256                    | bank read is masked and zero   |
|                |                |                                | is written                     |
+----------------+----------------+--------------------------------+--------------------------------+

Both are designed in from the start. The first changes only the tie cell that
gives the class order. The floorplan keeps that tie as one cell on one net,
where the flow would give each load a tie of its own. On the routed top the
ECO rebuilds the cell on its own site with the tie-high master of the same
footprint, keeps its name and net, and routes that one net again. No cell is
added or moved, and the clock tree and the selection loop are untouched. The
second adds one 9-bit compare and reuses the zero flag that indexed permutes
already carry to the source slice. All eight slice instances take it.

The budgets of each change are given in the following table.

+----------------------------------------------+----------------------+----------------------+
| Budget                                       | Slice                | Top                  |
+==============================================+======================+======================+
| Gates added by the change                    | under 150            | under 150            |
+----------------------------------------------+----------------------+----------------------+
| Cells added or moved                         | 200                  | 250                  |
+----------------------------------------------+----------------------+----------------------+
| Clock gates added                            | 0                    | 0                    |
+----------------------------------------------+----------------------+----------------------+

The clock tree is frozen. A new flop, where one cannot be avoided, goes on an
existing clock leaf and an existing scan chain. Spare cells are placed in each
level after global placement, densest around the pass selector and the address
generator. The revision A RTL and scripts stay as they are, and each change is
kept as a patch that the ECO build applies to a copy.

7. Clocks and Resets
====================

7.1 Clocks
----------

The clocks are given in the following table. They are asynchronous to each
other.

+----------+----------+--------------+--------------+--------------------------------------------------+
| Clock    | Port     | Function     | Scan shift   | Domain                                           |
+==========+==========+==============+==============+==================================================+
| vclk     | ``vclk`` | 1.0 ns       | 10.0 ns      | Slices, network, command queue, ``vclk`` side of |
|          |          |              |              | the APB registers                                |
+----------+----------+--------------+--------------+--------------------------------------------------+
| pclk     | ``pclk`` | 10.0 ns      | 10.0 ns      | APB logic                                        |
+----------+----------+--------------+--------------+--------------------------------------------------+

7.2 Reset Pipeline
------------------

The raw resets reach only their synchronizers at the west end. The
synchronized ``vclk`` reset is carried to every slice by a register pipeline of
equal depth, so all slices and the top's own ``vclk`` logic leave reset in the
same cycle. The stages are given in the following table, counted in ``vclk``
edges after ``vrst_n`` changes.

+--------+--------------------------------------------+------------------------------------------+
| Edge   | Stage                                      | Place                                    |
+========+============================================+==========================================+
| 1      | Synchronizer, first flop                   | West end                                 |
+--------+--------------------------------------------+------------------------------------------+
| 2      | Synchronizer, second flop                  | West end                                 |
+--------+--------------------------------------------+------------------------------------------+
| 3      | Stage A                                    | West end of the spine                    |
+--------+--------------------------------------------+------------------------------------------+
| 4      | Stage B                                    | Spine centre                             |
+--------+--------------------------------------------+------------------------------------------+
| 5      | One register per slice, driving the        | Spine, above the slice's north edge      |
|        | slice's ``rst_n``                          |                                          |
+--------+--------------------------------------------+------------------------------------------+
| 6      | ``rst_q`` and the lane ``ready`` registers | Slice                                    |
+--------+--------------------------------------------+------------------------------------------+
| 7      | Logic cleared                              | Slice                                    |
+--------+--------------------------------------------+------------------------------------------+

A metastable first flop can add one edge. The top's command port and
registers use a pipeline of the same depth. ``prst_n`` passes through its own
two-flop synchronizer on ``pclk`` to the APB logic. In test mode both
synchronizers are bypassed, so ``vrst_n`` drives stage A and ``prst_n`` the APB
logic directly, and the resets can be controlled in capture.

Ready falls one stage ahead of the logic's reset, so no transfer is accepted
into logic that is being cleared. This closes the case of a ``ready`` that was
loaded high just before the reset arrived.

7.3 Crossings
-------------

Single bits cross between the clocks through two-flop synchronizers. Register
values cross by a four-phase request and acknowledge handshake. The request
and the acknowledge each pass a synchronizer, and the data is held stable while
the request is up. The ``vclk`` side samples a register in one cycle and holds
the value with its acknowledge. A synchronized copy of the ``vclk`` reset state
tells the APB logic to end ``vclk`` register accesses with PSLVERR, including one
that is waiting for its handshake. After a reset the ``vclk`` side takes a
request only once it has seen the request low, so a request left high across
the reset is never performed.

7.4 Minimum Reset Lengths
-------------------------

The ``vclk`` side of the register handshake (``vrf_vclk_regs``) is reset from
the command logic's stage, so it is cleared at the seventh ``vclk`` edge after
``vrst_n`` falls, or the eighth with a late synchronizer. Its ready status then
passes a two-flop synchronizer on ``pclk``. Until the APB logic sees it, the APB
logic can still start an access and raise its request on the stale status. The
lengths that follow from this are derived in the following table, with the
``pclk`` period of 10 ns.

+------------+----------------------------------------------------+----------------------------+
| Reset      | Path to clear                                      | Length                     |
+============+====================================================+============================+
| ``vrst_n`` | The handshake side is cleared within 8 ``vclk``    | 64 ``vclk`` cycles         |
|            | edges. A request can still be raised at the third  |                            |
|            | ``pclk`` edge after that (30 ns) and reaches the   |                            |
|            | ``vclk`` side through 3 more edges, 41 ``vclk``    |                            |
|            | cycles after ``vrst_n`` falls. The ``vclk`` side   |                            |
|            | must still be in reset then, so that the request   |                            |
|            | is never performed, and it can take a request from |                            |
|            | the seventh edge after ``vrst_n`` rises at the     |                            |
|            | earliest. That needs 35 cycles, and the rest is    |                            |
|            | margin                                             |                            |
+------------+----------------------------------------------------+----------------------------+
| ``prst_n`` | 2 ``pclk`` cycles in the synchronizer, 1 to clear  | 8 ``pclk`` cycles          |
|            | the APB logic, 1 more for a late synchronizer.     |                            |
|            | The handshake needs no more, because after reset   |                            |
|            | the APB logic raises a new request only once the   |                            |
|            | old acknowledge has fallen. The rest is margin     |                            |
+------------+----------------------------------------------------+----------------------------+

8. Test
=======

Every flop except the first flop of each synchronizer becomes a scan flop. The
flow swaps the flops after the floorplan and stitches the chains by location
after a first global placement, and the RTL ties ``scan_out`` low. A chain holds
at most 2,000 flops, stays in one clock domain, and never ends on a
synchronizer's first flop.

The chains are given in the following table, with the slice's register count
from the first synthesis (run record "First Synthesis and Network Width") and
the top's from the placed top.

+------------+------------+----------+--------------------+----------------------+
| Level      | Clock      | Chains   | Flops              | Flops per chain      |
+============+============+==========+====================+======================+
| Slice      | vclk       | 4        | 6,479              | about 1,620          |
+------------+------------+----------+--------------------+----------------------+
| Top        | vclk       | 7        | 11,100             | 1,586 (1,584 in the  |
|            |            |          |                    | last)                |
+------------+------------+----------+--------------------+----------------------+
| Top        | pclk       | 1        | 43                 | 43                   |
+------------+------------+----------+--------------------+----------------------+

The largest slice groups are the pass buffer (about 2,900 flops) and the bank
write registers (about 580). The largest top groups are the spine's data
registers (about 3,100) and the candidate FIFOs (about 1,700).

Clock gates are used only through ``vrf_clock_gate``, which wraps the kit's ICG
cell with its test enable driven by ``scan_en``. There is one gate per register
group with an enable: pass buffer entries, skid entries, window slots, bank
write data and the wide pipeline registers.

Both levels are placed and routed in a timing mode of their own, mode layout,
which is mode func with ``scan_en`` left free, so that the hold repair sees the
shift paths. At the top ``test_mode`` is held at 0 as in mode func, and the
paths that it opens, the bypass of the reset synchronizers, are timed in mode
shift.

9. Floorplan
============

9.1 Top
-------

The top is one row of the eight slices along the south edge, lane 0 at the
west, under a spine band along the north edge. The sizes of the routed top are
given in the following table. They follow from the slice's outline and the
floorplan settings, each rounded up to the grid named, so that sites, M5 tracks
and rows line up across the slices (the flow's floorplan log, ``top size``
lines, of the build of commit 5137f49 with these settings).

+------------------------------+--------------------+------------------------------------------+
| Item                         | Size               | Derivation                               |
+==============================+====================+==========================================+
| Slice                        | 92.016 x 164.160   | Die of section 9.2                       |
|                              | um                 |                                          |
+------------------------------+--------------------+------------------------------------------+
| West and east ends           | 30.240 um each     | 30 um rounded up to 0.432 um (8 sites, 9 |
|                              |                    | M5 tracks). APB, resets and scan at the  |
|                              |                    | west, command port at the east           |
+------------------------------+--------------------+------------------------------------------+
| Slice pitch                  | 102.384 um         | 92.016 + 10 um rounded up to 0.432 um    |
+------------------------------+--------------------+------------------------------------------+
| Channel between slices       | 10.368 um          | 102.384 - 92.016, at most 12 um          |
+------------------------------+--------------------+------------------------------------------+
| Width                        | 869.184 um         | 30.240 + 8 x 92.016 + 7 x 10.368 +       |
|                              |                    | 30.240                                   |
+------------------------------+--------------------+------------------------------------------+
| South margin                 | 5.400 um           | 5 um rounded up to four rows (1.080 um), |
|                              |                    | for the port buffers under the slices    |
+------------------------------+--------------------+------------------------------------------+
| Gap above the slices         | 5.130 um           | 5 um keep-out, the band's foot rounded   |
|                              |                    | up to a row (0.270 um)                   |
+------------------------------+--------------------+------------------------------------------+
| Spine band                   | 120.150 um, full   | 120 um from the channel-density check    |
|                              | width              | (section 9.4), its top rounded up to a   |
|                              |                    | row                                      |
+------------------------------+--------------------+------------------------------------------+
| North margin                 | 1.080 um           | Core margin                              |
+------------------------------+--------------------+------------------------------------------+
| Height                       | 295.920 um         | 5.400 + 164.160 + 5.130 + 120.150 +      |
|                              |                    | 1.080                                    |
+------------------------------+--------------------+------------------------------------------+
| Die area                     | 257,208 um2        | 869.184 x 295.920, at most 262,000 um2   |
+------------------------------+--------------------+------------------------------------------+
| Aspect ratio                 | 2.94 to 1          | 869.184 / 295.920, target 2.9 to 3.1     |
+------------------------------+--------------------+------------------------------------------+

The band is taller than the 75 um of the first estimate, because far more
control wiring crosses its densest cut than that estimate allowed for
(section 9.4). The slice is sized for its routed utilization (section 9.2)
and is made wide enough for the row of eight to reach about three times the
top's height: release 1.0 used a slice of 79.056 x 192.240 um and a top of
765.504 x 319.950 um (2.39 to 1). The wider top needs two more measures,
which runs/top_reshape.rst records: the clock gates whose registers spread
over more than 150 um of the band are cloned per column after placement
(TOP_GATE_SPLIT), so that the tree does not balance one gate's leaves across
the band, and the pass control takes the far slices' ready bits last
(section 5.5), since they now cross about 370 um of band.

Slice s is placed at x = 30.240 + 102.384 s um, y = 5.400 um, in R0. The
network stages sit in the band as given in section 5.4, with the pass selector
and the switch-setting pipeline at its centre and each candidate FIFO above its
own slice. The command queue sits at the band's east end and the APB registers
at its west end.

9.2 Slice
---------

The slice core is 89.856 x 162.000 um at 46% utilization after routing,
counting cells, taps and macros, and the die adds a margin of 1.080 um on
every side (92.016 x 164.160 um, 15,105 um2 against at most 15,400). The core
width is the setting of 89.8 um rounded to 0.432 um, chosen so that the row
of eight slices makes the top about three times as wide as it is tall
(section 9.1). The height is computed from the synthesized cell area at the
floorplan and rounded up to 2.16 um, so the height moves with the netlist.
The scan swap adds its area first, and the clock tree, hold buffers, taps
and timing repair then grow the cells by about 15% up to routing, so the
cells are counted at 1.15 times their synthesized area. Sized at 46% of the
synthesized area alone, the slice routed at 50.2%. The following table gives
the figures of the floorplan of the build of commit 5137f49 with this sizing
(the flow's floorplan log, ``slice size`` lines), which routed at 45.7%
(``make utilization-slice-routed``).

+------------------------------+--------------------+------------------------------------------+
| Item                         | Area (um2)         | Derivation                               |
+==============================+====================+==========================================+
| Cells at synthesis           | 3,350.6            | Synthesized netlist                      |
+------------------------------+--------------------+------------------------------------------+
| Scan swap                    | 487.4              | Scan flops for plain flops               |
+------------------------------+--------------------+------------------------------------------+
| Cells at routing, estimated  | 4,413.7            | 1.15 x (3,350.6 + 487.4)                 |
+------------------------------+--------------------+------------------------------------------+
| Banks                        | 2,247.2            | 8 x 8.36 x 33.6                          |
+------------------------------+--------------------+------------------------------------------+
| Core                         | 14,556.7           | 89.856 x 162.000, from (4,413.7 +        |
|                              |                    | 2,247.2) / 0.46 / 89.856 = 161.15 um     |
|                              |                    | rounded up to 2.16 um                    |
+------------------------------+--------------------+------------------------------------------+

The eight macros take 17% of the core. They stand in two columns of four, at
the west and east edges of the core. The west column is mirrored (MY) and
the east column is in R0, so the pins of both face the central strip. A
column is 4 x 33.6 = 134.4 um of macros in the 162.0 um height, centred. With
a 1 um halo, the central strip is about 71 um wide. The read and write
crossbars, the skid buffers and the pass buffer are placed in it.

The lane ports enter the south edge in the top's pin order, and the network
ports leave the north edge straight into the band. The slice routes on M1 to
M6.

9.3 Pins
--------

The pins are placed as given in the following table.

+--------------------------+--------------+------------------------------------------------------+
| Pins                     | Layer        | Place                                                |
+==========================+==============+======================================================+
| Slice lane ports (383)   | M5           | South edge, in the top's order                       |
+--------------------------+--------------+------------------------------------------------------+
| Slice network ports      | M5           | North edge. Command, candidate and launch-ready      |
| (417)                    |              | ports west of the centre, pass entries and delivery  |
|                          |              | east of it                                           |
+--------------------------+--------------+------------------------------------------------------+
| Slice clock, reset,      | M5           | North edge centre, the clock on the track nearest    |
| ``slice_id`` and scan    |              | the centre                                           |
+--------------------------+--------------+------------------------------------------------------+
| Slice supplies           | M6           | Straps of the slice grid                             |
+--------------------------+--------------+------------------------------------------------------+
| Top lane ports (3,064)   | M5           | South edge, under the slice pins they feed           |
+--------------------------+--------------+------------------------------------------------------+
| Top command port         | M5           | South edge, east end                                 |
+--------------------------+--------------+------------------------------------------------------+
| Top APB, reset and test  | M6           | West edge                                            |
+--------------------------+--------------+------------------------------------------------------+
| Top ``vclk``             | M7           | North edge centre                                    |
+--------------------------+--------------+------------------------------------------------------+

M5 is the highest vertical layer of the slice and carries its edge pins. At
0.048 um it gives 1,602 tracks across the core. The grid's M5 straps stand
every 1.35 um (section 10), and a pin keeps 0.25 um clear of each strap, which
leaves 826 free tracks over the span in which the pins are spread, 3 um in from
each corner. They carry 383 lane pins on the south edge and 431 pins on the
north edge (417 network pins, the clock, reset, ``slice_id`` and scan).

On the south edge, lanes run 0 to 7 from west to east. Each lane's ports run
``rd0``, ``rd1``, ``rd2``, ``wb0``, ``wb1``, each port's signals in the order of
the lane port table of the interface specification (section 2.1), and each bus
LSB first. The command port follows lane 7.

9.4 Spine Band Height
---------------------

The band is sized by the wires that run along it. "Nearly Optimal Algorithms
and Bounds for Multilayer Channel Routing" (Section 1) defines the density of a
channel as the largest number of nets that cross one vertical cut and shows it
to be a lower bound on the number of tracks. Every signal that crosses a cut
needs a horizontal track of its own on one of the band's horizontal layers (M2,
M4 and M6). The usable tracks summed over these layers must exceed the density
by at least a third, which leaves room for the detours of a real router and for
the clock trunk and reset pipeline.

The first estimate counted the wires of the middle cut from the stage
placement: about 1,024 data wires of the inner network (16 buses of 64 bits)
and up to about 400 control wires, 1,424 nets in all, which a band of 75 um
covered. That estimate is replaced by the densest cut of the placed top, which
the channel-density check (``make top-density``) measures. The check counts
each signal once, with all its repeaters, and takes every vertical cut of the
band. The densest cut lies near the centre and carries about 2,100 to 2,200
signals. About 1,070 of them are network data, close to the estimate. About
1,100 are control wiring between the candidate FIFOs, the window, the pass
selector and the switch-setting pipeline around the centre, nearly three times
the estimate. A band of 75 um offers 2,007 usable tracks, fewer than the
density itself, so it fails the check. The band was therefore made 116 um
tall for release 1.0. On the wider top of section 9.1 the densest cut of the
placed top carried 2,365 signals, 50 tracks more than a band of 116.1 um
holds with a third in reserve, so the band is now 120 um (120.150 um after
rounding), where the placed top's densest cut carries 2,341 signals and the
check passes (the build of commit 5137f49 with these settings; placement
moves the count by about 100 signals from run to run).

The usable tracks of the band of 120.150 um are given in the following table,
as the check counts them at the densest cut. A track is lost where a supply strap
of its layer crosses the cut, and the usable share of the rest, an estimate,
allows for the layer's other uses.

+--------+---------------+------------+-------------+----------------------+---------+---------+
| Layer  | Pitch         | Tracks     | Under       | Rest taken by        | Usable  | Usable  |
|        |               |            | straps      |                      | share   |         |
+========+===============+============+=============+======================+=========+=========+
| M2     | 7 tracks per  | 3,116      | 446         | Cell pins and local  | 25%     | 667     |
|        | 0.27 um row   |            |             | nets                 |         |         |
+--------+---------------+------------+-------------+----------------------+---------+---------+
| M4     | 0.048 um      | 2,503      | 0           | Vias to M3 and M5    | 60%     | 1,501   |
+--------+---------------+------------+-------------+----------------------+---------+---------+
| M6     | 0.064 um      | 1,877      | 132         | Vias                 | 60%     | 1,047   |
+--------+---------------+------------+-------------+----------------------+---------+---------+
| All    |               |            |             |                      |         | 3,215   |
+--------+---------------+------------+-------------+----------------------+---------+---------+

The usable tracks come to 26.8 per um of band height. A third above 2,341
signals is 3,122 tracks, which needs at least 117 um. The band of 120 um offers
3,215, 37% above that density, so it passes with a third in reserve.

10. Power Grid
==============

The grid layers are given in the following table. The first whole sign-off
run of the top found 7.0% of drop in the south margin, whose rails had no M5
strap under the slices, and the slices draw 96% of the top's power (65.5 mW
each), so the margin straps were added and the upper layers made denser
(runs/top_signoff_whole.rst).

+----------+----------+--------------+--------------------------------------------------------------+
| Level    | Layer    | Direction    | Use                                                          |
+==========+==========+==============+==============================================================+
| Slice    | M1, M2   | Horizontal   | Rails on every row (0.27 um), M2 over M1                     |
+----------+----------+--------------+--------------------------------------------------------------+
| Slice    | M5       | Vertical     | Straps 0.120 um wide, a VDD and VSS pair every 2.7 um, so a  |
|          |          |              | strap every 1.35 um                                          |
+----------+----------+--------------+--------------------------------------------------------------+
| Slice    | M4       | Horizontal   | A wire over each M4 supply pin of each macro, 8.16 um long,  |
|          |          |              | within the macro's M4 obstruction, so that the via pads stay |
|          |          |              | legal where the macro is not drawn                           |
+----------+----------+--------------+--------------------------------------------------------------+
| Slice    | M5       | Vertical     | Over each macro, straps 0.216 um wide, a pair every 2.16 um, |
|          |          |              | crossing its M4 supply pins and meeting the M6 straps        |
+----------+----------+--------------+--------------------------------------------------------------+
| Slice    | M6       | Horizontal   | Straps 0.288 um wide, a VDD and VSS pair every 5.4 um. The   |
|          |          |              | slice's supply pins                                          |
+----------+----------+--------------+--------------------------------------------------------------+
| Top      | M1, M2   | Horizontal   | Rails as in the slice, in the band and the ends              |
+----------+----------+--------------+--------------------------------------------------------------+
| Top      | M5, M6   | Vertical,    | Straps 0.120 um (M5) and 0.288 um (M6) wide, a pair every    |
|          |          | horizontal   | 10.8 um, in the band and the ends. The M6 straps take about  |
|          |          |              | 7% of the band's M6 tracks                                   |
+----------+----------+--------------+--------------------------------------------------------------+
| Top      | M5, M6   | Vertical,    | In the south margin under each slice, M5 straps 0.120 um     |
|          |          | horizontal   | wide in every second gap that the slice leaves between its   |
|          |          |              | lane pins (every 2.7 um), VDD and VSS in turn, and one VSS   |
|          |          |              | M6 strap along the margin                                    |
+----------+----------+--------------+--------------------------------------------------------------+
| Top      | M7       | Vertical     | Straps 0.544 um wide, a pair every 10.8 um over the whole    |
|          |          |              | top, landing on the slices' M6 pins                          |
+----------+----------+--------------+--------------------------------------------------------------+
| Top      | M8       | Horizontal   | Straps 2.0 um wide, a pair every 6 um                        |
+----------+----------+--------------+--------------------------------------------------------------+
| Top      | M9       | Vertical     | Straps 2.0 um wide, a pair every 10 um, fed from bumps on a  |
|          |          |              | 50 um pitch per rail, the two rails staggered by half of it  |
+----------+----------+--------------+--------------------------------------------------------------+

Static IR drop is limited to 3% of the supply per rail and shared out between
the levels, because their drops add. The slice takes 0.8% and the top 2.2%,
with 2.0 mW for each macro. The first estimate of current is given in the
following table, at the supply of 0.7 V at which the drop is checked.

+--------------+----------------------------------------------+----------------+------------------+
| Level        | Power (estimate)                             | Current        | IR budget        |
+==============+==============================================+================+==================+
| Slice        | 16 mW for the macros and about 20 mW of      | 51 mA          | 0.8%, 5.6 mV     |
|              | logic, 36 mW                                 |                |                  |
+--------------+----------------------------------------------+----------------+------------------+
| Top          | 8 slices and about 25 mW of its own logic    | 0.45 A         | 2.2%, 15.4 mV    |
|              | and spine wires, 313 mW                      |                |                  |
+--------------+----------------------------------------------+----------------+------------------+

11. Clock Structure
===================

The clock enters at the north edge centre and runs on a balanced trunk along
the band. The trunk splits at the centre, at the quarter points and at the
eighth points, and each branch ends at a slice's clock pin at the centre of its
north edge, so all eight slices see the same trunk delay. Each slice builds its
own tree, and its timing views give its internal latency. The top's registers
are balanced to that latency. Inside the slice, the macros' clock pins are
joined to the register tree after it is built, at the leaf buffer nearest each
macro, so each macro is clocked with the registers that drive and capture it.

12. Budgets and Margins
=======================

12.1 Port Budgets
-----------------

The port budgets are given in the following table.

+--------------------------------+--------------+--------------+----------------------------------+
| Boundary                       | Input delay  | Output delay | Source                           |
+================================+==============+==============+==================================+
| Top lane ports                 | 380 ps       | 380 ps       | Requirement                      |
+--------------------------------+--------------+--------------+----------------------------------+
| Top command port               | 500 ps       | 500 ps       | Requirement                      |
+--------------------------------+--------------+--------------+----------------------------------+
| Top APB ports (pclk)           | 5 ns         | 5 ns         | Requirement                      |
+--------------------------------+--------------+--------------+----------------------------------+
| Top scan ports, scan shift     | 4 ns         | 4 ns         | Requirement                      |
+--------------------------------+--------------+--------------+----------------------------------+
| Slice lane ports               | 460 ps       | 460 ps       | 380 ps plus 80 ps for the top's  |
|                                |              |              | port buffer and 10 um of wire    |
+--------------------------------+--------------+--------------+----------------------------------+
| Slice network ports            | 500 ps       | 500 ps       | Half the cycle to the spine      |
|                                |              |              | register                         |
+--------------------------------+--------------+--------------+----------------------------------+
| Slice pass outputs             | --           | 700 ps       | The routed top's wire and logic  |
| (net_pass_ready, net_out_data) |              |              | to the spine (commit 19af370)    |
+--------------------------------+--------------+--------------+----------------------------------+
| Slice lane inputs, hold        | -30 ps       | --           | The top's registers run ahead of |
| (once the tree is built)       |              |              | the slice's (commit 19af370)     |
+--------------------------------+--------------+--------------+----------------------------------+

Setup uncertainty is 30 ps and hold uncertainty 8 ps, with 5% OCV on cells and
nets and 10% on the macros, whose only view is typical. A macro's clock to
output is about 220 ps and its setup 50 ps. Each slice keeps 10 ps of hold margin
for flat timing across the hierarchy. SLVT cells stay at or below 28% of each
level's cells. At the first placement, with scan flops, clock gates, OCV and
uncertainty in, every path must be within 50 ps of the period. The pass
selector loop must keep this margin in revision B.

12.2 Derived Margins
--------------------

The main sizes and margins that follow from the budgets are given in the
following table. Figures that rest on the typical-only macro view are
estimates.

+----------------------------------+----------------------------------------------------------+
| Item                             | Figure                                                   |
+==================================+==========================================================+
| Capacity                         | 32 x 256 x 64 bits = 64 x 128 x 64 bits = 0.5 Mbit       |
+----------------------------------+----------------------------------------------------------+
| Lane pins                        | 3 x (11 in, 1 ready, 65 out) + 2 x (75 in, 1 ready) =    |
|                                  | 383 per lane, 3,064 in all                               |
+----------------------------------+----------------------------------------------------------+
| Slice lane input to E0           | 1,000 - 460 - 30 = 510 ps for the pin wire, the bank and |
|                                  | word address and setup                                   |
+----------------------------------+----------------------------------------------------------+
| Slice lane input to read         | The same 510 ps for the pin wire, the bank decode, the   |
| ``ready``                        | age compare of the next cycle's reads (section 4.5) and  |
|                                  | setup                                                    |
+----------------------------------+----------------------------------------------------------+
| E3 to slice lane output          | 510 ps for clock to output, about 80 um of wire and the  |
|                                  | output buffer                                            |
+----------------------------------+----------------------------------------------------------+
| Macro read to E3 (estimate)      | 1,000 - 242 (220 ps with 10% OCV) - 30 = about 730 ps    |
|                                  | for the crossbar and its wire, less setup                |
+----------------------------------+----------------------------------------------------------+
| Slice network ports              | 1,000 - 500 - 30 = 470 ps inside the slice on each side  |
+----------------------------------+----------------------------------------------------------+
| Read latency                     | 4 cycles, 6 with two waits for the bank                  |
+----------------------------------+----------------------------------------------------------+
| Pass rate                        | 16 elements per pass, a register of 256 in 16 passes     |
+----------------------------------+----------------------------------------------------------+
| Lane pin tracks                  | 383 pins on 826 free M5 tracks                           |
+----------------------------------+----------------------------------------------------------+
| Band tracks                      | 3,104 usable against about 2,200 signals at the densest  |
|                                  | cut, 41% above the density                               |
+----------------------------------+----------------------------------------------------------+

13. Model Checking
==================

The ordering rules of the permute path and of the lane ports are checked with
two Murphi models, at the smallest sizes at which requests collide. ``make
model`` builds them with rumur and runs each outside CI with a limit of five
minutes. The models are given in the following table.

+--------------------+--------------------------------------+--------------------------------------+
| Model              | Covers                               | Size                                 |
+====================+======================================+======================================+
| ``permute.m``      | Command queue with the RAW, WAR and  | 2 slices of 2 banks, 4 elements, 3   |
|                    | WAW holds, broadcast and fence       | registers, 2 tags, 1 command         |
|                    | marks, the walk, the window and the  | context, 2 slots per slice, 1 source |
|                    | three-level selector with class and  | read per slice per pass, 2 pass      |
|                    | age order, pass buffer reads,        | entries, 1 pass in the network, 3    |
|                    | elastic launch, delivery and         | write entries, 1 lane request per    |
|                    | completion in order                  | slice                                |
+--------------------+--------------------------------------+--------------------------------------+
| ``lane_pipeline.m``| One slice's lane ports cycle by      | 2 read and 2 write-back ports, or 3  |
|                    | cycle: skid buffers, bank            | read ports and 1 write-back port,    |
|                    | arbitration, interlocks, forwarding, | with 2-entry skid buffers, 2 banks   |
|                    | bank registers and macro edge, fence | of one word each, one permute read   |
|                    | marks, the read admission, the ready | and one index read in flight         |
|                    | hold counted in cycles lost to lane  |                                      |
|                    | reads, and the reset with ready      |                                      |
|                    | cleared one stage early              |                                      |
+--------------------+--------------------------------------+--------------------------------------+

Both models check the data against an architectural copy that takes lane
writes and permutes in acceptance order, and report a deadlock. ``permute.m``
also checks that no element is written before the same element of an older
command, that write entries and command contexts never overflow, and that a
retried slot waits a bounded number of passes. ``lane_pipeline.m`` also checks
that ready is low in every cycle of the reset, that no lane request, permute
read or index read waits without bound, and, as an invariant, that no waiting
lane read is older than its run's bound on the wait before its grant. In
``lane_read_latency``, ``lane_permute`` and ``lane_admission`` that bound is 2
cycles, a latency of 6. ``lane_admission`` has three read ports, so three reads
of one bank accepted at one edge are granted in port order and the third
waits the full 2 cycles. A permute or index read counts its wait only in the
cycles in which its fence is clear. Its bound is the 4 cycles lost to lane
reads before the hold, one more cycle for each read port while the accepted
reads drain, and one more for an index read, whose hold comes a cycle later.
A permute read therefore waits at most 5 cycles with one read port and 7 with
three, an index read 6 and 8, and the runs reach these waits.
``lane_read_latency`` lets permute writes take a bank in every cycle and
lets write-backs wait for ever, so that reads meet older waiting write-backs
of their element and are forwarded. Each rule of the design is also switched
off in one run, which must end with the rule's counterexample: the WAW and WAR
holds, the fence, the interlocks, forwarding (``lane_no_forward``, in which
the read waits for the write-back as in the first revision and passes its
bound), the marks, the ready hold, the read admission (``lane_no_admission``,
in which a read port takes a read behind its waiting one and a read waits 3
cycles for its bank), age order in the selector, the write entry depth, and
the wait of a broadcast for a command context. One more run,
``lane_back_to_back``, must end with a counterexample that shows a limit of the
design: a write-back waits without bound when permute writes take its bank in
every cycle.

The models leave out the following. The permute kinds are reduced to a gather
(stride 0), a reverse and a segment permute with nf = 2, and indexed permutes,
with a free choice of sources when data is not tracked. Error commands, vl = 0,
the revision B segment mask, width 8 and the switch settings are left out, and
a pass is routed by slot. ``permute.m`` interleaves its steps freely, so it
covers every timing but checks no cycle count. ``lane_pipeline.m`` has three
read ports only in ``lane_admission`` and ``lane_no_admission``, which keep one
write-back port, because three read ports with two write-back ports run past
the limit. Its permute read and index read name different banks, so a cycle
that one of them loses only to another permute read, which the hold does not
count, is not modelled. APB and the clock crossing are not modelled.

The following choices were made in writing them. The control unit touches no
register of a queued or running command, so only lane requests accepted before
a command race it. A broadcast waits for a free command context, which the
slice's broadcast queue (section 5.2) provides. The write entries cover the
passes waiting for launch and those in the network. Permute writes are assumed
to take a bank at most every second cycle, because a write-back otherwise waits
without bound, except in the two forwarding runs, which leave out permute
reads and commands and keep a write-back's age at its maximum once reached.
The fairness runs perform a pass in one step and are bounded in depth. An
index read can be issued in ``lane_pipeline.m`` before the fence clears, and it
counts neither wait nor lost cycles until then, because the slice issues none
while the fence holds (section 5.2).

All 21 runs give their expected result in ``make model`` on 4 threads (7
minutes). The longest, ``permute_rev_a``, explores 8.9 million states in
110 s, inside the limit. ``lane_admission`` explores 0.66 million states in
23 s. ``lane_write_backs`` explores 0.34 million states, because reads no
longer wait behind write-backs. The models found four
faults, each answered in the section named: a broadcast that reaches a slice
with both contexts busy (section 5.2), write entries that overflow at 16
(section 5.5), a lane read that waits without bound behind a write-back
(section 4.3, answered by forwarding), and a retried slot that starves in
revision B when slots tie by slot number (section 5.3). Each counterexample is
also a bench case, as listed in "Ovalle-VRF Design Review" (rows 20 to 23).

14. Status
==========

The RTL is frozen at commit 5137f49. It was first frozen at commit d28ba02,
after the bench's line and branch coverage passed the sign-off bar of 90%,
and changed since for three reasons: the read forwarding of section 4.3
(a lane read could wait without bound behind a write-back), the class
order's tie cell of section 5.3 (revision B's ECO was five times its
budget), and the launch decision of section 5.5, which the sign-off timing
of the wider top found 6.4 ps short (runs/top_reshape.rst, run W5). The
first two were reviewed ("Ovalle-VRF Design Review", rows 25 to 27). The
third keeps every cycle and is proved equal to the RTL of commit 9db08e1
(unchanged up to commit 6ccf6ef) by ``make rtl-change-equiv``. From then on
an RTL change needs a reason from a report, a review or a failing test. The
frozen design is laid out on a top die of 869.184 x 295.920 um (257,208 um2)
with eight slices of 92.016 x 164.160 um (15,105 um2 each), the slice core
at 46% utilization after routing. Release 1.0 used a top of 765.504 x
319.950 um with slices of 79.056 x 192.240 um. Revision B is carried only as
the two patches in eco/.
