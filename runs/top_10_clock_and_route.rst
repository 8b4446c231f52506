Top run T18: clock tree, hold and routing
=========================================

Run T18 builds the clock tree of ``top_09``'s placement with the scripts of
``top_06`` and three changes, then routes the top. Partition figures still
come from the views of the partition's database after its tree, with
placement parasitics.

Hold before the change
----------------------

On T16's database the 15,414 buffers named ``hold*`` drove the pins below.
Scan inputs and the input buffers of the PHY ports took two thirds of
them.

==============================================  =======
Load of the hold buffer                         Buffers
==============================================  =======
Scan input (``SI``) of a top flop               6,582
Input buffer of a PHY port                      2,792
Partition input pin                             2,528
Another hold buffer                             2,525
``D`` of a top flop                             1,116
==============================================  =======

Both large groups are skew, not margin. The chains were stitched by
placement before the tree existed, so neighbours in a chain often sat on
different leaves, which spread from 545 to 728 ps. The PHY inputs and the
partitions' ``fab_`` inputs are timed against the mean arrival of the top's
registers, 651 ps in T16, while the partitions' registers see fclk at
688 ps, and the balance loop stopped at 37 ps because its tolerance was
40 ps.

Changes
-------

- The chains are stitched in the post-tree hook, after the leaf balance,
  so the stitcher keeps each leaf's flops together (``top_scan.tcl``
  sourced from ``top_post_cts.tcl``).
- The top's registers are balanced to the partitions' to within 15 ps
  (``TOP_PORT_BALANCE_PS``), which took one more delay buffer at the DFT
  mux input.
- ``HOLD_SLACK_MARGIN`` is 10 ps instead of 20 ps.

Setup repair in the hook aborted twice (runs T17 and T18), after its 40th
iteration, having moved the worst path from -1,124 to -960 ps:

::

   std::stack<_Tp, _Sequence>::top() [with _Tp = odb::dbJournal*; ...]
    6# odb::dbDatabase::commitEco(odb::dbBlock*) in /usr/local/bin/openroad.bin
    7# rsz::Resizer::journalEnd() in /usr/local/bin/openroad.bin
    8# rsz::RepairSetup::repairSetup_Legacy(float, int, int, int, bool, int&, float, float&, char)

The first abort came with the chains stitched in the hook and the second
with them stitched after placement, so the stitching is not its cause.
``TOP_REPAIR_ITERATIONS = 0`` now skips setup repair in the hook, and the
setup paths wait for the ECO stage.

Tree
----

The hook's own lines for T18 (SS with the 5% derate, both corners loaded,
placement parasitics):

::

   [INFO FLW-0934] top taps: 583.9 595.1 595.5 623.8 ps
   [INFO FLW-0938] leaves: 1331, mean arrival 565.4 to 725.6 ps, target 673.7 ps
   [INFO FLW-0938] leaves: 1331, mean arrival 594.8 to 725.6 ps, target 682.2 ps
   [INFO FLW-0939] 1113 leaf delay buffers
   [INFO FLW-0932] partition registers 733.1 ps, top registers 731.2 ps
   [INFO FLW-0936] top registers: 10069, fclk arrival 675.7 to 811.9 ps, mean 731.8 ps
   [INFO FLW-0937] u_port0/fclk at 295.7 ps

The trunk reaches the partition pins in 292 to 296 ps, 44 ps later than in
T16 and 65 ps over the 230 ps budget. A timing of the trunk alone on the
placed database (slow corner, M5 wire model of the clock nets) puts the
time in the long wires: 33 ps from root to level 1 (103 um), 50 ps from
level 1 to level 2 (134 um, 156 ps slew at the input of level 2) and 30 ps
from each tap to its two pins. What made it 44 ps slower than T16's was
not found. The partitions' registers then see fclk at
733 ps, and the top is balanced to them, 137 ps over the 595 ps insertion of
the plan.

Hold
----

