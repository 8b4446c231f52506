================================
Causeway-SFL integration notes
================================

1. Block
========

Causeway-SFL is delivered as one hard block, ``sfl_top``, with its eight port
partitions inside. Two blocks are placed on the die, one at each SerDes edge,
with the PHYs to the south of the block and the coherence ring-stop to the
north. The outline is that of the first placement, and the first routed
layout confirms it and the pins.

The outline and pins are summarized in the following table.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Item
     - Value
   * - Outline
     - 547.92 x 319.44 um (specification, section 6.2, for the RTL of commit ab40f25; no layout of this outline has been routed yet)
   * - Routing layers used
     - M1 to M7, with M8 and M9 left for the power mesh
   * - South edge
     - 4,128 pins: ``phy<i>_rx_*``, ``phy<i>_tx_*``, ``lclk<i>`` and
       ``link_rst_n<i>`` in eight groups, each under its partition slot, on
       M3 and M5
   * - North edge
     - 576 pins: scan, APB, ``fabric_rst_n`` and ``apb_clk`` in the western
       part, ``fclk`` at the centre on M5, and the ring-stop channels on both
       sides of it, on M5 and M7
   * - West edge
     - ``mc_in_data`` and ``mc_in_side`` (544 pins) at partition-row height, on
       M4 and M6
   * - East edge
     - ``mc_out_data`` and ``mc_out_side`` (544 pins) at partition-row height,
       on M4 and M6
   * - Power
     - VDD and VSS on the M8 and M9 mesh, fed on a 50 um pitch to match the
       package bumps

The port partitions stand in the slots S0 to S7 from west to east in the
order 0, 7, 1, 6, 2, 5, 3, 4. The PHY pins of port i therefore lie under slot
S0 for port 0, S2 for port 1, S4 for port 2, S6 for port 3, S7 for port 4,
S5 for port 5, S3 for port 6 and S1 for port 7, and the PHYs must be wired
to match.

2. Clocks
=========

The clocks and their sources are listed in the following table. The block
has no PLL of its own.

.. list-table::
   :header-rows: 1
   :widths: 18 26 20 36

   * - Clock
     - Source
     - Frequency
     - Remark
   * - ``fclk``
     - fabric PLL
     - 1.0 GHz
     - main clock, shared with the sockets' reference in fabric mode
   * - ``lclk<i>``
     - PHY i word clock
     - 781.25 MHz in link mode, 1.0 GHz in fabric mode
     - asynchronous to fclk and to each other, may be stopped while port i
       is in fabric mode, and must then rest low
   * - ``apb_clk``
     - system APB clock
     - 100 MHz
     - asynchronous
   * - ``scan_clk``
     - tester
     - 100 MHz
     - shift only

The fclk insertion delay is 595 ps from the block pin to the registers, and
the lclk insertion is 350 ps from the partition pin. Chip-level registers
that exchange data with the ring-stop and pass-through pins should see about
the same fclk insertion, because the port budgets of 50% and 45% are counted
from the mean clock arrival at the block's registers.

3. Resets
=========

All resets are active low and asynchronous at the pins. At power-on, hold
``fabric_rst_n``, every ``link_rst_n<i>`` and ``apb_rst_n`` low together for
at least four apb_clk cycles with fclk and apb_clk running. The clock muxes
then select fclk, even where lclk is not yet running. The resets may be
released in any order. Every port starts in fabric mode, so a stopped lclk
holds no port back. A port switches to link mode only once its lclk runs,
and a stopped lclk must rest low (specification, section 4.3).

Each reset may later be asserted alone. ``fabric_rst_n`` resets the whole
block except the clock muxes and the APB interface, and every port returns
to fabric mode, disabled. ``link_rst_n<i>`` takes port i down and leaves the
rest running. ``apb_rst_n`` resets only the APB interface and changes no
setting. The specification, section 4.4, gives the full effect of each.
The ring-stop channels keep handshaking until the synchronized fabric reset
takes effect, a synchronizer delay after ``fabric_rst_n`` falls, so the
ring-stop must count every transfer of those cycles as cut off by the
reset.

4. Programming
==============

4.1 Start-up
------------

After power-on every port is disabled, in fabric mode, with ``FLUSHED`` = 0.
Software programs the block in this order.

