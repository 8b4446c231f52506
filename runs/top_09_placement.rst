Top runs T17 to T20: a global placement that converges
======================================================

Runs T17 to T20 take the netlist of T15 and T16 (RTL cfbaf06) through a new
floorplan and global placement. T16's placement diverged because of its
timing-driven and routability passes, and its congestion came from the
floorplan. Each placement is judged by its overflow, by two passes of the
global router on the placed database and by the picture
(``runs/sfl_top_place.png``, run T18).

Movable area
------------

T16's log gave 25,298 um2 of movable instances against 10,101 um2 of
standard cells:

::

   [INFO GPL-0058] White space area:            53114.328 um^2 (+0.00%)
   [INFO GPL-0059] Movable instances area:      25297.562 um^2 (+0.00%)
   [INFO GPL-0060] Total filler area:           12504.543 um^2 (-9.39%)

The routability passes count their filler cells into that figure. It is
the target density times the white space (0.4763 x 53,114 um2), so it holds
no inflation. The cells themselves took 11,497 um2 after the first
timing-driven repair, 21.6% of the white space.

Timing weights
--------------

The timing-driven passes weight nets from the worst slack down to the 10%
point. T16's worst slack was -5 ns, which no path has. It belongs to the
port nets of 23 APB inputs that the RTL never reads (``apb_pwdata[31:16]``,
``apb_pstrb[3:2]``, ``apb_pprot``, ``apb_penable``). A port net without a
load reads its input delay, 5,000 ps, as negative slack:

::

   -5000.000000 apb_penable
   -5000.000000 {apb_pwdata[31]}

With that figure at the top of the ramp, the real worst nets (-466 ps)
got under a tenth of the extra weight. The flow SDC now leaves the unread
inputs out of the APB input delay (``constraints/sfl_top_common.sdc``, flow
mode only), and the placer reports the true figures:

::

   [INFO GPL-0106] Timing-driven: worst slack -4.6362048e-10
   [INFO GPL-0106] Timing-driven: worst slack -3.864441e-10

An ``unset_input_delay`` in the flow SDC served the placement, but the
post-tree hook stopped on it, because ports timed against a reference pin
cannot be unset:

::

   Error: sfl_top_flow.sdc, 21 apb_penable already has an input delay with a reference pin, which OpenSTA can't replace or unset

Divergence
----------

The second timing-driven pass of T16 kept its repair at 19% overlap. It
replaced 19,296 buffers with 15,092 in one step, and the placer diverged
and went back to that overlap:

::

   [INFO GPL-0109] Timing-driven: repair_design, gcells created: 19407, deleted: 19296
   [WARNING GPL-0324] Divergence detected between reported values. Overflow change: 0.216582, HPWL increase: 36.0025%.
   [WARNING GPL-0999] Revert to iter:  904 overflow: 0.194 HPWL: 1648260085

The timing-driven passes now only weight nets (``GPL_KEEP_OVERFLOW = 0``),
and repair waits for the resize step. With the routability passes still on,
the first trial of T17 diverged all the same. The passes inflate the cells
at the SRAM pins, did not reach their target in eleven rounds and went
back to the inflation of the least congested one:

::

   [INFO GPL-0056] Minimum observed routing congestion: 1.1547
   [INFO GPL-0089] Routability finished. Reverting to minimal observed routing congestion, could not reach target.
   [WARNING GPL-0999] Revert to iter: 1392 overflow: 0.241 HPWL: 1564772107

Without them (``GPL_ROUTABILITY_DRIVEN = 0``) the placer reaches its
target overflow in 421 iterations and 708 s, with no revert:

::

   421 |   0.0999 |  1.482197e+06 |          |  5.52e-05 |

Floorplan
---------

Two passes of the global router on T16's placement (platform adjustment
0.25 on M2 to M7) ended with 271,939 overflowed tracks, nearly all of them
horizontal, over the SRAM row and over the north part of the partitions.
Over the SRAMs and the partitions, M6 is the only layer that runs east to
west. The nets in the overflowed tiles were mostly the line buffer's bank
read data (``u_lb/bank_rdata``, 15,445 tile crossings), their buffers and
``port_tx_data``. The placer had put 10,600 of the line buffer's 25,800
cells east of the RT, because the 15 um register band under the banks had
no room for the crossbar, so every read beat crossed the row on M6.

