.. ============================================================================
.. slice_layout_04_port_skew.rst : port register skew closed on the routed tree
.. ============================================================================

Slice Layout 4: Skew at the Port Registers
==========================================

1. Tries
--------

Sign-off holds every register on a port path to within 50 ps of the mean
arrival of those registers, at every corner (record 2: up to 155 ps at SS).
Three settings were tried in turn. The spread of all register clock pins
at SS, read on the extracted final database, is given in the following
table.

=================================================  ============  =============
Setting                                            Arrival (ps)  Beyond 50 ps
=================================================  ============  =============
No skew bound (record 2)                           170 to 346    484
Tree built to a skew bound of 40 ps                185 to 296    36
Also no tree changes in setup repair               185 to 296    40
Also the routed tree evened out, then repaired     267 to 325    0
=================================================  ============  =============

The bound alone left a few thin tree buffers slow on their routed wires,
which the tree builder had estimated shorter. Setup repair was not the cause.
The routed tree is now evened out to 40 ps and rerouted where it changed,
in a hook at the end of detailed routing, and setup and hold are then
repaired on extracted wires with the flow's margins. Without that repair the evened tree
left setup at -11.8 ps at SS.

2. Sign-off
-----------

Every timing check then passed::

    PASS  electrical   19 of 19 items passed
    PASS  slack        36 of 36 items passed
    PASS  clocks       10 of 10 items passed
    figures: period_ns=1 setup_slack_ns=0.005097 hold_slack_ns=0.014741

The figures are given in the following table.

=============================  ======  ======  ======
Figure                         SS      TT      FF
=============================  ======  ======  ======
Setup slack, func (ps)         +5.1    +139.9  +206.9
Hold slack, func (ps)          +27.2   +22.0   +14.7
Mean clock arrival (ps)        288     202     154
=============================  ======  ======  ======

Port skew was 17.6 ps and clock skew 44.8 ps. The evened tree costs about
65 ps of latency, which the port budgets do not see, since they count from
the mean arrival.

3. Left open
------------

Setup kept only 5 ps at SS, and the scan links took 3,277 of the 4,929 hold
buffers. Record 5 takes both on.
