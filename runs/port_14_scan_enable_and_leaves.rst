Port run 20: a tree for scan_en and shorter clock leaves
========================================================

Run P20 rebuilds the partition RTL of record (commit ab40f25) from the
sources with the flow of commit f317fe6, on the outline of
57.24 x 154.44 um. It answers the two items that run P19 failed at
sign-off (record port_13). Every stage ran on six threads, the detailed
route on eight.

Causes
------

The setup miss in shift mode lay on ``scan_en``. Timing-driven global
placement buffered its 7,893 loads as one serial chain of 173 buffers
(``place3800`` onwards), each driving about 48 scan-enable pins and the
next buffer, so the far end was some 30 buffers deep: about 4.3 ns at SS
against the 4.5 ns that the top's budget leaves in shift mode. P19 read
-48.0 ps before its ECO and -73.8 ps after it, once the ECO's shift
round had put a hold cell on the input net ahead of the chain. Run P18
passed with the same chain by about 9 ps, so the two runs differed only
in how close to the budget placement left it.

The clock-slew miss lay on one leaf of a gate of ``u_stage``
(``g_beat[1].u_gate/u_cell_leaf_1``): a BUFx12f whose output slew was
19.5 ps drove 25 registers over 24.8 x 12.7 um, and the routed net
reached the western half of them through 1.4 to 2.2 kohm, so those pins
read 70 to 77.6 ps at TT against 60. Leaves of the same size and shape
elsewhere read about 37 ps, so the figure depends on the router's tree
for each net, and a cluster's span bounds it where its count does not.

Changes
-------

=================================  ====================================================
Change                             Where
=================================  ====================================================
scan_en chain taken out and its    ``flow/scripts/port_scan_enable_tree.tcl``, run as
loads driven by a tree by          PRE_RESIZE_TCL: leaves (BUFx6f) of at most 40 loads
location ahead of repair_design    within 20 um, branches (BUFx12f) of at most eight
Clock-gate leaf clusters within    ``SFL_GATE_SPAN`` 18 um in ``port_clock_gates.tcl``,
18 um as well as 30 registers      through ``location_split``
=================================  ====================================================

The tree step then reads::

    [INFO FLW-0971] scan_en tree: 173 chain buffers removed, 7893 loads, 198 leaves, 2 branch levels
    [INFO FLW-0959] 50 clock gates, 364 leaf buffers        (P19: 236)
    SHIFT HOLD before setup WNS   818.6 ps  hold WNS    -6.2 ps  hold TNS      -8.2 ps
    SHIFT HOLD after  setup WNS   818.6 ps  hold WNS    13.5 ps  hold TNS       0.0 ps

Route and ECO
-------------

Global routing ended with no overflow and 283,450 um of wire (P19:
287,551 um). The detailed route took 37.7 minutes and ended with no
violation. The ECO's shift round read +814.1 ps of setup (P19: -48.0)
and added 1,280 hold cells, and the flow-SDC round read -7.4 ps, repaired
it to +16.7 ps and then hold to +20.0 ps with 136 cells. Its first route
stopped on DRT-1231 at ``u_tx_eb/g_entry[2].stored[98]/SE`` and the
retry routed clean. The fclk insertion from the partition pin, which the
top's tree balances against, is 293.7 ps on the routed database (P19:
276.8 ps), since a gate now drives more and smaller leaves through a
middle buffer.

Sign-off
--------

``make port-signoff PORT_VARIANT=eco PORT_SIGNOFF_ARGS=--record`` on
commit 6c39e28 failed only on the two pending rows of P19, under which
nothing failed any more::

    FAIL  slack        57 of 58 items passed, 734 s
            fail pending/setup/shift/SS: nothing fails under the pending row sfl_port:slack:setup/shift/SS: remove the row
    FAIL  clocks       21 of 22 items passed, 2081 s
            fail pending/slew/*: nothing fails under the pending row sfl_port:clocks:slew/*: remove the row

With both rows removed, the repeated run (``--record``, commit 6c39e28
with the rows taken out of ``signoff/pending``) reads::

    PASS  slack        57 of 57 items passed, 966 s
    PASS  clocks       21 of 21 items passed, 2178 s
    SIGNOFF PASS sfl_port: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

Clock-pin slew at TT is 45.4 ps (``u_rx_eb/entries[682]``) in every
mode, and port skew at SS 11.6 ps on fclk and 24.9 ps on pclk.

The following table compares the recorded figures with P18's and P19's.

=======================  ============  ================  ============
Figure                   P18           P19               P20
=======================  ============  ================  ============
Setup, worst mode, SS    +13.1 ps      -73.8 ps (shift)  +16.2 ps
Hold, worst mode         +11.8 ps      +11.9 ps          +10.6 ps
Cell area                5,595.4 um2   5,586.7 um2       5,648.1 um2
Wire length              235,304 um    235,281 um        230,441 um
Power                    7.43 mW       7.51 mW           7.54 mW
Placed cells             33,123        33,032            33,303
Clock slew, TT           53.4 ps       77.6 ps           45.4 ps
=======================  ============  ================  ============

Not run
-------

``make views-port`` and ``make mux-timing`` were not run on P20. The
views that the top's run T47 was built on (``make port-views``) were
written from P20's routed database before its ECO (record top_27).
