Port run 04: CI flow through global placement
=============================================

CI runs ``make port-gpl`` and ``make port-early`` on the partition. The
first runs synthesis, floorplan with the scan swap and power grid, and
global placement, and then reads the placed database with each of the four
SDCs (flow, fabric, link, shift) in ``flow/scripts/gpl_checks.tcl``. The
times below are from a clean build folder with 6 threads.

=======================================  ========
Step                                     Time
=======================================  ========
Synthesis (Yosys and odb)                49 s
Floorplan, taps, power grid              51 s
Global placement                         1 min 3 s
Checks, four SDCs                        46 s
``make port-gpl`` in all                 3 min 30 s
``make port-early`` (signoff --early)    41 s
=======================================  ========

The early run ends ``SIGNOFF PARTIAL`` with lock, placement, exceptions,
constrained and sdc passed. ``make port-place`` (legalization and setup
repair) adds about 2 min 30 s once the CRC change of run 03 is in, and is
not part of CI.

Checks seen failing
-------------------

Each check was made to fail on a bad input, and both targets stay in the
Makefile. ``make port-gpl-bad`` reads ``tests/cases/sfl_port_unmatched.sdc``,
which names a register that does not exist::

    FAIL sdc: STA-0363 pin 'u_rx/no_such_register/D' not found.
    FAIL sdc: STA-0473 no valid objects specified for -to.
    GPL CHECK FAIL: sfl_port_unmatched.sdc on 3_3_place_gp.odb

The SDC warnings are caught by wrapping OpenSTA's own ``sta_warn`` while the
file is read, so every warning of the reader counts and none depends on the
wording of the log. The same check found the open supply pins of run 02 on
a real database.

``make floorplan-check-bad`` gives ``scripts/check_floorplan.tcl`` the
settings in ``tests/cases/check_floorplan_bad.mk``::

    FAIL outline: die 0.00 0.00 57.24 169.83 differs from DIE_AREA 0 0 100.0 100.0
    FAIL outline: core 1.08 1.08 56.16 168.75 differs from CORE_AREA 1.08 1.08 98.92 98.92
    FAIL pins: IO_PLACER_V names M4, not one of M3 M5
    FAIL layers: MAX_ROUTING_LAYER is M7, not M5

The good settings pass on the placed database of run 03 (utilization
56.3%, height/width 2.97, 997 pins on their edges, 8,041 of 8,053 flops
scanned). The twelve unscanned flops are the clock mux's flops with an
asynchronous clear, which the kit's scan flops lack.

Not checked: scan chains (not stitched yet), the crossing check of
sign-off (it needs the final netlist), and routing.
