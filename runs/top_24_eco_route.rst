Top ECO of run T43 routed to the end, and what its sign-off showed
=================================================================

This record takes the ECO of run T43 (record top_23) from its checkpoint
through detailed routing, and gives the part of its sign-off run that
was read before the run was stopped. The flow is that of commit 4c97204.

The route from the checkpoint
-----------------------------

The ECO is now in two steps. ``top_eco.tcl`` repairs and ends on the
checkpoint ``6_0_eco_placed.odb``, with the cells as they were routed
written beside it (``6_0_eco_before.txt``). ``top_eco_route.tcl`` then
routes from the checkpoint. ``make top-eco-route`` runs it again from the
checkpoint for each pin named by DRT-1231, at most five times, as
``make port-eco`` does for the partition.

The third ECO of record top_23 had stopped after nine minutes of
detailed routing on DRT-1231, at the SE pin of a scan flop whose net the
repair had not touched. A new or moved cell beside a routed pin can take
its access point. The route step now compares the checkpoint with the
cells as routed, and routes again from their guides the signal nets of
every unchanged cell within 0.5 um of a changed one, in its row or the
rows above and below. Clock nets keep their wires. For the checkpoint
written in record top_23 the list of cells as routed was written from
T43's ``6_final.odb`` by a one-off script, since that checkpoint predates
the list::

    [INFO FLW-0985] ECO route: 2302 cells added, resized or moved; 6782 unchanged cells beside them; 10977 of their nets routed again

The route ended in its first round, with no DRT-1231, in 51 minutes on
fourteen threads at 33.2 GB at its peak. Its passes read 59,781, 6,073,
3,674, 636 and 131 violations and then one from the 22nd pass on, the same
M4 spacing at ``u_pct/u_sram_high`` as in T33 and T43. The final report
took 6.6 minutes and the GDS merge 18 seconds.

Sign-off of the ECO database
----------------------------

``signoff run`` on the ECO database (``-D variant=eco -D synth_variant=t43
-D port_variant=eco``, commit 4c97204, eight jobs) was stopped after
about 17 minutes, once its slack and electrical checks had shown that the
ECO had made setup worse. The checks that it had finished are listed in
the following table.

=====================  ========================================================
Check                  Result
=====================  ========================================================
lock, design, bench    pass
size, placement        pass
structure, coverage    pass
equiv, rtl             pass
grid, crossings        pass
gatesim                pass, 24 of 24 items
parasitics, corners    pass
lvs                    pass
slack                  open, 39 of 54 items
electrical             open, 1 of 19 items
=====================  ========================================================

Setup at SS reads -328.3 ps in fabric and link mode, on 451 endpoints and
36.95 ns in all. Before the ECO, T43 read -241.8 ps on 549 endpoints and
22.5 ns. The ECO's own timing had read -48.3 ps after its repair. The
worst path ends in ``wire69999``, an HB1xp67 that the ECO's
``repair_design`` put on the wire into ``u_lb/bank_wdata_n_q[2][54]``.
It drives 33.5 fF with 780 ps of slew and takes 411 ps. Slew fails on
1,200 pins at SS. The worst, 0.97 ns, are the SE pins of the clock gate
``u_lb/_43595_`` and its clones, behind ``wire70703``, another HB1xp67.
Capacitance fails on 151 pins.

``top_eco.tcl`` loaded the database but never called ``set_dont_use``, so
the ECO's repairs could use every cell of the library. The tree step
and every other top step read the top's cell list, which bars the
``*xp*`` cells. Of the ECO's wire and slew buffers, 581 are HB delay
cells, and T43's final database has none. The ECO's own timing did not
see their cost. The routed nets kept the parasitics of the final step's
SPEF, but the new nets had none.

Hold improved: fabric mode reads -14.5, -19.8 and -25.1 ps at SS, TT and
FF (T43 before the ECO: -8.6, -30.6 and -44.3 ps), on one path into
``u_lb/request_q[7][3]``. Shift mode reads -31.8 and -87.6 ps at SS and
TT, on ``u_apb/req_wdata[2]`` into ``u_apb/irq_status[2]``. The link
PHY's receive inputs stay at -98.1 to -118.8 ps, under their ``tool:`` row.

Changes made from it
--------------------

``top_eco.tcl`` now calls ``set_dont_use`` with the top's list, and it
frees the HB cells for its hold repair alone, as the tree step does
(commit c235ea6). This ECO database is not used further. The next top
run, T44, is routed with this ECO.

Not run
-------

The sign-off of the ECO database was stopped before drc, power, ir,
clocks, routing, sdc, constrained, exceptions, levels, goals and record,
so none of them was read on it. The partition was signed off again
(SIGNOFF PASS) on commit 4c97204 for the levels check; that run had no
lock folder beside its checkout, so its lock check did not apply, and it
was run again on the main checkout.
