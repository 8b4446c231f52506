Top run T5: first placement with the partition abstract
=======================================================

The top was placed with the partition's abstract, written from its placed
database (variant ``crcfix``, 57.24 x 169.83 um) by ``make top-port-views``,
one corner per session. The die follows from that outline: 547.92 x
294.83 um, eight slots of 57.24 um with 10 um channels and 10 um edges.
The netlist is that of top run 1, and the top RTL has changed since.

Partition view without fabric arcs
----------------------------------

The first view written from the partition had timing arcs on its PHY and
reset pins only, and none on the 485 ``fab_`` pins:

::

      2 fab_rst_n
    512 phy_rx_data
    256 phy_tx_data

The partition's fclk registers sit behind an always-open clock gate whose
enable is tied high, and OpenSTA passes no edge through it, so
``write_timing_model`` saw them untimed. The view script now sources the
partition flow's ``tied_gates.tcl`` after the mode SDC, and the rewritten
view has arcs on every ``fab_`` pin (for example 53 on ``fab_rx_cmd``, 256
on ``fab_tx_data``). The run below used the rewritten view.

Placement
---------

Global placement took 699 s on four threads and stopped at an overflow of
0.194 (``Revert to iter: 991``). The soft channel blockages held: the
picture (``sfl_top_place.png``) shows the channels empty apart from the
two pass-through columns, and detailed placement legalized everything.
``repair_design`` inserted 11,150 buffers during global placement and 4,547
after it, most of them on long nets between the register band and the
SRAM row.

Timing before repair, at SS from ``make top-timing`` (one session per
mode, estimated parasitics):

::

   fabric   fclk      setup WNS -731.761963
   fabric   all       setup TNS  -885921.7
   fabric   all       hold  WNS       12.1
   link     fclk      setup WNS -731.761963
   link     all       setup TNS -2245834.6
   shift    scan_clk  setup WNS 3844.237305

The worst fclk path starts at ``u_crl/timeout_error_q[3]`` and ends at
``u_sched/tx_presp_q[0][53]``, the partial-response register beside port 0.
Of its 1,665 ps, about 1,000 ps are 13 repeaters on three long wires
(centre to west edge and back), and the rest eight logic cells. The
second group of misses is ``u_crl/late_backlog_q``, as at synthesis.
In link mode the extra TNS comes from ``phy_rx`` inputs timed against
lclk but captured by the partition view's fclk arcs (for example
``u_port4/phy_rx_valid``, -722 ps): the view is written from the fabric
SDC, so link-mode PHY paths at the top are not meaningful yet.

Timing repair
-------------

The setup repair after placement (``make top-place-repair``, 5% of the
failing endpoints) found 11,773 failing endpoints and had not finished its
first pass after 8 minutes:

::

   [INFO RSZ-0099] Repairing 588 out of 11773 (5.00%) violating endpoints...
          0* |  ...  | -731.762 |  -265173.2 | -2566727.8 |  11773 | u_sched/tx_presp_q\[0\]

It was stopped. With paths 400 ps short before any wire, repair cannot
reach the -50 ps target, so ``top-place`` now ends at detailed placement
and the figures above are those of ``3_place.odb``.

Not checked
-----------

Global routing, the M6 use of the pass-through and the power grid's drop
were not run. Scan chains are not stitched (9,771 SI pins open).
