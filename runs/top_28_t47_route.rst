Top run T47: global and detailed route
======================================

Run T47 (record top_27) continues here from its tree-step database
(``4_cts.odb``), without placing the top again: its first global route
had been stopped unfinished. The partition's views and the fclk
insertion that the tree balances against were written again from P20's
ECO database (``make port-views``, ``make top-port-latency``): the LEF is
unchanged and the insertion reads 294.1 ps against the 293.7 ps of the
database before the ECO, which the tree was built to. The route merges
the GDS of P20's ECO database.

Global route
------------

The first global route of T47 reached seven gcells one track over after
15 of its 20 congestion iterations, in a band of M6 at y = 105 to 108 um
over partitions ``u_port1`` and ``u_port6``. The nets there are the wire
buffers of the line-merge pipeline, whose stage-1 registers
(``u_mc/stage1_data``) stand in the channel between ``u_port7`` and
``u_port1`` and whose stage-2 registers stand 270 um east, between
``u_port5`` and ``u_port3``. With overflow left, the router dropped the
non-default rule of the fclk root net, which lies at y = 195 um, far from
the band, and started its 20 iterations again (GRT-0273); it was stopped
in that second series after an hour.

Commit 7cdc344 takes every non-default rule off for global routing, marks
the trunk's 35 nets, and gives them the ``clock_trunk`` rule back ahead of
the detailed route (``top_route_ndr.tcl``, FLW-0985), so the router
cannot restart its iterations. The second global route::

    [INFO FLW-0984] non-default rules: 35 trunk nets marked for the detailed route, 0 other nets' rules taken off
    Total         18696792       3565913           19.07%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 2285878 um
    [INFO GRT-0303] Global routing runtime = 00:24:37

It ended with no overflow after 13 extra iterations, and the antenna
check after it found no violation. The whole step took 37 minutes, pin
access 9.6 of them.

Detailed route
--------------

The detailed route ran on fourteen threads in 3 hours 16 minutes, at
37.4 GB at its peak, and ended with **no violation** after 14 passes::

    [INFO FLW-0985] clock_trunk rule restored on 35 nets
    47683 10575 8950 759 93 55 47 47 4 4 4 1 1 0

The 47 violations of the seventh and eighth passes stood at the south
east corner of line-buffer bank 4 (x = 280 to 300 um, y = 210 to 235 um),
on that bank's read-data nets. The first pass took 55 minutes and the
second 58 (T44's whole route: 70 minutes). No antenna violation was
found after it.

Sign-off of the final database
------------------------------

``signoff run`` on T47's final database (``-D variant=t47 -D
synth_variant=t47 -D port_variant=eco``, ten jobs, every check but bench,
coverage and mutants, which ran on the RTL of record, and drc, which ran
beside it in its own folder) started at 02:08 and had not ended when the
session closed at 03:05. These checks had passed::

    PASS  lock, design, size, placement, structure, equiv, rtl, gatesim,
          crossings, grid, macros, power, parasitics, corners, lvs

Its STA sessions had all ended; their ``sta.tsv`` reads, before the
top's ECO:

=============  ====================================  =========================================
Mode, corner   Setup                                 Hold
=============  ====================================  =========================================
fabric SS      -139.4 ps, 760 endpoints, -26.1 ns    -38.2 ps, 221 endpoints
fabric FF      met                                   -40.7 ps, 516 endpoints
link SS        -139.4 ps, 736 endpoints              -154.6 ps, 2,209 (PHY receive inputs)
shift FF       met                                   -97.2 ps, 743 endpoints
=============  ====================================  =========================================

The worst setup path ends at ``u_lb/lane_q[2][1]`` in the ring-stop
writer; the APB address into the own-tag range registers follows at
-100.2 ps. The worst hold misses are on ``u_mc/stage1_data``, at the
wire-buffered line-merge nets. About 2,910 pins exceed the 0.32 ns slew
limit at SS (worst ``u_mc/stage1_data[147]/D``, 647.1 ps). The link-mode
hold figure is the PHY receive inputs of the ``tool:`` row.

Not run
-------

The top's ECO (``make top-eco-repair`` and ``make top-eco-route``), the
end of this sign-off run (routing, ir, slack, clocks, electrical, sdc,
constrained, exceptions, levels and goals had no verdict yet), its drc,
``make views-top`` and the project's own checks, flat timing among them.
