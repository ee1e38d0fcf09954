==================================
Ovalle-VRF Interface Specification
==================================

1. Device
=========

``vrf_top`` is the permuting vector register file of one vector core. It holds 32
registers (v0 to v31) of 256 elements of 64 bits, 0.5 Mbit in all, spread by
element over eight lane slices. Lane l (0 to 7) reads and writes the elements of
its own slice through three read ports and two write-back ports. Permutes that
move elements between slices are requested on a command port and performed by an
internal network at up to 16 elements per cycle. A small set of APB registers
reports status, errors and activity.

The design runs on two clocks, which are asynchronous to each other. The lane
ports and the command port are timed by ``vclk`` at 1.0 GHz. The APB port is
timed by ``pclk`` at 100 MHz. ``pclk`` may stop while no APB access is in
progress, outside a reset. An access to a ``vclk`` register completes only while
``vclk`` runs. All timing below is counted in rising edges of the clock named.

2. Ports
========

2.1 Lane ports
--------------

Each lane has the ports listed in the following table, with ``<l>`` the lane
(0 to 7) and ``<k>`` the port (0 to 2 for reads, 0 and 1 for write-backs). A lane
has 383 pins and the eight lanes have 3,064. Every lane port is timed by
``vclk``.

+----------------------------+-------+--------+------------------------------------------------------+
| Port                       | Dir   | Width  | Description                                          |
+============================+=======+========+======================================================+
| ``lane<l>_rd<k>_valid``    | in    | 1      | Read request valid                                   |
+----------------------------+-------+--------+------------------------------------------------------+
| ``lane<l>_rd<k>_reg``      | in    | 5      | Register number of the request                       |
+----------------------------+-------+--------+------------------------------------------------------+
| ``lane<l>_rd<k>_elem``     | in    | 5      | Local element j of the request (element 8j + l)      |
+----------------------------+-------+--------+------------------------------------------------------+
| ``lane<l>_rd<k>_ready``    | out   | 1      | The port can accept a request, driven from a         |
|                            |       |        | register                                             |
+----------------------------+-------+--------+------------------------------------------------------+
| ``lane<l>_rd<k>_rvalid``   | out   | 1      | Read data valid, high for one cycle per response     |
+----------------------------+-------+--------+------------------------------------------------------+
| ``lane<l>_rd<k>_rdata``    | out   | 64     | Read data                                            |
+----------------------------+-------+--------+------------------------------------------------------+
| ``lane<l>_wb<k>_valid``    | in    | 1      | Write-back request valid                             |
+----------------------------+-------+--------+------------------------------------------------------+
| ``lane<l>_wb<k>_reg``      | in    | 5      | Register number of the write                         |
+----------------------------+-------+--------+------------------------------------------------------+
| ``lane<l>_wb<k>_elem``     | in    | 5      | Local element j of the write (element 8j + l)        |
+----------------------------+-------+--------+------------------------------------------------------+
| ``lane<l>_wb<k>_data``     | in    | 64     | Write data                                           |
+----------------------------+-------+--------+------------------------------------------------------+
| ``lane<l>_wb<k>_ready``    | out   | 1      | The port can accept a write, driven from a register  |
+----------------------------+-------+--------+------------------------------------------------------+

2.2 Command port
----------------

The command port is listed in the following table. It is timed by ``vclk``.

