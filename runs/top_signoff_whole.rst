.. ============================================================================
.. top_signoff_whole.rst : first whole sign-off run of the routed top
.. ============================================================================

Top: First Whole Sign-off Run
=============================

1. Run
------

``signoff run -j 6 signoff/vrf_top.toml --record`` on the routed top of the
flow at commit 745694a (the frozen RTL of commit d28ba02, the slice of commit
a06556b), in 3 hours 8 minutes, of which the DRC windows took most. The run
wrote the top's 12 figures to runs/signoff.csv.

2. Result
---------

Sixteen checks passed. The following table lists the rest.

==============  =======  ========================================================
Check           Verdict  Cause
==============  =======  ========================================================
power, lvs,     FAIL     only the pending rows of checks that had not run before,
gatesim,                 which the run now passes (rows removed)
levels, record
structure       OPEN     31 unread inputs (``apb_pwdata[31:1]``) and two drivers
                         on ``scan_out[32]``
equiv, rtl      OPEN     ``color_q[1]`` of the switch setter's first level reads
                         the scan output port
ir              OPEN     VDD 7.0% (49.1 mV at ``output2022``, 221.4, 3.0 um),
                         VSS 4.6% (32.5 mV), against 2.2%
drc             OPEN     rule/M4.W.3, 2,780 markers inside the slices
sdc, clocks,    ERROR    the constraint audit had not finished after 60 minutes
exceptions,
constrained
==============  =======  ========================================================

::

    OPEN  drc          3 of 4 items passed, 11307 s
            fail rule/M4.W.3: 2780 of 'M4 vertical width may not be an even integer
            multiple of its minimum width' at (465.75, 124.30) in vrf_top, ...; stock
            blocks have none
            note: the deck ran on 462 of the die's 2310 windows; --seed draws others
    SIGNOFF FAIL vrf_top (not signed off): 16 passed; failed: gatesim, power, lvs,
            clocks, sdc, constrained, exceptions, levels, record; open: equiv, rtl,
            structure, ir, drc

3. Diagnosis and fixes
----------------------

**Scan output.** Synthesis leaves the RTL's constant ``scan_out`` driver on a
net that also feeds a flop with a constant input. The top's chain stitch
moved the port to its own net but left the old net under the port's name, so
the written netlist drove ``scan_out[32]`` from the tie cell and from the
chain, and the flop read the chain. That one fault made structure, equiv and
rtl fail. The stitch now renames that net, as the slice's does (commit
b4c70e3). The rebuilt top's netlist has the flop on ``scan_out_constant_39``
and the port on its own buffer. No sign-off run has been made on it yet.

**Unread inputs.** Only ERROR bit 0 takes write data, so ``apb_pwdata[31:1]``
have no loads. They are listed under ``[[allow]]`` with that reason (commit
4032507).

**Constraint audit.** The audit times each of the 3,251 ports before and after
the exceptions. It had reached 450 ports of the second pass when the hour ran
out. The configuration now sets ``patience = 3`` (commit ae94001).

**IR drop.** Below y = 5 um, in the margin that holds the lane port buffers,
the drop reaches 49.1 mV (mean 15.5 mV over 20,693 instances); rows above
10 um stay under 6.4 mV. The grid keeps M5 off the lane pin tracks under the
slices, so the rails in the margin there are fed sideways from the straps in
the channels, about 40 um away. This is open.

**DRC.** Every M4.W.3 marker lies on an M4 supply pin of a bank inside a
slice, where the slice's M4-M5 via pads (216 by 96 nm) land. In the slice's
own run the banks are placed at the level that is checked, the command draws
their pins into each window and takes markers on them as the abstract's own,
and DRC passes. At the top the banks are not placed at the top's level, so
their pins are not drawn and the pads stand alone. The banks have no layout,
so no deeper check can be made. This is listed as a fault of the command, and
scripts/drc_bank_pins.py stands in for it (make drc-bank-pins)::

    drc bank pins: 2780 markers of M4.W.3, 8 banks in each of 8 slices, 5632 supply rectangles
    drc bank pins PASS: every marker of M4.W.3 lies on a bank's M4 supply pin

The other 244,787 markers lie in 15 rules that stock blocks break as well.

4. Second whole run, under make signoff
---------------------------------------

