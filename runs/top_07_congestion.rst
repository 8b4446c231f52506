Top run T14 at global route: congestion west and east of the SRAM row
=====================================================================

No top run has reached detailed routing. The global router was tried on
run T14's database right after the tree (``4_1_pre_repair_hold_setup``,
before timing repair), with the platform's layer adjustment of 0.25 on M2
to M7 and two threads. It routed every net once and then spent 43 minutes
in rip-up iterations without ending. After ten of them it dropped the
tree's non-default rules to find room and started ten more:

::

   [INFO GRT-0101] Running extra iterations to remove overflow.
   [INFO GRT-0102] Start extra iteration 9/10
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_u_ring\/u_rdata_queue\/_1539_
   [INFO GRT-0102] Start extra iteration 1/10

The run was stopped there, so no overflow figure and no congestion
report exist.

Cause
-----

Global placement warned of the same congestion and did not converge. In
run T15 (RTL cfbaf06) its routability passes left 6.4% of the tiles
overflowed, and the placer fell back to an earlier snapshot with 19% of
the cell area still overlapping:

::

   [INFO GPL-0042] Number of overflowed tiles: 31944 (6.43%)
   [INFO GPL-0047] Routability iteration weighted routing congestion: 1.2608
   [WARNING GPL-0998] Divergence detected, reverting to snapshot with min hpwl.
   [WARNING GPL-0999] Revert to iter:  904 overflow: 0.194 HPWL: 1648260085

Detailed placement then legalized the overlap locally. A count of cell
pins in 20 um bins of T15's placement shows where the logic piled up. The
densest bins are all in the SRAM band, west of the PCT and east of the RT,
where the band is free of macros:

=====================  =======  =====
Bin (x, y in um)       Pins     Cells
=====================  =======  =====
100 to 120, 220 to 240   7,781  1,373
460 to 480, 200 to 220   7,743  1,455
 80 to 100, 220 to 240   7,698  1,338
 20 to 40, 220 to 240    7,328  1,273
 60 to 80, 220 to 240    7,286  1,279
=====================  =======  =====

That is about 19 pins per square micron, more than four times the mean of
the 249 bins that hold cells (1,784 pins). The register band above the partitions follows at 5,700
to 6,300 pins per bin.

Next steps
----------

The overlap that global placement leaves is the first thing to remove,
because no router setting recovers from it. The steps in order are: the
top's size, which is still over the ceiling; a placement that converges
(timing-driven and routability-driven passes are both on, and the
divergence comes in the routability passes); and only then router
settings. Detailed routing waits for a global route without overflow.

The stages after global route are written (``make top-route``,
``top-final``, ``top-eco``, ``top-route-image``) but have not run on the
top.