+------------------+-------+--------+---------------------------------------------------------------+
| Port             | Dir   | Width  | Description                                                   |
+==================+=======+========+===============================================================+
| ``cmd_valid``    | in    | 1      | Command valid                                                 |
+------------------+-------+--------+---------------------------------------------------------------+
| ``cmd_ready``    | out   | 1      | High while the command queue holds fewer than four commands,  |
|                  |       |        | outside a reset, driven from a register                       |
+------------------+-------+--------+---------------------------------------------------------------+
| ``cmd_op``       | in    | 2      | Kind (0 strided, 1 segment, 2 indexed, 3 reserved)            |
+------------------+-------+--------+---------------------------------------------------------------+
| ``cmd_vd``       | in    | 5      | Destination register                                          |
+------------------+-------+--------+---------------------------------------------------------------+
| ``cmd_vs``       | in    | 5      | Source register                                               |
+------------------+-------+--------+---------------------------------------------------------------+
| ``cmd_vi``       | in    | 5      | Index register, used by indexed permutes only                 |
+------------------+-------+--------+---------------------------------------------------------------+
| ``cmd_vl``       | in    | 9      | Vector length, 0 to 256                                       |
+------------------+-------+--------+---------------------------------------------------------------+
| ``cmd_stride``   | in    | 8      | Stride, unsigned, used by strided permutes only               |
+------------------+-------+--------+---------------------------------------------------------------+
| ``cmd_offset``   | in    | 8      | First source element, used by strided permutes only           |
+------------------+-------+--------+---------------------------------------------------------------+
| ``cmd_nf``       | in    | 4      | Field count, 1 to 8, used by segment permutes only            |
+------------------+-------+--------+---------------------------------------------------------------+
| ``cmd_tag``      | in    | 4      | Tag of the command, returned with its completion              |
+------------------+-------+--------+---------------------------------------------------------------+
| ``cmd_done``     | out   | 1      | A command is complete, high for one cycle per command         |
+------------------+-------+--------+---------------------------------------------------------------+
| ``cmd_done_tag`` | out   | 4      | ``cmd_tag`` of the completed command                          |
+------------------+-------+--------+---------------------------------------------------------------+

2.3 APB port
------------

The APB port is listed in the following table. It is timed by ``pclk``.

+----------------------+-------+--------+-----------------------------------------------------------+
| Port                 | Dir   | Width  | Description                                               |
+======================+=======+========+===========================================================+
| ``pclk``             | in    | 1      | APB clock, 100 MHz                                        |
+----------------------+-------+--------+-----------------------------------------------------------+
| ``prst_n``           | in    | 1      | APB reset, active low, asynchronous to both clocks        |
+----------------------+-------+--------+-----------------------------------------------------------+
| ``apb_psel``         | in    | 1      | Select                                                    |
+----------------------+-------+--------+-----------------------------------------------------------+
| ``apb_penable``      | in    | 1      | Enable, high in the access phase                          |
+----------------------+-------+--------+-----------------------------------------------------------+
| ``apb_pwrite``       | in    | 1      | Write when high                                           |
+----------------------+-------+--------+-----------------------------------------------------------+
| ``apb_paddr``        | in    | 12     | Byte address                                              |
+----------------------+-------+--------+-----------------------------------------------------------+
| ``apb_pwdata``       | in    | 32     | Write data                                                |
+----------------------+-------+--------+-----------------------------------------------------------+
| ``apb_prdata``       | out   | 32     | Read data, valid while ``apb_pready`` is high             |
+----------------------+-------+--------+-----------------------------------------------------------+
| ``apb_pready``       | out   | 1      | The access completes in this cycle                        |
+----------------------+-------+--------+-----------------------------------------------------------+
| ``apb_pslverr``      | out   | 1      | The access completes with an error and has no effect      |
+----------------------+-------+--------+-----------------------------------------------------------+

2.4 Clock, reset and test ports
-------------------------------

The remaining ports are listed in the following table.

+------------------+-------+--------+---------------------------------------------------------------+
| Port             | Dir   | Width  | Description                                                   |
+==================+=======+========+===============================================================+
| ``vclk``         | in    | 1      | Main clock, 1.0 GHz, 10 ns in scan shift                      |
+------------------+-------+--------+---------------------------------------------------------------+
| ``vrst_n``       | in    | 1      | Reset of the ``vclk`` domain, active low, asynchronous        |
+------------------+-------+--------+---------------------------------------------------------------+
| ``scan_en``      | in    | 1      | Scan shift enable, low in functional operation                |
+------------------+-------+--------+---------------------------------------------------------------+
| ``test_mode``    | in    | 1      | Test mode, low in functional operation                        |
+------------------+-------+--------+---------------------------------------------------------------+
| ``scan_in``      | in    | 40     | Scan chain inputs, one per chain                              |
+------------------+-------+--------+---------------------------------------------------------------+
| ``scan_out``     | out   | 40     | Scan chain outputs, one per chain                             |
+------------------+-------+--------+---------------------------------------------------------------+

3. Element Mapping
==================

