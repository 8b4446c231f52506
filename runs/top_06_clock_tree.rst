Top runs T14 to T16: clock trunks, taps and scan chains
=======================================================

Run T14 built the top's clock tree on the placement of run T13 (RTL of
the second round, variant ``trial``), and run T15 took the RTL of commit
cfbaf06 through synthesis, placement and the same tree (variant
``base``). Run T16 repeated T15's tree with a balance of the register
leaves. All three use partition views written from the partition's
database after its clock tree (``4_cts.odb``, placement parasitics), so
all partition figures below are estimates until the routed partition's
views replace them.

Structure
---------

``flow/scripts/top_clock_trunk.tcl`` (``PRE_CTS_TCL``) places every
trunk buffer by script and hands only the tap nets to the tree builder.
Trunk buffers are ``BUFx16f_ASAP7_75t_L``, set ``FIRM`` and
``dont_touch``. They stand in the register band between the partition
row and the SRAM row, the only band free of macros across the die.

=============================  ==========================================  =====================
Level                          Position                                    Drives
=============================  ==========================================  =====================
``clk_trunk_root``             3 um below the north-edge ``fclk`` pin      level 1, top DFT mux
``clk_trunk_l1``               die centre, register band                   both level 2 buffers
``clk_trunk_l2_west/east``     between the two partition pairs of a half   two level 3 taps
``clk_trunk_tap0`` to ``3``    over the channel of a partition pair        two ``fclk`` pins
``clk_top_root``               beside the top DFT mux                      both top level 2
``clk_top_l2_west/east``       as the trunk's level 2                      two top taps
``clk_tap_top0`` to ``3``      as the trunk's level 3                      top registers above
=============================  ==========================================  =====================

The top's registers are split at the trunk's x positions, so each top tap
serves the logic above its two partitions (1,653, 1,895, 984 and 2,037
clock pins in T14, clock gates counted once). The tree builder then gets
the four top taps, the ``apb_clk`` mux output and the 230 clock-gate
outputs below them, 235 nets in all. ``scan_clk`` gets the same
three-level trunk as ``fclk`` (prefix ``scan_trunk``), and each ``lclk<i>``
and ``apb_clk`` a ``BUFx4`` at its pin.

After the tree (``flow/scripts/top_post_cts.tcl``) the eleven SRAM clock
pins, held off the net during the tree build, join the nearest register
leaf (2 to 14 um from its driver). The four top taps are balanced against
each other with delay buffers at their inputs, to within 20 ps, and the
top registers against the partitions' registers (mean arrival at the
partition pin plus the partition's own insertion, ``make
top-port-latency``) to within 40 ps. Timing repair follows with the mode
SDC read again and propagated clocks.

Scan chains
-----------

``flow/scripts/top_scan.tcl`` (``POST_DETAIL_PLACE_TCL``) calls the
shared stitcher for the top's four chains, ``scan_in[35:32]`` to
``scan_out[35:32]``, once every flop has its place. It finds two clock
branches, the ``fclk`` DFT mux (10,140 flops in T15) and the ``apb_clk``
one (59 flops), and puts a lockup latch where a chain changes branch. The
chain order is written to ``scan_chains.txt`` in the results folder.

=====  ==========================  ==========================
Chain  T14 flops (lockup latches)  T15 flops (lockup latches)
=====  ==========================  ==========================
32     2,599 (1)                   2,550 (2)
33     2,598 (0)                   2,550 (0)
34     2,598 (0)                   2,550 (0)
35     2,598 (0)                   2,549 (0)
=====  ==========================  ==========================

No shift simulation has run on these chains.

Faults met
----------

The tree builder rejected the net list:

::

   [ERROR CTS-0056] Error when finding -clk_nets in DB.

It splits the list at white space, so names that Tcl quotes (clock-gate
outputs in generate blocks, ``u_sched/g_forward\[3\]...``) are never found.
Those 32 nets are renamed ``clk_gated_<n>`` before the call.

``scan_clk`` reached the partitions through five placement buffers
(``place54167`` to ``place54170``), because the flow's SDC has no clock on
it, and the tree builder then left it alone:

::

   [WARNING CTS-0041] Net "scan_clk" has 1 sinks. Skipping...

The placement buffers are removed, their loads return to the port net,
and ``scan_clk`` gets its own trunk.

The first T14 tree put the top registers 736 to 809 ps after the ``fclk``
pin, against 595 ps. The DFT mux, an ``AO22x1`` from the RTL, drove both
top level 2 wires itself:

::

   2   51.0  678.2  241.1  341.7 ^ u_fclk_mux/u_cell/Y (AO22x1_ASAP7_75t_SL)
   2   27.6   51.9  127.4  469.1 ^ clk_top_l2_east/Y (BUFx16f_ASAP7_75t_L)

``clk_top_root`` now stands beside the mux, and the mux hangs on the
trunk's root rather than on level 1, since the top tree has those two
cells more than the trunk. A delay buffer on the partition side of the
balance (a ``BUFx2`` driving both level 2 wires) moved the partitions'
registers from 559 to 817 ps in one step. That side now takes a trunk
buffer, and the mux side a ``BUFx2``.

``insert_buffer`` refused loads and nets set ``dont_touch`` (RSZ-3017),
and appends a number to the names it is given. Both are handled in
``flow/scripts/top_clock_procs.tcl``.

Partition insertion
-------------------

The partition's own ``fclk`` insertion comes from its database after the
tree, with the views' SDC, propagated clocks and placement parasitics:

::

   [INFO FLW-0941] partition fclk insertion over 1853 registers: mean 439.2 ps, 388.5 to 476.0 ps

The mean counts only the registers that the timer reaches. The others sit
behind clock gates whose enable the views' SDC leaves live, and read
``-INF``. 439 ps is over the partition's 330 ps budget, so the top is
balanced to 439 ps and its own insertion ends above 595 ps. A partition
database without a tree gives several ns of unbuffered arrival (3,581 ps
mean on the placed partition), and the script then falls back to the
330 ps budget and says so in its output file.

Results
-------

The table below gives the tree at SS with the 5% derate and placement
parasitics, from the post-tree hook's own lines. Arrivals count from the
``fclk`` pin.

=====================================  ========================  ========================
Figure                                 T14                       T15
=====================================  ========================  ========================
Netlist                                T13 placement             cfbaf06
Top clock pins per tap                 1,653, 1,895, 984, 2,037  1,687, 1,419, 766, 1,665
Top tap means before balance           478 to 573 ps             511 to 572 ps
Top tap delay buffers                  5                         4
Partition ``fclk`` pins                not read                  247 to 249 ps
Partition registers (pin + 439 ps)     688 ps                    688 ps
Top registers after balance            664 ps                    666 ps
Mux-side balance buffers               3                         3
=====================================  ========================  ========================

The trunk reaches each partition pin in about 249 ps, 19 ps over the plan's
230 ps, and all of it lies in the two trunk levels that cross the SRAM
row from the north-edge pin. Before the top taps were balanced, the top
registers of T15 spread from 480 to 690 ps (``4_1_pre_repair_hold_setup``
snapshot). Each tap's tree takes its clock-gated registers about one
gate later than the ungated ones, and the tree builder balances neither
the gated branches nor the taps against each other.

Repair after the tree
---------------------

Setup repair on T15, bounded to 40 iterations, took the flow SDC's worst
path from ``scan_out[34]`` (-1,114 ps, the chain's last flop at the south
end of the die) to the line buffer's bank address:

::

      0* | ... | -1113.778 |  -207420.6 |  -599294.3 |   3017 | scan_out[34]
   final | ... |  -503.874 |  -196730.3 |  -450743.8 |   3012 | u_lb/bank_addr_q\[0\]\[11\]$_DFF_P_/D

Hold repair then found 12,111 endpoints. It inserted 16,056 buffers in
19 minutes (96,752 cells in all) and stopped with its worst endpoint
where it started:

