Port run 02: untimed fclk registers and open supplies at global placement
=========================================================================

The first global placement of the real RTL was read by
``flow/scripts/gpl_checks.tcl`` in each mode. Three faults of the flow
showed, none of them in the RTL.

Tied-high clock gate
--------------------

Every fclk register sits behind ``u_clkmux/u_core_gate``, an always-open
ICG whose ENA is tied high so that fclk and pclk sinks have equal depth.
OpenSTA takes the tied enable as a constant and disables the gate's clock
arc::

    u_clkmux/u_core_gate/u_cell CLK GCLK constant ENA=1 SE=0
    Warning: There are 13651 unconstrained endpoints.

The fclk logic was therefore untimed in the fabric, link and shift SDCs,
and the flow would have repaired nothing there. The flow's own SDC now
marks that enable unknown (``set_logic_dc``), and the project's timing and
CI sessions do the same for every gate pin tied high
(``flow/scripts/tied_gates.tcl``). Sign-off times these gates unaided, so
the three mode SDCs carry no such line.

Both mux sources on the pclk registers
--------------------------------------

Case analysis on the idle input of the clock OR removed the idle clock
from timing but not from ``check_setup``, which still counted both clocks
on every pclk register::

    Warning: There are 1838 register/latch pins with multiple clocks.

``set_disable_timing -from CLK -to GCLK`` on the idle side's gate (the lclk
gate in fabric mode, the fclk gate in link mode) clears it.

Clock cells without supplies
----------------------------

The DFT muxes and clock ORs were set dont_touch before the power grid, and
``global_connect`` skips dont_touch cells::

    FAIL supply: u_clkmux/u_pclk_or/u_cell/VDD is not on a POWER net

The marking moved to ``POST_PDN_TCL`` (``port_clock_cells.tcl``), after the
grid's connections. The clock gates themselves are only walked through,
because a dont_touch gate stopped buffering of its enable (RSZ-3006).

The table gives the check's counts before and after on the placed
database, with the fabric SDC.

=================================  ======  =====
Item                               Before  After
=================================  ======  =====
Unconstrained endpoints (not SI)   5,610   0
Registers with two clocks          1,838   0
Supply pins off their nets         8       0
=================================  ======  =====

The 8,041 scan inputs (SI) stay open until the chains are stitched, and the
check counts them apart. Hold and clock behaviour through the tied gate are
left to sign-off after the tree.