==================================  ===================  ===================
Figure                              T16                  T18
==================================  ===================  ===================
Endpoints below the margin          12,699 (20 ps)       7,141 (10 ps)
Worst hold slack before repair      -160 ps              -172 ps
Hold buffers                        17,733               14,376
Hold repair time                    19 min               6 min 20 s
Worst hold slack after repair       -120 ps              -67 ps
Hold TNS after repair               --                   -106,627 ps
Whole tree step                     36 min               19 min 16 s
==================================  ===================  ===================

The worst endpoints before repair are ring-stop input registers
(``u_ring/lresp_gen``, ``u_ring/u_wdata_queue``) and ``u_crl/local_addr``,
no longer scan inputs. After repair the worst is a PHY input of port 0
(``u_port0/phy_rx_data[208]``, -67 ps). Its cause was not looked at.

Setup without repair in the hook reads -1,108 ps WNS (the ``scan_out``
ends, whose last flops lie far from the pins) and -1,514,687 ps TNS on the
flow SDC.

Global route
------------

The flow's global route (``make top-grt``, ``GLOBAL_ROUTE_ARGS`` of the
platform, 30 rip-up passes) started from T18's tree with the layer
adjustments of ``top_09``. Pin access and the first routing took 10
minutes, and each rip-up pass then took 2 to 6 minutes. The congestion
reports that the router writes every few passes give the overflow, summed
over the tiles:

=========================================  ===================
Point                                      Tile overflow
=========================================  ===================
Two passes (probe on the placement)        18,023
Pass 4 (second run, 8 passes allowed)      17,145
Pass 5 (flow run)                          16,681
Passes 8 + 4 (second run, NDRs dropped)    16,406
=========================================  ===================

At 2% to 3% a pass, 30 passes do not clear it, so the flow run was stopped
in its ninth pass. The overflow lies where ``top_09`` found it: over the
two banks at the centre of the row and the partitions below them (x 250
to 300 um), where the line buffer's read data (``u_lb/bank_rdata``, 24,964
tile crossings), their buffers and ``port_tx_data`` (13,585) cross the
centre of the die on M6.

A second run with ``-congestion_iterations 8 -allow_congestion`` was
meant to write the database for analysis (variant ``gapr``). After its
eighth pass the router dropped the non-default rules of two tree nets and
began eight more, as in T14, then three more nets and a third round:

::

   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_u_lb\/_18173_
   [INFO GRT-0102] Start extra iteration 1/8

It was stopped 72 minutes in, in that third round, with no database
written. No detailed route was started, because the global route does
not reach zero overflow.

The east-west demand comes from the line buffer's two crossbars. Every
port reads and writes every bank, so half of the 1,024 read bits and half
of the 1,024 write bits cross the centre of the die wherever the
multiplexers stand, and over the SRAM row only M6 carries them. Moving the
crossbar (runs T19 and T20 in ``top_09``) moved the overflow without
reducing it. As a measure of the shortfall, two passes on T18's placement
with M8 opened to signals as well (no adjustment, its straps as
blockages) left 10 tracks over capacity, against 23,705 without it. The
requirements stop the top at M7, so what is left needs a floorplan or a
crossbar that moves fewer bits across the centre of the row.

Not done or not checked
-----------------------

- No detailed route, final database, GDS, routed picture
  (``runs/sfl_top_route.png``), ECO stage or full sign-off run exists for
  the top. ``make top-eco`` has still never run.
- An early sign-off run on T18's tree database (``signoff run
  signoff/sfl_top.toml --early``) passed lock, taps, exceptions, sdc and
  constrained, with 85,920 timed endpoints and 13 exceptions. Nothing that
  needs the layout was judged.
- All figures use the views of the partition after its tree. The routed
  partition's views arrived after T18's tree. ``make top-port-latency`` on
  the routed partition gives its fclk insertion as 423.8 ps (373.4 to
  448.0 ps over 1,857 registers) against 439.2 ps, so the next tree
  balances the top 15 ps earlier.
- The trunk was not rebuilt to meet 230 ps, and the tap balance added
  delay to all four top taps in turn (584 to 624 ps before, 619 to 631 ps
  after).