Element i of register r is held in lane slice s = i mod 8 as its local element
j = i div 8 (0 to 31). A lane therefore addresses elements by local element only,
and lane l reaches the elements i = 8j + l. Two lanes never address the same
element or the same bank.

Inside the slice the element is stored as given in the following table. The
skew by register number places the same element of registers that differ mod 8
in different banks, and consecutive local elements of one register in
different banks.

+--------------------------+--------------------------------+
| Quantity                 | Value                          |
+==========================+================================+
| Bank (0 to 7)            | b = (j + r) mod 8              |
+--------------------------+--------------------------------+
| Word address (0 to 127)  | a = 4r + (j div 8)             |
+--------------------------+--------------------------------+

Two accesses of a lane meet on a bank when j + r agrees mod 8, for example at
the same element of two registers that agree mod 8. The bank mapping decides
the read latency (section 4.3).

4. Lane Access
==============

4.1 Handshake
-------------

Every read and write-back port uses ``valid`` and ``ready``. A transfer takes
place at a rising edge of ``vclk`` at which both are high. This edge is called
the edge that accepts the request. Once ``valid`` is high, the sender must hold
it and the request fields until the transfer takes place.

``ready`` is driven from a register and does not depend on ``valid`` in the
same cycle. Each port has a two-entry skid buffer, so a port accepts one
request per cycle for as long as its requests are granted at that rate. The
``ready`` of a port is low while its skid buffer is full and while the
``vclk`` domain is in reset (section 7), and only then, apart from the read
admission and the hold below.

A read port takes a request only if the request can be granted within two
cycles (section 4.3). A read of the lane waits in a cycle if it was accepted at
that cycle's edge or earlier and has not been granted in an earlier cycle, and
one read is older than another if it was accepted at an earlier edge, or at
the same edge on a lower port number. The ``ready`` of a read port is high in a
cycle only if the port has no waiting read in that cycle, or no older waiting
read of the lane names the same bank as its waiting read. Its waiting read is
then granted in that cycle, so a read port never holds more than one waiting
read, and a bank is named by at most three waiting reads. A request accepted
at the next edge therefore finds at most two older waiting reads of its bank,
and the bank grants one waiting read in every cycle.

The ``ready`` of the three read ports of a lane is also low in the cycle after
one in which a permute source read of that lane's slice loses its bank to a
lane read for the fourth time or more since it began to wait, and in the
second cycle after one in which an index read does so. A permute source read
here is the next source read of one network input of the slice. It waits while
the fence of its tag is clear (section 5.2) and it is not granted, and an index
read waits from its issue until its grant. A cycle counts as lost to a lane
read whenever a lane read takes the bank, whether or not another permute read
also names it. This hold occurs only while a permute runs in the slice, lets
permutes make progress, and does not delay reads that are already accepted. A
permute or index read that waits only behind other permute reads holds no lane
port.

4.2 Read Responses
------------------

Each accepted read returns exactly one response, a cycle in which ``rvalid`` is
high with the element's value on ``rdata``. There is no back-pressure on
responses. Responses of one read port return in the order in which their
requests were accepted. Responses of different read ports of a lane have no
fixed order among themselves.

The latency of a read is the number of ``vclk`` edges from the edge that accepts
the request to the edge at which the receiver samples ``rvalid`` and ``rdata``.
The minimum latency is 4.

4.3 Bank Arbitration and Latency
--------------------------------

Each bank serves one read and one write per cycle. In each cycle, a read port
offers only its head, the oldest of its requests not yet granted.

A lane read head that follows a write-back of its lane to the same element,
accepted at an earlier edge and not yet granted, is forwarded. It returns the
value of the youngest such write-back, needs no bank and is granted in the
first cycle in which it is its port's head. Any other lane read head is granted
in the first cycle in which no other lane read head of its lane that names the
same bank, and that is not forwarded, was accepted at an earlier edge, or at
the same edge on a lower port number.

Permute reads and index reads of the slice take a bank only in a cycle in which
no lane read is granted on it, so they never delay a lane read. Counting cycle
n as the cycle that follows edge n, a read accepted at edge n and granted in
cycle g has latency 4 + g - n.