The register band is now 25 um and the band north of the SRAM row 6 um,
with the same die. The north band keeps the pin buffers and the trunk
root. The line buffer's cells east of the row fell to 4,500, with 6,600 in
the band under the banks.

Run T17 kept the 14 um gap between the banks of each pair. Run T18 widened
it to 30 um (``SRAM_PAIR_GAP``), which gives the bank pins twice the
vertical tracks out of the gap and room for their buffers. The row then
spans 315 um instead of 251 um, still centred.

Global routing moves from the platform's flat 0.25 to an adjustment per
layer in a ``PRE_GLOBAL_ROUTE_TCL`` hook (``flow/scripts/top_route_layers.tcl``).
The placer still sees the platform's figure. Two router passes on T18's
placement gave the overflow below for four sets of adjustments:

=======================================  ===================
Adjustment, M2 / M3 / M4 / M5 / M6 / M7  Overflowed tracks
=======================================  ===================
0.30 / 0.25 / 0.20 / 0.15 / 0.08 / 0.08  77,051
0.20 / 0.10 / 0.10 / 0.05 / 0 / 0        31,694
0.10 / 0.05 / 0.05 / 0 / 0 / 0           23,705
0 on every layer                         14,687
=======================================  ===================

What is left lies over the two banks at the centre of the row, where every
east-west net of the line buffer crosses on M6. The hook keeps 0.10 on M2
and 0.05 on M3 and M4, for the pin access, and nothing above.

Run T19 also kept the centre 18 um of each 30 um gap free of cells
(``SRAM_GAP_KEEPOUT``), to push the read multiplexers into the band under
the row. Its placement diverged and went back to 15% overlap, and two
router passes left 47,738 tracks over capacity with the hook's values, so
the keep-out was taken out of the flow again.

Run T20 moved the two middle pairs 60 um apart (``SRAM_CENTRE_STREET``), so
that the crossbar could stand at the centre with every layer over it. The
placer filled the street with RT, PCT and line-buffer cells and converged
(0.0989 in 419 iterations), but two router passes left 30,459 tracks over
capacity, now over the banks on either side of the street and over the
westmost pair. The street was taken out of the flow again (both settings
lived in ``top_macros.tcl`` for runs T19 and T20 only).

Results
-------

The table compares T16 with T17 and T18 at the end of placement. The
router's overflow counts the tracks over capacity after its first two
rip-up passes, with the adjustments of the first row of the table above
for T17 and T18 and the platform's 0.25 for T16.

===================================  ===============  ===============  ===============
Figure                               T16              T17              T18
===================================  ===============  ===============  ===============
Register band, bank pair gap         15 um, 14 um     25 um, 14 um     25 um, 30 um
Routability passes                   on               off              off
Final overflow of global placement   0.194 (revert)   0.0999           0.0994
Iterations                           904 + revert     421              422
HPWL after global placement          1,648,260 um     1,482,197 um     1,515,610 um
Worst slack in the timing passes     -5 ns            -386 ps          -402 ps
Line-buffer cells east of the RT     10,613           4,495            5,128
Router overflow after two passes     271,939          104,267          77,051
===================================  ===============  ===============  ===============

In both runs detailed placement moved cells by 0.7 um on average and
29.8 um at most, and added 1% to the wirelength. Repair after placement
inserted 11,268 buffers in 3,313 nets in T17 and 11,642 in 3,466 nets in
T18. T18 goes on to the clock tree.

Not done or not checked
-----------------------

- With the hook's adjustments, 23,705 tracks stay over capacity on T18's
  placement after two passes, over the centre of the SRAM row (bank read
  data) and the north part of the partitions below it (``port_tx_data``).
  The flow's global route of T18 is in ``top_10``.
- Widening the gaps did not keep the crossbar off the east side: 5,128 of
  the line buffer's cells still lie east of the RT.
- The timing of the placed database was not reported on its own. The
  setup figures of the clock-tree step are in ``top_10``.
- The floorplan rows of the datasheet (register band, north band, SRAM
  row width) still give T16's figures.