::

   [INFO RSZ-0046] Found 12111 endpoints with hold violations.
        0 |       0 |       0 |            0 |    +0.0% | -213.557 | -189821.469 | u_crl/local_addr[0]$_DFFE_PP_/D
    final |       0 |   16056 |            0 |    +1.1% | -161.221 | -88221.828 | u_crl/local_addr[0]$_DFFE_PP_/D
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   worst slack max -503.80
   worst slack min -161.08
   tns max -441960.47

On the snapshot before repair, the worst hold endpoints after
``u_crl/local_addr[0]`` were scan inputs between leaves (-165 ps) and
ring-stop input registers (``ring_wdata``, -154 ps), whose capture clocks
arrive up to 90 ps after the mean to which the port delays refer. Hold is therefore
a skew problem of the top tree, which buffers on the data side cannot
mend.

Leaf balance
------------

The tree builder leaves gated branches unbalanced when it is given a net
list, and the first walk of the post-tree hook stopped at the clock
gates, which the timer counts as sequential cells, so neither the tap
balance nor the SRAM leaves saw the gated registers. The hook now walks
through the gates and balances every register leaf against the 90th
percentile of the leaves: a leaf more than 20 ps early gets a ``BUFx4``
in front of its registers, with its clock gates left ahead of the
buffer, for up to four rounds. The tap tolerance went from 12 to 20 ps,
because with buffers of about 25 ps a tighter one made the taps overtake
each other and raised all four by 36 ps.

On the T15 snapshot, run alone with the slow corner loaded, the balance
moved the earliest leaves but not the spread:

::

   [INFO FLW-0938] leaves: 1406, mean arrival 540.8 to 689.2 ps, target 658.3 ps
   [INFO FLW-0938] leaves: 1406, mean arrival 571.4 to 704.6 ps, target 669.4 ps
   [INFO FLW-0939] 1205 leaf delay buffers

In the flow (run T16, T15's placement with both corners loaded) it put
1,168 buffers in and left the same picture, and hold repair afterwards
met as many endpoints as in T15:

::

   [INFO FLW-0938] leaves: 1349, mean arrival 517.6 to 728.3 ps, target 608.3 ps
   [INFO FLW-0938] leaves: 1349, mean arrival 544.9 to 728.3 ps, target 616.9 ps
   [INFO RSZ-0046] Found 12699 endpoints with hold violations.
        0 |       0 |       0 |            0 |    +0.0% | -160.052 | -191217.625 | u_crl/local_addr[0]$_DFFE_PP_/D

Hold repair then ended at -120 ps after 17,733 buffers, and the top
registers spread from 600 to 786 ps (mean 652 ps, partition pins at 248
to 250 ps):

::

   [INFO RSZ-0032] Inserted 17733 hold buffers.
   [INFO FLW-0936] top registers: 10069, fclk arrival 599.9 to 786.1 ps, mean 652.0 ps
   worst slack max -508.47
   worst slack min -120.43
   tns max -475981.50

The 12,699 endpoints average -15 ps, which is less than the 20 ps hold
margin that the flow repairs to (``HOLD_SLACK_MARGIN``). Which share is
margin and which is real, and the cause of the -160 ps at
``u_crl/local_addr[0]``, were not found.

A ``BUFx2`` in the first attempt added up to 50 ps on a heavy leaf and
pushed the latest leaf from 689 to 740 ps. With ``BUFx4`` the latest leaf
moves by 15 ps, and the earliest stop at 571 ps after one round. The
leaves that stay early have not been looked at. A balance that sizes the
buffer to each leaf's load, or a tree built per gated group, is the next
step.

Not done or not checked
-----------------------

- T14 was stopped during repair, after the RTL of commits e08fc70 and
  cfbaf06 had landed, and has no ``4_cts.odb``. T15's database is kept
  as ``results/asap7/sfl_top/base_cts1`` in the build folder, and T16's
  is ``base/4_cts.odb``.
- The views and the partition insertion come from the partition's
  ``4_cts.odb`` with placement parasitics. The routed partition's views
  will move every partition figure.
- The skew limits of sign-off (port registers within 30 ps of the mean)
  were not run. The spread above says that they fail.
- The ``scan_clk`` trunk and the ``lclk`` and ``apb_clk`` port buffers
  were not timed in shift mode.