The read admission of section 4.1 grants every accepted read by cycle n + 2, so
the latency of every read is 4 to 6 cycles for any traffic, with or without
permutes running and whether or not write-backs of its element are waiting. A
read of an element that the lane wrote back one cycle earlier (a chained
operand) is forwarded whenever that write-back still waits.

Reads streamed by the three ports are given in the following table. In such
streams every port presents a request in every cycle and steps through
consecutive local elements, so each port's requests name a new bank each cycle.
When streams meet on one bank, the later ones wait, their ports take no request
for as many cycles, and the streams then run that many cycles apart without
meeting again.

+------------------------------------------+----------------------------------------------+
| Operands of one cycle that share a bank  | Latency of each stream                       |
+==========================================+==============================================+
| One (no sharing)                         | 4                                            |
+------------------------------------------+----------------------------------------------+
| Two                                      | 4, and 5 once for the second stream, which   |
|                                          | then runs one cycle behind at 4              |
+------------------------------------------+----------------------------------------------+
| Three                                    | 4, and 5 and 6 once for the second and third |
|                                          | streams, which then run one and two cycles   |
|                                          | behind at 4                                  |
+------------------------------------------+----------------------------------------------+

4.4 Order of Lane Accesses
--------------------------

A write-back is performed in the first cycle in which it is its port's head, no
permute write takes its bank, it is the oldest write-back head of its lane that
names the bank and that no interlock holds (at one edge, wb0 before wb1), and
no read of the same element accepted at the same or an earlier edge is still
waiting for its grant.
A write-back has no response. Its wait has no fixed bound, because permute
writes take precedence on the bank's write port.

The outcome of every case in which lane accesses meet on one element or one
bank is given in the following table. Lanes reach only their own slice, so
accesses of different lanes never meet.

+------------------------------------------+--------------------------------------------------+
| Case                                     | Outcome                                          |
+==========================================+==================================================+
| Read and write-back of one element       | The read returns the value before the write      |
| accepted at the same edge                |                                                  |
+------------------------------------------+--------------------------------------------------+
| Read accepted at an earlier edge than a  | The read returns the value before the write      |
| write-back of its element                |                                                  |
+------------------------------------------+--------------------------------------------------+
| Read accepted at a later edge than a     | The read returns the written value               |
| write-back of its element                |                                                  |
+------------------------------------------+--------------------------------------------------+
| Two write-backs of one element accepted  | The value of the one accepted later remains      |
| at different edges                       |                                                  |
+------------------------------------------+--------------------------------------------------+
| ``wb0`` and ``wb1`` of one element       | The value of ``wb1`` remains                     |
| accepted at the same edge                |                                                  |
+------------------------------------------+--------------------------------------------------+
| Reads of one bank by two or three ports  | All are served, in the order given in section    |
|                                          | 4.3                                              |
+------------------------------------------+--------------------------------------------------+
| Lane read and permute read of one bank   | The lane read is granted and the permute read    |
| in one cycle                             | waits                                            |
+------------------------------------------+--------------------------------------------------+
| Lane write-back and permute write of one | The permute write is performed and the           |
| bank in one cycle                        | write-back waits                                 |
+------------------------------------------+--------------------------------------------------+

5. Permutes
===========

5.1 Commands
------------

A command is accepted at a ``vclk`` edge at which ``cmd_valid`` and
``cmd_ready`` are both high. The sender must hold ``cmd_valid`` and the command
fields until then. The command queue holds four commands, and up to four
accepted commands can be in flight at once. A permute is performed in passes.
A pass moves up to 16 elements through the network in one cycle.

A permute writes destination element i of ``vd``, for every i below vl, with
source element src(i) of ``vs``. Elements at or past vl are left unchanged. The
three kinds and their source elements are given in the following table.

+------------+--------------------------------------------+--------------------------------------+
| Kind       | src(i)                                     | Notes                                |
+============+============================================+======================================+
| Strided    | (offset + i x stride) mod 256              | Stride 255 with offset vl - 1        |
|            |                                            | reverses the first vl elements       |
+------------+--------------------------------------------+--------------------------------------+
| Segment    | (i mod R) x nf + (i div R), with R =       | src(i) can reach 258 and is computed |
|            | ceil(vl / nf)                              | to 9 bits                            |
+------------+--------------------------------------------+--------------------------------------+
| Indexed    | idx = element i of ``vi`` (all 64 bits)    | A zero is written where idx is vl or |
|            |                                            | more. Otherwise src(i) = idx         |
+------------+--------------------------------------------+--------------------------------------+

