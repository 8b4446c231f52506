Port run 05: scan chains and clock tree
========================================

The placed database of run P6 (``make port-place``, fabric setup WNS
-32.4 ps at SS with ideal clocks) was taken through the tree by
``make port-cts``. Four attempts decided the flow's settings. Figures are
at SS with the 5% derate and placement parasitics, with the clock wires
estimated on M5.

Clock mux cells
---------------

The first tree left the clock mux where the placer had put it, at the
north edge beside the ``fclk`` pin, in the x1 RVT cells that the RTL
instantiates. The mux alone took 280 ps before the first tree buffer, and
the PHY registers sat 170 um away at the south edge::

    u_clkmux/u_fclk_gate/u_cell/GCLK (ICGx1_ASAP7_75t_R)   100.0   206.9
    u_clkmux/u_pclk_or/u_cell/Y (OR2x2_ASAP7_75t_R)        119.6   326.5
    CLOCK fclk  8047 sinks  insertion  533.1 to  612.7 ps  limit  330.0

``flow/scripts/port_clock_mux.tcl`` now runs before the tree. It moves the
mux and its own registers to the centroid of the registers (29.7, 86.3 um)
and gives the DFT muxes, the clock gates and the ORs LVT cells of a higher
drive (AO22x2, ICGx2, OR2x6). The inferred clock gates take ICGx2 LVT as
well. Insertion fell by 160 ps. The rest of it is the unbuffered wire from
each clock pin to the centre (38 ps), the tree that the builder puts on
``fclk_entry`` (55 ps) and the delay buffers with which it balances the
ungated registers against the gated groups (70 to 80 ps). Buffer lists
with BUFx16f and a tree without latency balancing reached the same
maximum, so the partition misses its insertion target by about 110 ps.

Timing of ``scan_en`` and of pclk in the flow
---------------------------------------------

The flow SDC leaves ``scan_en`` free, and after the tree its 500 ps input
budget at fclk put 7,592 scan-enable pins in setup repair (worst -334 ps at
the test enable of ``u_core_gate``). ``scan_en`` changes only between
shift and capture, and the shift SDC times it against ``scan_clk``, so the
flow SDC now has ``set_false_path -setup -from scan_en`` with that reason.
Its hold check and the scan-input paths stay timed.

With both corners loaded, pclk as a generated clock at the mux output took
the slow corner's latency up to the OR at the fast corner too, and hold
repair chased fclk-to-pclk misses of about 100 ps (``u_hold_p/capture``,
-96.5 ps) that sign-off, one corner at a time, never sees. The flow SDC
keeps fclk through the mux after the tree, and only the mode SDCs create
pclk.

Scan chains on the built tree
-----------------------------

Stitched by place alone before the tree, neighbours in a chain often hung
on different branches, 60 ps apart with the derate on the uncommon part.
Hold repair then inserted 6,439 buffers and stopped (RSZ-0060, maximum
buffer count) with 5,909 endpoints failing. ``scan_stitch.tcl`` now runs
after the tree, in ``POST_CTS_TCL``, and keeps the flops of each leaf net
together. The table compares both orders on the same tree, hold at each
corner before repair.

=======================================  ===============  ===============
Item                                     Stitched first   Stitched on tree
=======================================  ===============  ===============
Scan-input hold misses, SS               817              46
Scan-input hold misses, FF               1,720            114
Other hold misses, SS / FF               499 / 509        499 / 502
=======================================  ===============  ===============

The chains hold 2,011, 2,010, 2,010 and 2,010 flops, with lockup latches
(DLLx1, on the launching flop's leaf) where a chain passes from one clock
branch to the next: 3, 3, 2 and 2. The branches are the core fclk (6,194
flops), pclk (1,838), the mux's fclk half (5) and its lclk half (4). No
chain ends on a synchronizer's first stage. The order, with the inversion
of each flop, is written to ``scan_chains.txt`` in the results folder.

Both ends of every chain lie on the core branch. Link-mode timing of the
first C5 database showed why: chain 3 ended on a PHY output
register, so ``scan_out[3]``, which the SDC times on fclk, was launched by
pclk, that is lclk (-943 ps), and the scan inputs behind the latches into
pclk joined fclk to lclk (-233 ps). The latches' arcs are disabled in the
functional modes, where ``scan_en`` is held low and they carry nothing, and
stay timed in shift mode.

Result
------

The table lists the five attempts at SS. Each changed one thing after the
one before.

=======  ==========================================  ======================================
Attempt  Change                                      Outcome
=======  ==========================================  ======================================
C1       first tree, x1 RVT mux at the north edge    7,592 scan-enable setup misses, stopped
C2       ``scan_en`` setup free in the flow          setup repair held at -51 to -63 ps for
                                                     890 moves, stopped
C3       mux centred and resized, setup repair       hold repair chasing -96 ps on
         bounded to 300 moves                        fclk-to-pclk paths, stopped
C4       flow keeps fclk through the mux             hold repair out of buffers (RSZ-0060)
                                                     at 6,439, -31.4 ps
C5       chains stitched on the tree                 kept, ``4_cts.odb``
=======  ==========================================  ======================================

The figures of the kept tree against the first one follow.

===================================  ==================  ================
Figure                               C1                  C5
===================================  ==================  ================
fclk insertion, fabric (ps)          533 to 613          377 to 441
pclk insertion, link, from lclk      --                  365 to 428
Skew, fclk and pclk sinks (ps)       80                  64
Setup WNS / TNS, flow SDC (ps)       --                  -39.6 / -2,912
Hold WNS after repair (ps)           --                  +10.0
Hold buffers                         --                  3,171 (+4.2% area)
===================================  ==================  ================

``make port-clocks`` fails on insertion in both modes (fclk 441 ps and
pclk 428 ps against 330 and 350) and passes skew. ``make port-clocks-bad``
shows the same check failing with its limits cut to a tenth.

The worst setup path runs from ``select_link``, the unscanned mode
register, through its 520-pin fanout to the bypass muxes of both elastic
buffers and on through the CRC check to ``u_rx/cresp_s1``. The bypass
select is static outside a mode switch, and a registered copy beside each
buffer in the RTL would take the fanout off this path.
