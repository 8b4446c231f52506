Port run 06: routing, views and sign-off
========================================

The tree of run P6 (record port_05) was routed on M2 to M5 by
``make port-route``, which runs global routing with its repair, detailed
routing, filler cells and the flow's final report and GDS merge.

Global routing
--------------

With the platform's 25% derating on every layer, global routing ended
congested (GRT-0116), and the router itself suggested 6%::

    M3              334270        224973           67.30%             0 /  2 / 56
    M5              246626        110412           44.77%             0 /  5 / 106
    Total          1049888        474370           45.18%             3 /  7 / 196
    [WARNING GRT-0704] Try reduce the layer adjustment from 25% to 6%

All congested cells lay within 10 um of the south edge, among the 514 PHY
pins, their input buffers and the hold buffers in front of the PHY input
registers. ``port_fastroute.tcl`` sets 10% in ``PRE_GLOBAL_ROUTE_TCL``,
after placement, because the placer reads the derating too. Global routing
then ended without overflow::

    M3              393177        244322           62.14%             0 /  0 /  0
    M5              278883         88514           31.74%             0 /  0 /  0
    Total          1211102        466789           38.54%             0 /  0 /  0

Pin access alone takes ten minutes a run on this partition.

Timing repair after global routing moved the worst slack little. It ran
for 12 minutes on the worst fifth of the failing endpoints::

    final |  2 | 244 | 32 | 5 | 78 | +0.1% | -46.739 | -304.0 | -4285.7 | 205 | u_tx_eb/g_entry\[1\].stored\[241\]$_DFF_P_/D
    [INFO RSZ-0032] Inserted 80 hold buffers.

The table gives the figures of the flow SDC (fabric timing, both corners)
at each step, with the estimate of that step.

=============================  ===============  ===============
Figure                         After the tree   Global route
=============================  ===============  ===============
Setup WNS (ps)                 -39.6            -46.7
Setup TNS (ps)                 -2,910           -4,286
Failing endpoints              161              205
Hold WNS (ps)                  +10.0            +10.0
Overflow                       --               0
Design area, utilization       5,781 um2, 63%   5,794 um2, 63%
=============================  ===============  ===============

The worst paths end in the transmit buffer's entries
(``u_tx_eb/g_entry[*].stored``) from the flit assembly, and at the receive
CRC check from the mode register ``select_link`` (record port_05).

Detailed routing
----------------

The first pass of the detailed router took 29 minutes on six threads and
left 16,045 violations, most of them on M2 and M3::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5
    Metal Spacing       51    388      0   1500      0    149      0    137
    Short                0   1552     94   1216     29    211     33    133
    eolKeepOut           0   3162      0   1217      0    703      0     81
    Total wire length on LAYER M3 = 141034 um.
    Total wire length on LAYER M4 = 34307 um.

M3 carries half of the wire and M4 an eighth, so the horizontal layers
have room that the vertical ones lack. The second pass had brought the
count down to 6,437 at 90% of its work, after 33 minutes, when this record
was written. The run had not reached ``6_final.odb``, its GDS or its
extraction.

Views for the top
-----------------

``make port-views`` writes ``sfl_port.lef`` and one Liberty view for each
of the slow, typical and fast corners into ``sfl_top/port_views``, each in
a session with one corner loaded, from ``constraints/sfl_port_view.sdc``.
That SDC sets no driving cell and no case analysis, and leaves both gates
of the clock mux and both inputs of the DFT muxes live. Each PHY pin then
has arcs against ``fclk``, ``lclk`` and ``scan_clk``, so the top's fabric
SDC (PHY ports on fclk), its link SDC (PHY ports on ``lclk<i>``) and its
shift SDC all find arcs in the one view per corner. In link mode the top
also sees the fclk arcs of the PHY pins, and in fabric mode the lclk arcs,
and its SDC must state that the mux passes only one of them.

Until the routed database exists, the views were written from the global
route database with placement estimates (``PORT_ODB`` given on the command
line). The clock-to-output of ``phy_tx_data[0]`` against fclk is 534 ps at
the slow corner and 350 ps at the fast one, with the smallest load.

Not run
-------

Sign-off of the partition (``make port-signoff``), the ECO round
(``make port-eco``), the clock check on extracted parasitics and the
routed picture all need ``6_final``, and none of them was run. The figures
above come from the flow's own timing, not from sign-off.