A segment permute can name a source element at or past vl. Revision A and
revision B of the design treat such an element differently, as given in the
following table. Both revisions ship, and a product's register file follows
one of them.

+------------------------------+----------------------------------+------------------------------+
| Case                         | Revision A                       | Revision B                   |
+==============================+==================================+==============================+
| Segment, vl <= src(i) < 256  | Element src(i) of ``vs`` is      | A zero is written            |
|                              | written                          |                              |
+------------------------------+----------------------------------+------------------------------+
| Segment, src(i) >= 256       | Element src(i) mod 256 of ``vs`` | A zero is written            |
|                              | is written                       |                              |
+------------------------------+----------------------------------+------------------------------+

An indexed element or a revision B segment element that is written with a zero
reads no bank.

5.2 Completion and Errors
-------------------------

Every accepted command is completed by one cycle in which ``cmd_done`` is high
and ``cmd_done_tag`` carries its ``cmd_tag``. At most one command completes per
cycle, and commands complete in the order in which they were accepted. A
command completes only after all its element writes are performed. A lane
access accepted at or after the edge at which ``cmd_done`` is sampled high sees
every write of the command.

The special commands are given in the following table. The error conditions
are checked first, so a command with vl = 0 that meets one of them is an error
command.

+------------------------------------------+--------------------------------------------------+
| Command                                  | Outcome                                          |
+==========================================+==================================================+
| vd = vs                                  | Error command                                    |
+------------------------------------------+--------------------------------------------------+
| Indexed with vd = vi                     | Error command                                    |
+------------------------------------------+--------------------------------------------------+
| ``cmd_op`` = 3                           | Error command                                    |
+------------------------------------------+--------------------------------------------------+
| Segment with nf = 0 or nf > 8            | Error command                                    |
+------------------------------------------+--------------------------------------------------+
| vl > 256                                 | Error command                                    |
+------------------------------------------+--------------------------------------------------+
| vl = 0 and no error condition            | Completes with no write and no error             |
+------------------------------------------+--------------------------------------------------+

An error command writes nothing. It sets bit 0 of the ERROR register and writes
its ``cmd_tag`` into bits 7:4, no later than the edge at which its ``cmd_done``
rises, and completes in order like any other command.

5.3 Order of Commands
---------------------

Commands take effect as if they were performed one at a time in the order of
acceptance. A strided or segment permute reads ``vs``, an indexed permute reads
``vs`` and ``vi``, and every permute writes ``vd``. A command is held in the
queue while it meets an earlier command that is not yet complete in one of the
ways given in the following table. Commands that meet in none of these ways
overlap. An error command and a command with vl = 0 read and write nothing,
so no hazard holds them.

+------------+------------------------------------------------------------------------+
| Hazard     | Held while an earlier incomplete command                               |
+============+========================================================================+
| RAW        | writes a register that the command reads                               |
+------------+------------------------------------------------------------------------+
| WAR        | reads the register that the command writes                             |
+------------+------------------------------------------------------------------------+
| WAW        | writes the register that the command writes                            |
+------------+------------------------------------------------------------------------+

5.4 Permutes and Lane Traffic
-----------------------------

A permute and the lane accesses around it are ordered by the edge at which its
command is accepted and the edge at which its ``cmd_done`` is sampled high.
The outcome of each case is given in the following table.

+----------------------------------------------+----------------------------------------------+
| Case                                         | Outcome                                      |
+==============================================+==============================================+
| Lane access accepted at or before the edge   | Performed before the permute. A write-back   |
| that accepts the command                     | to ``vs`` or ``vi`` is seen by the permute   |
+----------------------------------------------+----------------------------------------------+
| Lane access accepted at or after the edge at | Performed after the permute. A read of       |
| which ``cmd_done`` is sampled high           | ``vd`` returns the permuted value            |
+----------------------------------------------+----------------------------------------------+
| Lane access to ``vd``, ``vs`` or ``vi``      | No defined order with the permute. Each      |
| accepted between those edges                 | element holds one whole value written by one |
|                                              | of them                                      |
+----------------------------------------------+----------------------------------------------+
| Lane access to any other register while the  | Not affected, apart from bank waits and the  |
| permute runs                                 | read hold of section 4.1                     |
+----------------------------------------------+----------------------------------------------+
| Lane read and permute read of one bank       | See section 4.4                              |
+----------------------------------------------+----------------------------------------------+
| Two commands writing one destination bank in | Both writes are performed, one of them in a  |
| one pass                                     | later pass                                   |
+----------------------------------------------+----------------------------------------------+

