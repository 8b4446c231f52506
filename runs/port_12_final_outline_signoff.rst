Port runs 17 and 18: the final outline, routed and signed off
=============================================================

Runs P17 and P18 take the partition RTL of record (commit ab40f25, which
the later rounds leave unchanged) from synthesis to a signed-off layout
on the outline of 57.24 x 154.44 um, with the clock structure of record
port_11. Every stage ran on its pinned thread count: six, and eight for
the detailed route. Figures are sign-off's (``make port-signoff``) unless
a line says otherwise.

Route
-----

On the new outline the detailed router finished in 979 s on eight
threads with no violation, where P13 took 2 h 54 min on six threads on
the taller outline. Global routing left no overflow, and its repair took
setup from -23.0 to +1.6 ps in the flow SDC. The flow then stopped at
fill placement::

    [ERROR DPL-0050] No fillers found for SLVTN.

The SLVT clock cells of record port_11 need SLVT fillers beside them, so
the partition's fill list now holds them, in the flow and in the ECO
(commit 649a3f8).

Run P17
-------

The shift-mode ECO found 1,355 endpoints under its 20 ps margin and added
60 hold buffers, and sign-off then read the figures below. Four checks
failed.

* ``rtl``: "2 of 7872 registers' next states differ from the RTL:
  hold_f, port_rst_f". Synthesis had recoded the link sequencer
  (``link_state``) and left two unnamed registers (``_187_``, ``_188_``),
  so the check could match neither register behind them. The partition
  now keeps the RTL's state encoding (``SFL_NO_FSM``, commit 395043f),
  which names ``link_state[1:0]``, ``hold_f`` and ``port_rst_f`` as the
  RTL does.
* ``clocks``: 63.6 ps of clock slew at TT against 60, on the two
  read-pointer synchronizers that the tree step raises one level for
  useful skew into the transmit entries. Their parent net drives about a
  dozen leaf buffers. The raised registers now get a BUFx4f of their own
  on that net (commit bbd5fe3).
* ``slack``: setup passed, so the pending row of the old -7.1 ps miss
  failed as stale.
* ``record``: the figures moved with the new outline.

Run P18
-------

P18 rebuilds P17 with both fixes. ``rtl`` and ``clocks`` pass, and the
clock slew reads 53.2 ps. Setup missed by 7.4 ps at SS in fabric mode on
three endpoints behind the PHY receive register (``u_phy_rx/flit_data``
into ``u_rx/cmd_s1``), and hold by 3.1 ps in shift mode at FF on one
path from an elastic-buffer entry to its read register. Neither path is visible
to the ECO's sign-off SDC sessions: OpenSTA passes no clock edge through a
clock gate whose enable or SE is held at 1, so the fabric SDC, which holds
the clock-mux gates' enables, leaves the pclk registers untimed (a
fabric-mode ECO round read +39.1 ps of setup where sign-off read -7.4 ps),
and the shift SDC, which holds the gates' SE, leaves the gated entries
untimed. The ECO now runs a second round in the flow SDC, which leaves
both free, on the shift round's result: it repairs setup within 15 ps and
then hold (commit 02d9636 and the next).

On P18 that round read the same -7.4 ps as sign-off and repaired setup to
+19.5 ps. Its route stopped three times on DRT-1231 at pins of nets that
it had not touched (``u_tx_eb/g_entry[0].stored[144]``, ``[2].stored[203]``
and ``u_stage/g_beat[13].stored[75]``), and the fourth round routed clean.
Sign-off then met setup at +13.1 ps and hold at +11.8 ps in every mode and
corner. That run, with ``--record``, failed only on the pending row of
the old setup miss, which had nothing left under it; with the row gone,
the next full run reads::

    PASS  slack        57 of 57 items passed, 549 s
    PASS  clocks       21 of 21 items passed
    SIGNOFF PASS sfl_port: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

The round's hold repair cost density: with ``scan_en`` free and
every scan path timed on fclk, 4,228 endpoints lay under its 20 ps margin,
and the partition grew from 28,976 to 33,123 placed cells, 62.3% to 67.3%
routed density (the outline check judges the placed 57.7%). A lower hold
margin for that round, or hold repair there only on the paths that the
sign-off SDCs hide, is the next step; it has not been run.

The following table compares the runs' sign-off figures, P18 after its
shift round and after both rounds.

=======================  ============  ============  ============
Figure                   P17           P18, shift    P18, both
=======================  ============  ============  ============
Setup, SS                +1.6 ps       -7.4 ps       +13.1 ps
Hold, worst mode         +0.7 ps       -3.1 ps       +11.8 ps
Clock latency            271.5 ps      275.1 ps      275.0 ps
Clock skew               78.0 ps       69.4 ps       70.3 ps
Port skew                32.5 ps       22.4 ps       22.2 ps
Clock slew, TT           63.6 ps       53.2 ps       53.4 ps
Placed cells             29,021        28,976        33,123
Utilization (routed)     62.3%         62.3%         67.3%
Power                    7.47 mW       7.39 mW       7.43 mW
Static IR drop           0.37%         0.38%         0.39%
=======================  ============  ============  ============

``make port-clocks`` on P18's routed and extracted database after both
rounds reads fclk 266.7 to 308.1 ps, pclk 266.7 to 295.0 ps and lclk
280.4 to 280.9 ps from the pin, skew 41.5 ps in fabric mode and 37.5 ps in
link mode, all within the specification's 330, 350 and 80 ps.

The outline check now holds the placed database to the band of 55 to
61% and reports the routed density beside it (commit bd08a28): the tree,
repair and hold cells take the partition from the placed figure to 62.3%
after the shift round and 67.3% after both.
