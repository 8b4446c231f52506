Port run 07: hold cells, routing layers and the detailed route
==============================================================

Run P8 took the placed database of run P6 (``3_place.odb``, RTL 2610b88)
through the tree again and on to the routed layout in
``/var/cache/sfl-pr``, on seven threads. Two changes decided it. Hold
repair after the tree may use the HB delay cells, and global routing
derates each layer on its own.

Cause
-----

The detailed route of run P7 (record port_06) left 16,045 violations after
its first pass, and its last passes stalled near 1,000, all of them within
20 um of the south edge. Two things crowded that edge.

The 514 PHY pins share it with the PHY input registers, whose hold margin
after the tree was -69 ps against an input budget that starts at the mean
clock arrival. The platform's ``DONT_USE_CELLS`` bars every ``*xp*``
cell, the HB delay cells among them, so hold repair used BUFx2 only::

    [INFO RSZ-0046] Found 910 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 3186 hold buffers.

About 1,500 of those buffers stood in the 10 um band along the south
pins, which reached 96 to 100% cell density between x = 5 and 25 um.

The flat 10% derating let global routing fill M3 before M5, so that M3
carried half the wire and the horizontal M4 an eighth.

Fix
---

``port_post_cts.tcl`` frees ``HB*xp67`` for the hold repair alone and bars
it again after it. HB4xp67 gives about 35 ps at FF in 0.38 um, against
13 ps in 0.27 um for BUFx2. The same 910 endpoints then took 1,388 cells
(1,363 of them HB4xp67), and the densest bins of the south band fell to
79 to 87%. Setup after the tree stayed at -39.6 ps and hold at +9.9 ps.

``port_fastroute.tcl`` derates M2 and M3 by 50%, M4 by 15% and M5 by 5%.
Four sets were compared by global routing alone on the new tree (no pin
access, no repair). All ended without overflow. Stronger derating of M2
sends horizontal wire to M4, which had room, and leaves M2 to pin access.

=====================  =======  =======  =======  =======  ============
Derating M2/M3/M4/M5   M2 use   M3 use   M4 use   M5 use   Wire (um)
=====================  =======  =======  =======  =======  ============
10/10/10/10 (P7)       84,488   235,023  37,070   87,956   315,571
40/45/10/0             68,254   151,989  58,796   170,809  320,147
30/40/5/0              73,462   165,393  52,623   157,424  319,078
50/50/15/5 (chosen)    65,390   155,718  66,209   167,117  325,214
=====================  =======  =======  =======  =======  ============

Use is global routing's demand in tracks. The same settings on the
database of P6, with its 3,186 hold buffers, overflowed by 32 to 410
along the south edge.

Global routing
--------------

The stage itself (with pin access and its repair) reported::

    M2         Horizontal     299147        142397          52.40%
    M3         Vertical       450909        222053          50.75%
    M2              142397         69921           49.10%             0 /  0 /  0
    M3              222053        158326           71.30%             0 /  0 /  0
    M5              303763        165532           54.49%             0 /  0 /  0
    final |       3 |     353 |       31 |      1 |    88 |    +0.1% |  -44.508 |     -296.2 |    -3887.7 |    178 | u_tx_eb/g_entry\[1\].stored\[241\]$_DFF_P_/D
    [INFO RSZ-0032] Inserted 169 hold buffers.

M3 demand is 40% of the M3 capacity that the flat 10% offered (393,177)
and 35% of the layer's whole capacity.

Detailed routing
----------------

The table compares the passes of P7 and P8. The first pass took 21
minutes against 29.

=====================  ============  ============
Figure                 P7            P8
=====================  ============  ============
Violations, pass 0     16,045        10,668
Violations, pass 1     3,837         1,177
Violations, pass 2     3,426         817
Violations, pass 3     1,420         79
Wire on M3, pass 0     141,034 um    95,498 um
Wire on M5, pass 0     51,779 um     91,371 um
Peak memory            14.0 GB       13.9 GB
=====================  ============  ============

Of the 10,668 markers of pass 0, 4,018 were only regions to check again
(``Recheck``).

The run reached ``6_final.odb``, ``6_final.gds`` and ``6_final.spef``.
Detailed routing took 2 hours on seven threads, most of it in passes 0
to 3, and ended without a violation after pass 7::

    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 11:23:24, elapsed time = 01:58:32, memory = 11651.47 (MB), peak = 13905.60 (MB)

The last marker, a metal spacing on M3 between VSS and
``delaynet_5_lclk`` beside the clock mux, held through passes 5 and 6
and cleared in pass 7, which took 11 minutes alone.
``runs/sfl_port_route.png`` shows the routed layout (``make
port-route-image``).

Sign-off
--------

