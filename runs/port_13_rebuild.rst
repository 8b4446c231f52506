Port run 19: the partition rebuilt from the sources
==================================================

Run P19 rebuilds the partition RTL of record (commit ab40f25, unchanged
since) from synthesis with the flow of commit 3a33b94, on an empty build
folder, on the outline of 57.24 x 154.44 um. Its only change against
run P18 is that the partition's functional exceptions now stand in a file
of their own (``constraints/sfl_port_exceptions.sdc``), which the mode
SDCs source. Before the run, ``write_sdc`` of the partition's synthesized
netlist gave the same constraints from the old and the new files in all
four modes, with the tree built and without. Every stage ran on six
threads, the detailed route on eight.

Route and ECO
-------------

=============================  ==================  ==================================
Stage                          Time                Result
=============================  ==================  ==================================
Synthesis                      1.8 min             25,955 cells (P18: 25,955)
Floorplan and placement        7.6 min
Tree                           3.3 min
Global route                   7.3 min             no overflow
Detailed route                 37.7 min, 12.5 GB   0 violations
ECO, shift round               22.5 min route      hold -7.2 to +20.0 ps (shift SDC)
ECO, flow-SDC round            26.1 min route      setup +4.3 to +12.5 ps, hold +0.2
                                                   to +19.2 ps (flow SDC)
=============================  ==================  ==================================

The machine carried other jobs during the detailed route, which took more
than twice P17's 979 s on the same thread count. The flow-SDC round read
+4.3 ps before its repair, where P18's read -7.4 ps, so P19 does not
repeat P18's layout exactly, although its synthesis does.

Sign-off
--------

``make port-signoff PORT_VARIANT=eco PORT_SIGNOFF_ARGS=--record`` on
commit 466064a ended in SIGNOFF FAIL with 25 checks passed::

    FAIL  slack        56 of 57 items passed, 1078 s
            fail setup/shift/SS: -0.073788 ns (at least 0), scan_en to u_phy_tx/phy_tx_data[73]$_DFF_P_/SE; 21 of 23687 endpoints miss, by 1.51 ns in all
    FAIL  clocks       18 of 21 items passed, 2500 s
            fail slew/fabric/TT: 77.588 ps (at most 60), u_stage/g_beat[1].stored[104]$_DFF_P_/CLK; 12 of 7880 pins over

The setup miss lies on the scan_en distribution. Placement buffered the
input as a serial chain of about 30 BUFx5 cells (``place3800`` to
``place3865``), which take about 4.3 ns of the 4.5 ns that the top's
5.5 ns budget leaves, and the ECO's shift round put an HB4 (``hold4719``,
82.7 ps) on the input net ahead of the whole chain, for the scan-enable
pins next to the port buffer. Without that cell the worst endpoint would
meet by about 9 ps. The net behind the clock-slew miss was not read.
Both misses stand in ``signoff/pending``. A buffer tree for scan_en ahead
of the clock tree, and a hold repair that leaves the input nets alone, as
the top has, are the fixes at the cause; neither has been run.

The following table compares the recorded figures with P18's.

=======================  ============  ============
Figure                   P18           P19
=======================  ============  ============
Setup, worst mode, SS    +13.1 ps      -73.8 ps (shift)
Hold, worst mode         +11.8 ps      +11.9 ps
Cell area                5,595.4 um2   5,586.7 um2
Wire length              235,304 um    235,281 um
Power                    7.43 mW       7.51 mW
=======================  ============  ============

Every other check passes, among them drc, lvs, equiv, rtl, gatesim,
crossings, ir and electrical. The views for the top (``make port-views``)
were written from P19's ECO database, and run T45 is built on them.
