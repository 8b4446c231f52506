Top power grid: bump feed points and an early drop estimate
==========================================================

The top's grid (``flow/scripts/top_pdn.tcl``) ends in M8 and M9 straps
of 1.6 um on a 25 um pitch, VSS and VDD 2.4 um apart. Sign-off feeds it
at flip-chip bumps rather than over every top strap. Each rail has a bump
on every second M9 strap of its own, so its columns repeat every 50 um,
and on rows 50 um apart. The VSS columns and rows fall between the VDD
ones. A bump feeds its strap at three points, 6 um apart, under its 16 um
pad. ``make top-bumps`` (``flow/scripts/top_bumps.tcl``) reads the straps
from the floorplan and writes the points, which stand in
``signoff/sfl_top.toml`` under ``[power]``: 66 VDD bumps and 50 VSS bumps
on the 547.92 x 294.83 um die. The same table adds the SRAM powers of the
requirements to each instance (4, 2.5 and 1.5 mW).

Early estimate
--------------

``analyze_power_grid`` ran on the placed database of run T15 with a 50 um
bump array of 16 um pads (``-source_type BUMPS``), typical Liberty, an
input activity of 0.2 and M8 and M9 given the extraction rules'
resistance (``flow/scripts/top_final_rc.tcl``):

::

   Total                  5.12e-03   4.33e-03   1.63e-03   1.11e-02 100.0%
   Worstcase IR drop: 4.43e-03 V
   Percentage drop  : 0.63 %
   Worstcase IR drop: 3.74e-03 V
   Percentage drop  : 0.53 %

The figures are VDD and VSS against the top's share of 1.5%. They leave
out the clock tree, the SRAM estimates, the workload's activity and the
partitions' current, which the partition views do not carry but which
flows through the top's M6 to M9. They are an estimate only. The
sign-off ``ir`` check has not run on the top.