The full run (``signoff run signoff/sfl_port.toml -D
build=/var/cache/sfl-pr``, every check, drc included) took 40 minutes and
ended in SIGNOFF FAIL, with 23 checks passed. Routing found no marker,
and drc, lvs, equiv, gatesim, grid, ir, power and clocks passed. Four
checks failed::

    fail setup/fabric/SS: -0.02843 ns (at least 0), u_tx_eb/g_sync[2].u_read_sync/q$_DFF_P_/QN to u_tx_eb/g_entry[0].stored[227]$_DFF_P_/D; 147 of 16146 endpoints miss, by 1.61 ns in all
    fail hold/shift/FF: -0.01693 ns (at least 0), u_rx_eb/entries[74]$_DFF_P_/QN to u_rx_eb/read_data[74]$_DFFE_PP_/D; 259 of 24245 endpoints miss, by 2.434 ns in all
    fail slew/fabric/SS: 4 pins over; worst u_rx_eb/entries[416]$_DFF_P_/SI 0.3489 ns (at most 0.32), _131_/A 0.3302 ns (at most 0.32)
    fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_clk
    fail unlisted/link: 1762 crossings with no [[crossing]] entry: u_phy_rx.flit_data[62] (lclk) to u_rx.presp_s1[9] (fclk), ...
    fail reset/fab_rst_n: link_rst_n to select_link: stage 1 of 2 (select_link) must feed one flip-flop of its own clock and nothing else, ...

The fourth, ``record``, asks for the partition's row in
``runs/signoff.csv`` (``--record``). The table gives sign-off's slack for
each mode and corner, in ps.

=======  ==============  ==============  ==============
Mode     SS setup/hold   TT setup/hold   FF setup/hold
=======  ==============  ==============  ==============
fabric   -28.4 / +18.1   +116.4 / +8.7   +189.3 / -0.4
link     -28.4 / +18.0   +116.4 / +15.3  +189.3 / +0.1
shift    +769.0 / -8.0   +826.5 / -12.7  +852.9 / -16.9
=======  ==============  ==============  ==============

The flow repairs hold with the flow SDC only, where ``scan_en`` is free
but every register runs on its functional branch. In shift mode
``scan_clk`` reaches the receive buffer's words through the pclk branch
and its read registers through the core branch, and those capture paths
miss hold by up to 17 ps at FF.

The crossings of the fabric-mode bypass in link mode are now listed in
``signoff/sfl_port.toml``. Their select is ``select_link`` on the
receive side and its pclk copy ``link_mode_p`` on the transmit side
(``rtl/port/port_rx_eb.sv``, ``port_tx_eb.sv``), and both hold the
buffer's words for as long as the port is in link mode. A run of
``--only crossings`` checks that entry. The reset item needs
``select_link`` to feed one register of its own before its 1,343 loads,
which is an RTL change.

The scan_clk port drives both clock-entry muxes. ``port_scan_clk_buffer.tcl``
puts one BUFx4f at its pin, before the tree in the flow
(``port_pre_cts.tcl``) and in the ECO. It was tried on the routed
database alone, and neither step has yet run with it to the end.

Project checks
--------------

The project's own checks on the routed data gave these results.

==============================  ======  ===========================================================
Check                           Result  Figures
==============================  ======  ===========================================================
``make port-clocks``, fabric    fail    fclk 471 ps, pclk 461 ps and lclk 419 ps of insertion (limits 330, 330, 350), skew 78.1 ps (limit 80)
``make port-clocks``, link      fail    fclk 471 ps, pclk and lclk 429 ps of insertion (limits 330, 350, 350), skew 68.0 ps (limit 80)
``make own-outline``            fail    utilization 61.8% (band 55 to 61%), height over width 2.97
``check_slvt.py``, sfl_port     pass    0.0% SLVT of 31,928 cells
``check_scan_shift.py``         pass    4 of 4 chains, 8,041 flops, 2,211 cycles
==============================  ======  ===========================================================

The slvt and shift checks read sign-off's netlist of the routed layout
(``layout/final.v``).

Views
-----

``make top-port-views PORT_ODB=.../base/6_final.odb`` wrote the LEF and
the three Liberty views from the routed database with its extraction, one
corner a session. The clock-to-output of ``phy_tx_data[0]`` against fclk
at the smallest load is 486 ps in the slow view, 366 ps in the typical
and 300 ps in the fast one.

ECO
---

``make port-eco`` repairs in shift mode (``PORT_ECO_MODE``), the mode
with most of the hold misses. Its session holds both corners and read
shift-mode hold at -9.4 ps where sign-off read -16.9 ps at FF, so its
hold margin is 20 ps. The round on the routed database of P8 (run P9)
added the scan_clk buffer, 10 buffers on the 6 nets over the slew limit
and 1,488 hold cells on 1,527 endpoints, and left 2,988 nets to route
again::

    ECO before setup WNS   769.0 ps  hold WNS    -9.4 ps  slew 4  cap 0
    [INFO RSZ-0032] Inserted 1488 hold buffers.
    [INFO FLW-0960] ECO: 2988 nets to route again

Its detailed route was as slow as a full route of the partition, and it
stopped 30 minutes in, at 90% of the first pass with 3,323 violations::

    [ERROR DRT-1231] Pin u_stage/g_beat\[2\].stored\[100\]$_DFF_P_/SE does not have access point
    Error: port_eco.tcl, 105 DRT-1231

``port_eco.tcl`` does not yet handle that trap (wires of the named pin's
net destroyed, then the route again), so the ECO variant has no
``6_1_fill.odb`` and was not signed off. At 1,500 cells among locked
placement the round is close to a new placement of the rows it touches.
Hold of the shift capture paths is better repaired in the flow, before
routing, than in an ECO of this size.

Not run
-------

The ECO variant, its views and its sign-off do not exist. The own checks
of flat timing, channels and IR split need the top and were not run. The
picture of the routed layout is drawn from ``6_final.gds`` of P8.