1. Set ``OWN_TAGS``, ``ISSUE`` and ``TIMEOUT`` (section 4.2).
2. For each port, write ``HOPS`` (section 4.3). For a port in link mode
   write ``MODE`` = 1 and wait for ``SWITCHING`` = 0.
3. Set ``FLUSHED`` on every port that has no link, and set ``ENABLE`` on every
   port that has one.
4. Set ``IRQ_ENABLE``.

An own command issued while a port is down merges RETRY unless that port's
``FLUSHED`` bit is set. Until step 3 is done on every socket, commands
therefore come back as RETRY.

4.2 Tags and issue rate
-----------------------

The own tag ranges of all sockets must not overlap, because the issue number
of an own tag is derived from its generation bit, which a remote allocation
of the tag would also toggle. A tag may be reused once
its combined response has been received and its line, if any, delivered. A
tag whose command ended by timeout must not be reused until the port has
been cleared with ``ERR_CLEAR`` (specification, section 2.6, rule 5).

The issue limiters of all sockets must together meet two rules, from which
the block's queues are sized (specification, section 3.5).

* The sum of 1 / ``ISSUE_GAP`` over all sockets is at most 1/2, so that the
  fabric carries at most one new command every two cycles.
* The sum of ``ISSUE_BURST`` over all sockets is at most 6.

For example, four sockets may each use ``ISSUE_GAP`` = 8 with ``ISSUE_BURST``
= 1, and two sockets ``ISSUE_GAP`` = 4 with ``ISSUE_BURST`` = 3. Since every
socket holds at least one token, the second rule limits the fabric to six
sockets. A fabric that breaks either rule can overflow the queues, which
raises an interrupt.

4.3 Hop counts
--------------

A command received on port i is forwarded on port i + 1 (mod 8) of the same
socket while its hop count is nonzero. ``HOPS`` of port p must be the number
of sockets that the chain starting at port p reaches after its first one, so
that every other socket of the fabric sees each own command exactly once
over all ports. Combined responses use the same ``HOPS`` and reach the same
sockets. A socket that sees a command twice allocates its tag twice, which
the interface description treats as two commands on one tag.

Each socket's ring-stop must answer a snoop within the snoop window of the
specification, section 2.8, which depends on where the partial response
starts and on the number of link-mode hops. A late answer makes the command
retry. The local snoopers must also protect the snooped line as that
section states. The ring-stop must retry a command that merged RETRY on the
same tag, and it must issue every tag of its range again within a bounded
time, for example by taking free tags in rotation, because a snooper that
missed a combined response protects its line until its tag comes again.

4.4 Mode change
---------------

A port changes mode under traffic on the others, in these steps.

1. Quiesce the far end of the link.
2. Clear ``ENABLE`` of the port, which also clears ``FLUSHED``.
3. Wait for ``IDLE`` = 1, which means that nothing is left in flight on the
   port.
4. Write ``MODE``, then wait for ``SWITCHING`` = 0 and ``LINK_MODE`` equal to
   the new mode.
5. Set ``FLUSHED`` if the sockets behind the port hold no lines, clear any
   error with ``ERR_CLEAR``, and set ``ENABLE``.

A mode written before ``IDLE`` is 1 resets the port, and lines in flight on
it are lost. So are combined responses already merged, and so is a link
reset (``link_rst_n<i>``) of a port with traffic. The sockets behind the
port may then keep copies that the unit cannot correct, and they must be
flushed before they take part in coherent traffic again, or the fault
treated as fatal (specification, section 2.5).

4.5 Errors
----------

A port error (CRC, overflow or timeout) sets the port's ``IRQ_STATUS`` bit
and ``PORT_STATUS.ERROR``, and clears ``FLUSHED``. Commands outstanding on the
port merge RETRY, and no new command is sent on it. Lines keep moving on
the port, so that lines already granted reach their requesters. Software
clears the error with ``ERR_CLEAR`` once the link is sound again, and sets
``FLUSHED`` again where it applies. An error on a port that carries
forwarded traffic drops the combined responses that pass through it, so the
sockets beyond the failed port must be flushed before the error is cleared,
or the error treated as fatal (specification, section 2.5).

5. Power and IR drop
====================

