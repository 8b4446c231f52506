Top runs T6 to T10: early sign-off of the top's constraints
===========================================================

``make top-early`` runs the sign-off command's early checks on the placed
database of run 5, in the three modes at both corners. Each run takes
about 4 minutes.

Run 6: no typical view
----------------------

Every timing check stopped before it started:

::

   ERROR sdc          0 of 1 items passed, 6 s
           error run: a macro's lib has no entry for TT, typical or typical

The partition view is now written for the typical corner too, in a
session of its own, and the sign-off configuration names it.

Runs 7 to 9: ports without a budget, inputs without a delay
-----------------------------------------------------------

::

   fail input_delay/fabric: scan_in[0], ... no [[timing.port]] gives input_ns
   fail input_delay/shift: apb_paddr[0], ... and 2833 more: no [[timing.port]] gives input_ns
   fail input_delay/shift: 9 inputs have no set_input_delay: fclk, lclk0, ...
   fail clock/shift: 8 register clock pins have no clock: u_port0/fclk, ...

The specification's limits budget the scan ports in shift only and the
functional ports in the functional modes only. Taking the delays away
(run 8) traded most ``sdc`` failures for ``constrained`` ones (32 scan
inputs in fabric and link, 780 inputs and 2,829 outputs in shift), because
those ports still reach timed pins. The delays are therefore kept, and the
top's sign-off configuration states their budgets: 50% of fclk for the
scan ports in fabric and link, 50% of scan_clk for the functional ports in
shift (run 9). Shift mode also holds fclk, the lclks and apb_clk low, since
the partitions' views lead those pins to registers.

Run 10: link resets in shift
----------------------------

One item was left: ``link_rst_n0`` to ``link_rst_n7`` had an input delay
and no budget in shift. Shift now holds them released by case analysis,
as the partitions bypass them under ``scan_mode``, and the early run ends:

::

   PASS  constrained  26 of 26 items passed, 242 s
   PASS  sdc          39 of 39 items passed, 249 s
   SIGNOFF PARTIAL sfl_top (not signed off): 5 passed; not run: ...

The results of the five runs are given below (failed items in brackets).

=====  ======  ===========  ===========  ===========  ========
Run    lock    placement    exceptions   constrained  sdc
=====  ======  ===========  ===========  ===========  ========
6      pass    pass         error        error        error
7      pass    pass         pass         fail (2)     fail (6)
8      pass    pass         pass         fail (4)     fail (1)
9      pass    pass         pass         pass         fail (1)
10     pass    pass         pass         pass         pass
=====  ======  ===========  ===========  ===========  ========

Not checked: the early run leaves out slack, clock latencies and what the
port delays count from, and the crossings check needs a routed netlist.
