Top run T1: first synthesis of sfl_top
======================================

The first synthesis of the full top RTL used the shared Yosys script with
clock gates, hierarchical mapping, CORNER WC and the three Vt flavours. The
eight partitions stayed black boxes and the eleven SRAMs came from the kit.
Synthesis took 8 min 12 s on one thread.

Failure and fix
---------------

The netlist was written, but OpenROAD refused to read it:

::

   [ERROR STA-0171] .../base/1_2_yosys.v line 12167, syntax error
   sfl_port #(
     .EB_DEPTH(32'b00000000000000000000000000000101)
   ) u_port0 (

slang keeps the partition's ``EB_DEPTH`` on every black-box instance,
although the top does not override it, and OpenSTA's netlist reader takes
no parameter on a cell. The partition's Liberty view was also taken out of
``ADDITIONAL_LIBS``, because Yosys then used it as the module and rejected
the parameter during elaboration. ``flow/scripts/top_synth.tcl`` now runs
the shared script, removes the parameter with ``setparam -unset`` and
writes the netlist again. For this run the same edit was made on the
written netlist, so that placement could start; the next synthesis runs
the script as committed.

Size
----

The table below gives the cell count of each unit of the top, SRAMs and
partitions excluded. The plan sets 16,000 cells for the top's own logic,
and the locked ceiling is 32,000.

=================  =======  ==================
Unit               Cells    Area (um2)
=================  =======  ==================
``u_lb``            38,945  3,760
``u_sched``         18,755  2,350
``u_crl``           12,982  1,510
``u_pct``            9,866  1,121
``u_rt``             8,205    990
``u_ring``           5,150    714
``u_mc``             2,176    365
``u_apb``            1,533    187
Total (top)         99,632  11,050 (24,040 with SRAMs)
=================  =======  ==================

The top holds 9,771 flip-flops, all of them swapped for scan flops after
the floorplan (``scan_swap: 9771 flops swapped, 0 left unscanned``). The
count is six times the plan and three times the ceiling, so the RTL of
``top_lb``, ``top_sched`` and ``top_crl`` needs review before the
floorplan can be judged against the plan's figures.

Timing at synthesis
-------------------

With ideal clocks and no wires, fabric mode at SS already misses on fclk:

::

   u_crl/late_backlog_q[6]$_SDFF_PP0_/D   954.2  1384.8  -430.6 (VIOLATED)
   u_rt/gen_q[209]$_SDFF_PP0_/D           954.0  1249.6  -295.5 (VIOLATED)

The worst path runs from ``u_apb/own_tag_base`` through the own-tag
compare in ``u_crl``, the issue logic of ``u_sched`` and back into
``u_crl``, 38 cells deep. The second starts at ``ring_cmd_tag`` with its
500 ps input budget, passes an 8-bit magnitude compare (a chain of MAJ
cells) and updates the per-tag generation table in ``u_rt`` in the same
cycle. Worst slack by unit at synthesis: ``u_crl`` -431 ps, ``u_rt``
-296 ps (768 endpoints), ``u_pct`` -268 ps (334), ``u_lb`` -136 ps (188),
``u_ring`` -103 ps, ``u_sched`` -28 ps. No placement setting closes these,
so they go back to the RTL.

Later synthesis
---------------

Run 11 synthesized the top RTL as it stood later, with the committed
script, in 5 min 34 s. The netlist carried no parameter and was read
into OpenROAD without error. The count fell to 85,561 cells (``u_lb``
27,016, ``u_sched`` 14,061, ``u_crl`` 13,355, ``u_rt`` 8,238), still over
five times the plan. This netlist has not been placed.

Not checked
-----------

Equivalence, the clock-gate count and the Vt mix were not looked at in
these runs.