The SRAM powers are the estimates of the requirements, listed in the
following table. The logic power comes from the workload run of the
testbench and is reported with the sign-off results.

.. list-table::
   :header-rows: 1
   :widths: 34 14 22 30

   * - SRAM
     - Count
     - Power each
     - Total
   * - ``fakeram_256x128``
     - 8
     - 4 mW
     - 32 mW
   * - ``fakeram_256x64``
     - 2
     - 2.5 mW
     - 5 mW
   * - ``fakeram7_256x32``
     - 1
     - 1.5 mW
     - 1.5 mW

The static IR drop inside the block is held to 2.5% of the supply per rail,
shared as 1.0% in each partition and 1.5% in the top level (7.0 mV and
10.5 mV at 0.70 V). The chip's grid must deliver the supply at the block's
M9 feed points within its own share.

6. Hand-off views
=================

The views of both levels are written by ``make views``, which is also the
last step of ``make signoff``. They come from the ECO variant of each level
and from its sign-off run, whose exported netlist and extracted parasitics
are the ones that were signed off. Each level gets its own folder,
``build/views/sfl_port`` and ``build/views/sfl_top``, holding the files in
the following table (LEVEL stands for the level's name).

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - File
     - Content
   * - ``LEVEL.gds``
     - final layout, the top merged with the partition's layout and the SRAM
       cells
   * - ``LEVEL.lef``
     - abstract of the final database, with the signal and power pins and
       every used layer blocked over the rest of the outline
   * - ``LEVEL_SS.lib``, ``LEVEL_TT.lib``, ``LEVEL_FF.lib``
     - timing model of each corner, written with that corner's parasitics in
       a session of its own; the top's model reads the partition's model of
       the same corner
   * - ``LEVEL.v``
     - netlist of the sign-off run, without fill and tap cells
   * - ``LEVEL_SS.spef``, ``LEVEL_TT.spef``, ``LEVEL_FF.spef``
     - parasitics of each corner, as extracted by the sign-off run
   * - ``LEVEL_fabric.sdc``, ``LEVEL_link.sdc``, ``LEVEL_shift.sdc``
     - constraints of each mode, written out flat
   * - ``MANIFEST.txt``
     - source database or run folder of every file, the commit and the
       sign-off verdict

One timing model serves all three modes. It is written with clocks alone
(``constraints/sfl_port_view.sdc`` and ``constraints/sfl_top_view.sdc``),
so the PHY pins carry arcs to both fclk and lclk and the scan pins to
scan_clk, and the mode SDC of the level above selects the clock. The model
contains no derate, driving cell or load, because these are set by that
SDC. A model written with the fabric SDC would lack the lclk and scan_clk
arcs, and its clock-to-output arcs would include the 5% derate and the
driving cell on the clock pin (22 ps on average on the top of run T38 at SS,
from placement estimates).

Each mode SDC is read on the signed-off layout with the parasitics of all
three corners and written again by ``write_sdc``. The copies are plain SDC
and do not need the sign-off command's helper script, which the sources in
``constraints/`` call to place the port delays. Each port delay refers to
the clock pin of the register nearest the mean clock arrival at every corner
(``-reference_pin``). The sign-off run picks that register for each corner
alone, so a path through a port can differ by a few picoseconds between the
two (3.5 ps at SS in link mode on the partition's database after its tree
step, from placement estimates). The reason for each timing exception is
given only in the sources.

The routed databases are not among the views. They are handed over as the
make targets that rebuild them from the checkout: ``make signoff`` runs
every step of both levels to the ECO variant, whose ``6_final.odb`` each
level's flow folder then holds.

For work on a level that is not routed or signed off, ``make views
VIEW_ESTIMATES=1`` writes the views that its database allows, with the
timing models and SDCs from placement estimates and the netlist from the
database. ``MANIFEST.txt`` then begins with a warning for each missing
source. Without that setting a missing source fails the target.

7. Estimates
============

The figures below rest on estimates and must be read as such. SRAM timing
and power come from the fakeram models, which have a typical corner only.
Their timing carries a 10% derate at every corner, and their power is the
estimate above. The partition outline and the die size come from the first
synthesis and placement (specification, section 6), and no layout has been
routed yet.