The vector control unit must not issue lane accesses to registers of a
running permute where the order matters.

5.5 Throughput
--------------

The network moves up to 16 elements per cycle, and a register of 256 elements
takes 16 cycles when its sources spread over the slices. In each cycle it takes
at most two reads from each source slice and at most one from each source
bank. A slide or a reverse reaches this rate. A permute whose sources lie in
one bank, such as a strided permute with stride 0 or 64, moves one element per
cycle.

The throughput figure (``permute_elements_per_cycle``) is the number of elements
moved divided by the cycles from the first pass to the last pass of a burst.
The burst holds at least 64 permutes whose sources spread over the slices,
with no lane traffic, and no command in it shares a register with any of the
four commands before it, so that no hazard holds the queue. Its goal is at
least 15.0 elements per cycle.

A segment burst is reported beside it as ``segment_elements_per_cycle``.
Segment permutes with vl = 256 and nf of 1, 2 or 4 reach 16 elements per cycle
without lane traffic.
With nf = 8 each destination slice draws all its elements from one bank of
each source slice, so the rate is lower.

6. Registers
============

6.1 Register Map
----------------

The registers are 32 bits wide at the byte addresses given in the following
table. Bits not listed read as zero and ignore writes.

+----------+-----------+---------+--------+---------------+--------------------------------------------+
| Address  | Name      | Access  | Clock  | Reset         | Fields                                     |
+==========+===========+=========+========+===============+============================================+
| 0x000    | ID        | RO      | pclk   | 0x5652_0001   | Constant identification word. Bits 31:8    |
|          |           |         |        | (revision A), | read 0x5652_00. Bits 7:0 give the          |
|          |           |         |        | 0x5652_0002   | revision: 0x01 in revision A, 0x02 in      |
|          |           |         |        | (revision B)  | revision B                                 |
+----------+-----------+---------+--------+---------------+--------------------------------------------+
| 0x004    | STATUS    | RO      | vclk   | 0             | Bit 0 busy (a command is queued or in      |
|          |           |         |        |               | flight, or a pass is under way). Bits 3:1  |
|          |           |         |        |               | commands in the queue (0 to 4). Bits 6:4   |
|          |           |         |        |               | commands in flight (0 to 4), error and     |
|          |           |         |        |               | vl = 0 commands included                   |
+----------+-----------+---------+--------+---------------+--------------------------------------------+
| 0x008    | ERROR     | RW1C,   | vclk   | 0             | Bit 0 sticky error, cleared by writing 1   |
|          |           | RO      |        |               | (RW1C). Bits 7:4 ``cmd_tag`` of the last   |
|          |           |         |        |               | error command (RO)                         |
+----------+-----------+---------+--------+---------------+--------------------------------------------+
| 0x00C    | PASSES    | RO      | vclk   | 0             | Passes launched into the network, wraps at |
|          |           |         |        |               | 2^32                                       |
+----------+-----------+---------+--------+---------------+--------------------------------------------+
| 0x010    | ELEMENTS  | RO      | vclk   | 0             | Elements written by permutes, zeros        |
|          |           |         |        |               | included, wraps at 2^32                    |
+----------+-----------+---------+--------+---------------+--------------------------------------------+

The revision field of ID tells software which of the two revisions of section
5.1 it runs on: revision A writes the source element for a segment source at or
past vl, and revision B writes a zero there. Both revisions read the same word in
bits 31:8.