``make signoff SIGNOFF_JOBS=10`` on a fresh clone of commit 777b703 rebuilt
the top (the layout above with the scan output net renamed, before the grid
change of runs/top_layout_03.rst) and ran its whole sign-off in 2 hours
14 minutes::

    FAIL  sdc          23 of 24 items passed, 7335 s
            fail pending/*: nothing fails under the pending row vrf_top:sdc: remove the row
    OPEN  drc          3 of 4 items passed, 8047 s
            fail rule/M4.W.3: 2780 of 'M4 vertical width may not be ...' [open: tool: ...]
    FAIL  record       13 of 14 items passed, 0 s
            fail listed: 4 figures are not in runs/signoff.csv (--record writes them):
            excepted_endpoints, exceptions, max_delays_ns, timed_endpoints
    SIGNOFF FAIL vrf_top (not signed off): 22 passed; failed: clocks, sdc,
            constrained, exceptions, record; open: ir, drc

Structure, equivalence and rtl now pass, so the scan output fix holds. The
constraint audit finished within its longer time-out, and sdc, exceptions,
clocks and constrained failed only on their pending rows, which are removed.
IR drop failed as before, on the grid that commit 571af53 replaces. The DRC
item is the same 2,780 markers on the banks' supply pins. The record lacks
the four figures of the audit, because the recorded run's audit timed out.

The project's checks then ran to their end in the same make signoff. The
following table gives their results.

===========================  =======  ===============================================
Check                        Result   Figure
===========================  =======  ===============================================
scan flush, slice and top    pass     4 and 40 chains, 6,465 and 64,428 flops
four-state after reset       pass     72 control outputs known for 400 cycles
SLVT share                   pass     slice 8.4%, top 11.6% (routed)
channel widths               pass     10.368 um against 12 um
M4.W.3 on the banks' pins    pass     all 2,780 markers
flat timing                  fail     -4.5 ps setup at slow, -0.4 ps hold at fast
slice routed utilization     fail     49.7% against 46%, in signoff/pending
slice placed utilization     fail     no placed DEF: make signoff did not write
                                      it, and does since commit 5509ac2
===========================  =======  ===============================================

5. Third whole run, with --record
---------------------------------

``make signoff SIGNOFF_JOBS=10 SIGNOFF_FLAGS=--record`` on a fresh clone of
commit 19af370 (the supply grid of 571af53, the slice's lane hold budget and
pass output budgets) rebuilt both levels and ran both whole sign-offs in 1
hour 20 minutes, the top's in 56 minutes. The slice ended SIGNOFF PASS (26
checks). The top's verdict::

    OPEN  drc          3 of 4 items passed, 3338 s
            fail rule/M4.W.3: 2780 of 'M4 vertical width may not be ...' [open: tool: ...]
            note: 451818 markers lie in 15 rules that stock blocks break too, and are not judged
    FAIL  record       0 of 1 items passed, 0 s
            fail pending/*: nothing fails under the pending row vrf_top:record: remove the row
            note: 16 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL vrf_top (not signed off): 27 passed; failed: record; open: drc

Every other check passed, IR drop at 1.46% (10.2 mV) against 2.2%, and the
constraint audit, which now gives all 16 figures of the record. The record
failed only on its pending row, which is removed, so the top's one open item
is the DRC row of the command. The sign-off command, version 1.6d, was
retried on that row and gave the same 2,780 markers. The main figures are
given in the following table.

==========================  ===============  ==================
Figure                      Slice            Top
==========================  ===============  ==================
Setup slack, SS             +40.8 ps         +10.7 ps
Hold slack                  +18.9 ps         +2.0 ps
Static IR drop              0.21% (1.5 mV)   1.46% (10.2 mV)
Power                       65.6 mW          547.5 mW
Wire length                 280,789 um       1,189,162 um
Top's own cell area         --               10,931 um2
==========================  ===============  ==================

The mutant check passed, 95% of the control draw caught. Its one survivor
(number 103, the reset of ``req_addr_q`` in the index requester of
rtl/slice/vrf_addr_gen_index.sv, stuck off) changes no output: the bank
arbiter reads ``index_addr`` only where ``index_valid`` is set, and the
request register is loaded in the cycle its valid bit rises. The command's
proof did not decide it within its time. No test can catch it, so it is
listed here and neither the design nor the draw was changed.

The project's checks then ran. Scan flush (both levels), four-state after
reset, SLVT share (slice 10.6%, top 10.7%), channel widths (10.368 um),
placed slice utilization (47.6%), flat timing (setup +0.1 ps at slow, hold
+7.3 ps at fast) and the M4.W.3 markers on the banks' pins (all 2,780)
passed. Routed slice utilization failed at 50.2%, which signoff/pending
lists.

6. Not run
----------

The record of the top has not yet been compared by a later run.