A write to ID, STATUS, PASSES or ELEMENTS has no effect and completes without an
error. A write to STATUS, PASSES or ELEMENTS still crosses to ``vclk``, so it
completes with PSLVERR while the ``vclk`` domain is in reset, like any access to
a ``vclk`` register (section 6.2).
The ``vclk`` registers are sampled in one ``vclk`` cycle, so a read returns a
consistent 32-bit value. A command accepted or completed during an access to
STATUS may or may not be counted in it. If an error command sets ERROR bit 0 in
the same ``vclk`` cycle in which a write clears it, the bit stays set.

6.2 Access Timing
-----------------

Accesses follow the APB protocol with wait states. An access to ID, or to an
address that returns an error, completes in its first access cycle. An access
to a ``vclk`` register crosses to ``vclk`` and back through a four-phase
request and acknowledge handshake, and completes after a few wait states (3 to
6 ``pclk`` cycles, not fixed).

An access completes with ``apb_pslverr`` high and no effect in the cases given
in the following table.

+----------------------------------------------+----------------------------------------------+
| Case                                         | Outcome                                      |
+==============================================+==============================================+
| Address not in the map, including addresses  | PSLVERR, no effect                           |
| with bits 1:0 not zero                       |                                              |
+----------------------------------------------+----------------------------------------------+
| Access to a ``vclk`` register while the      | PSLVERR, no effect                           |
| ``vclk`` domain is in reset, as seen from    |                                              |
| ``pclk`` (section 7.1)                       |                                              |
+----------------------------------------------+----------------------------------------------+
| Access to a ``vclk`` register waiting for    | PSLVERR, no effect                           |
| its handshake when the ``vclk`` reset is     |                                              |
| seen, even if its acknowledge arrives in the |                                              |
| same cycle                                   |                                              |
+----------------------------------------------+----------------------------------------------+

7. Resets
=========

7.1 Reset of the vclk Domain
----------------------------

``vrst_n`` clears the lane ports, the command queue, every command in flight,
the permute network and the ``vclk`` registers. It does not clear the banks. A
reset of the ``vclk`` domain alone, with ``pclk`` running, has the following
effects.

* From the seventh ``vclk`` edge after ``vrst_n`` falls at the latest, the
  ``ready`` of every lane port and ``cmd_ready`` are low, and they stay low
  until the domain leaves reset. No transfer is accepted into logic that is
  being cleared. A transfer accepted after ``vrst_n`` falls, while ``ready`` is
  still high, counts as accepted before the reset.
* A write-back accepted before the reset and not yet performed is either
  performed whole or discarded.
* A read accepted before the reset returns its response only if the response
  appears before the read pipeline is cleared, and then with the correct value.
  A read answered from a waiting write-back can therefore return that
  write-back's word although the reset then discards the write-back, so the
  bank keeps the old word. An element with a write-back in flight at the
  reset is therefore undefined after it, as for any discarded write-back.
  From the eighth ``vclk`` edge after ``vrst_n`` falls, ``rvalid`` and
  ``cmd_done`` stay low until new requests are accepted.
* A command accepted before the reset completes only if its ``cmd_done`` is
  sampled high before the eighth ``vclk`` edge after ``vrst_n`` falls, and then
  with all its writes performed. Otherwise it never completes, and each element
  that it was to write holds either its old value or the permuted value.
* After the reset, STATUS, ERROR, PASSES and ELEMENTS read 0.
* The ``pclk`` side sees the reset at the fourth ``pclk`` edge after the eighth
  ``vclk`` edge after ``vrst_n`` falls at the latest. An access to a ``vclk``
  register that is still waiting at that edge has ``apb_pready`` and
  ``apb_pslverr`` raised together at it, and one whose setup phase ends later,
  while the reset is seen, has them raised at the end of its setup phase. Both
  complete with no effect. A read of a ``vclk`` register that completes normally
  after ``vrst_n`` falls returns the register's value from before the ``vclk``
  logic was cleared. ID reads normally.

The ``ready`` of every lane port and ``cmd_ready`` rise at the sixth ``vclk``
edge after ``vrst_n`` rises, or at the seventh when the first synchronizer flop
resolves late, and never later. The first transfer is therefore accepted at
the seventh edge at the earliest and at the eighth at the latest. A request
presented in the first cycle in which ``ready`` is high is accepted at the next
edge and served normally.

The ``vclk`` registers become accessible again at the eighth ``vclk`` edge after
``vrst_n`` rises at the latest, and the ``pclk`` side sees this two ``pclk`` edges
later, or three when its synchronizer resolves late. An access to a ``vclk``
register whose setup phase ends at the fourth ``pclk`` edge after the eighth
``vclk`` edge after ``vrst_n`` rises, or later, is served normally. One that
starts while the ``pclk`` side still sees the reset completes with PSLVERR and
no effect.

7.2 Reset of the pclk Domain
----------------------------

``prst_n`` clears the APB logic and the ``pclk`` side of the handshake. A reset
of the ``pclk`` domain alone, with ``vclk`` running, has the following effects.

* The APB logic is cleared at the third ``pclk`` edge after ``prst_n`` falls,
  or the fourth when the synchronizer resolves late. From then on
  ``apb_pready`` is low and no access completes until the logic leaves reset.
* An access cut off by the reset is abandoned. A write of 1 to ERROR bit 0 that
  was cut off takes effect at most once, before the APB logic leaves reset, and
  whether it takes effect is not defined. No other access completes with the
  response of the abandoned one, only with its own register's word or its own
  PSLVERR.
* The ``vclk`` domain is not affected. Lane traffic and permutes continue, and
  the ``vclk`` registers keep their values and go on counting.

The APB logic leaves reset at the third ``pclk`` edge after ``prst_n`` rises, or
the fourth when the synchronizer resolves late, and takes a transfer from that
edge on. An access whose setup phase fell in the reset, and whose access phase
continues past that edge, is served. An access that starts in the first cycle
after ``prst_n`` rises waits with ``apb_pready`` low and completes normally.

7.3 Minimum Reset Lengths
-------------------------

Each reset must be held low for at least the length given in the following
table, with both clocks running. The resets may be asserted alone or together,
in any order.

+------------+--------------------------+--------------------------------------------------------+
| Reset      | Minimum length           | Reason                                                 |
+============+==========================+========================================================+
| ``vrst_n`` | 64 ``vclk`` cycles       | A register request that the ``pclk`` side raises on a  |
|            |                          | stale status reaches ``vclk`` up to 41 ``vclk`` cycles |
|            |                          | after ``vrst_n`` falls, and must find the ``vclk``     |
|            |                          | logic still in reset. That logic takes a request again |
|            |                          | from the seventh edge after ``vrst_n`` rises           |
+------------+--------------------------+--------------------------------------------------------+
| ``prst_n`` | 8 ``pclk`` cycles        | The synchronizer and the clearing edge take at most 4  |
|            |                          | ``pclk`` edges. The handshake needs no more, and the   |
|            |                          | rest is margin                                         |
+------------+--------------------------+--------------------------------------------------------+

8. Test
=======

The design is fully scanned. The test signals are used as given in the
following table. Both clocks run in phase at 10 ns while shifting.

+------------------+----------------------------+------------------------------------------------+
| Signal           | Functional operation       | Test                                           |
+==================+============================+================================================+
| ``scan_en``      | Low                        | High while shifting. Also enables every clock  |
|                  |                            | gate                                           |
+------------------+----------------------------+------------------------------------------------+
| ``test_mode``    | Low                        | High. ``vrst_n`` and ``prst_n`` then bypass    |
|                  |                            | their synchronizers, so the resets are         |
|                  |                            | controllable in capture                        |
+------------------+----------------------------+------------------------------------------------+
| ``scan_in``,     | Ignored, ``scan_out``      | Chain data                                     |
| ``scan_out``     | undefined                  |                                                |
+------------------+----------------------------+------------------------------------------------+

The 40 chains are numbered as given in the following table. A chain holds at
most 2,000 flops and stays inside one clock domain.

+----------------------+--------------------+------------------------------------------+
| Bits                 | Clock              | Chains                                   |
+======================+====================+==========================================+
| 4s + c (0 to 31)     | ``vclk``           | Chain c (0 to 3) of lane slice s         |
+----------------------+--------------------+------------------------------------------+
| 32 to 38             | ``vclk``           | Chains of the top                        |
+----------------------+--------------------+------------------------------------------+
| 39                   | ``pclk``           | Chain of the APB logic                   |
+----------------------+--------------------+------------------------------------------+
