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

1.1 Pass-through bus
--------------------

The memory controller's bus crosses the block from west to east on fclk. It
enters on ``mc_in_data`` and ``mc_in_side`` at the west edge, passes two
register stages and leaves on ``mc_out_data`` and ``mc_out_side`` at the east
edge. Stage 1 stands in the channel between slots S1 and S2, and stage 2 in
the channel between S5 and S6. The wires run over the partitions on M6,
about 139 um from the west edge to stage 1, 269 um between the stages and
139 um from stage 2 to the east edge. The stages have no reset, so
``mc_out_*`` follows ``mc_in_*`` two fclk cycles later whatever the resets do.

The bus is summarized in the following table.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Item
     - Value
   * - Width
     - 512 data and 32 sideband bits
   * - Register stages
     - 2, of 544 flip-flops each, on fclk
   * - Latency
     - 2 fclk cycles from ``mc_in_*`` to ``mc_out_*``
   * - Reset
     - none
   * - Input budget
     - 450 ps outside (45% of the fclk period) and 550 ps inside to stage 1,
       in fabric and link mode
   * - Output budget
     - 450 ps outside and 550 ps inside from stage 2, in fabric and link mode
   * - Shift mode
     - 5,000 ps outside, against ``scan_clk``

The budgets count from the mean fclk arrival at the block's registers
(section 7.3), so the memory controller's registers at both ends should see
about the block's fclk insertion (section 2).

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

2.1 Clock-multiplexer timing
----------------------------

Each port's clock multiplexer contains 24 flip-flops, 16 on fclk and 8 on
lclk, and three clock gates. Sign-off times all 24 flip-flops in fabric and
link mode at SS and FF, on the routed partition of run P18 with extracted
parasitics, and finds no unconstrained endpoint in either mode. The enables
of the fclk and lclk gates have at least 525.0 ps of setup slack and
159.6 ps of hold slack. The enable of the third gate, on the core fclk
branch, is tied high and has no check.

The first stage of each power-on clear synchronizer loads a constant, so
only its recovery is timed. The first stages of the four handshake
synchronizers are bounded to one fclk period without a hold check, like the
partition's other crossings.

The worst slacks over the 24 flip-flops are given in the following table, in
ps. Setup and hold include the scan inputs where these are timed. None of
the worst figures depends on the lclk period, so both modes read the same.

.. list-table::
   :header-rows: 1
   :widths: 16 12 16 14 14 14 14

   * - Mode
     - Corner
     - Flip-flops timed
     - Setup
     - Hold
     - Recovery
     - Removal
   * - fabric
     - SS
     - 24
     - 587.6
     - 48.4
     - 720.6
     - 54.3
   * - fabric
     - FF
     - 24
     - 741.7
     - 20.0
     - 845.6
     - 20.2
   * - link
     - SS
     - 24
     - 587.6
     - 48.4
     - 720.6
     - 54.3
   * - link
     - FF
     - 24
     - 741.7
     - 20.0
     - 845.6
     - 20.2

The partition's worst recovery and removal both lie in the multiplexer, at
the clear synchronizers and at the lclk enable.

Minimum pulse width is checked at the clock pin of every register against
the cell's Liberty minimum. The multiplexer output ``pclk`` reaches 1,687
register pins. The worst slack of each sign-off item is given in the
following table, in ps, for the whole partition, the multiplexer's
flip-flops and the pclk pins.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Sign-off item
     - Partition
     - Multiplexer flip-flops
     - pclk pins
   * - ``pulse_width/fabric/SS``
     - 416.1
     - 416.1
     - 422.8
   * - ``pulse_width/fabric/FF``
     - 431.7
     - 458.7
     - 440.7
   * - ``pulse_width/link/SS``
     - 419.1
     - 419.1
     - 563.0
   * - ``pulse_width/link/FF``
     - 431.7
     - 458.7
     - 580.8

The worst pclk pin in both modes and at both corners is the lockup latch
``scan_lockup_0_2``. ``make mux-timing`` writes the figures for each
register.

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

The top's grid has M1 and M2 rails on every row, M5 straps every 10.8 um,
M6 straps every 5.4 um, M7 straps every 10.8 um, and on M8 and M9, which
carry no signals, a VDD and a VSS strap of 1.9 um every 6.4 um. The bumps
of each rail stand on a 50 um grid, 77 for VDD and 60 for VSS, with the
VSS columns and rows between the VDD ones. Each 16 um pad lands on every
M9 strap of its rail under it, two or three of them. ``make top-bumps``
writes the feed points from the floorplan's grid, three on each strap
under each pad, and ``signoff/sfl_top.toml`` lists them under
``[power]``. The partitions' supply pins are their M5 straps, which the
top's M6 straps cross and join. This grid is that of run T44, from
commit 0d074fd on; run T43 had strap pairs of 1.6 um every 25 um on M8
and M9.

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
given in the sources, and section 7 lists them by mode.

The routed databases are not among the views. They are handed over as the
make targets that rebuild them from the checkout: ``make signoff`` runs
every step of both levels to the ECO variant, whose ``6_final.odb`` each
level's flow folder then holds.

For work on a level that is not routed or signed off, ``make views
VIEW_ESTIMATES=1`` writes the views that its database allows, with the
timing models and SDCs from placement estimates and the netlist from the
database. ``MANIFEST.txt`` then begins with a warning for each missing
source. Without that setting a missing source fails the target.

7. Timing constraints
=====================

Each level has one SDC for each sign-off mode and one for the flow. Each of
them sets ``sfl_mode`` and sources the level's common file,
constraints/sfl_top_common.sdc or constraints/sfl_port_common.sdc, which
holds every command. The top times each partition by its Liberty view,
written from the partition's database with constraints/sfl_port_view.sdc.
That file creates ``fclk`` and ``lclk`` at 1,000 ps and ``scan_clk`` at
10,000 ps on the partition's ports and propagates them. It sets no case
analysis, so the clock-mux gates and the DFT muxes stay live in the view and
the top's mode SDC picks the clock. It sets no driving cell either, because
the model would count it into every arc.

Once the tree is built, the SDC is read again with ``clock_tree_built`` set.
The clocks are then propagated, and the port budgets count from the mean
clock arrival at the level's registers. Times are in ps and loads in fF.
Every cell and net carries a 5% derate, early and late, at both levels. The
top's SRAMs carry 10%, because their views are typical only.

7.1 Clocks
----------

The clocks of the top are listed in the following table. Every clock rises
at 0 and falls at half its period.

.. list-table::
   :header-rows: 1
   :widths: 18 18 22 20 22

   * - Clock
     - Source
     - Period (ps)
     - Modes
     - Uncertainty, setup and hold (ps)
   * - ``fclk``
     - port ``fclk``
     - 1,000
     - fabric, link, flow
     - 30 and 8
   * - ``lclk0`` to ``lclk7``
     - ports ``lclk<i>``
     - 1,000 in fabric and flow, 1,280 in link
     - fabric, link, flow
     - 30 (38.4 in link) and 8
   * - ``apb_clk``
     - port ``apb_clk``
     - 10,000
     - fabric, link, flow
     - 300 and 8
   * - ``scan_clk``
     - port ``scan_clk``
     - 10,000
     - shift
     - 300 and 8

The top has no generated clock. The port clocks ``pclk0`` to ``pclk7``
(specification, section 4.1) exist only inside the partitions, and the top
sees them as the views' arcs to ``fclk`` and ``lclk<i>``.

The clocks of the partition are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 12 30 18 18 22

   * - Clock
     - Source
     - Period (ps)
     - Modes
     - Uncertainty, setup and hold (ps)
   * - ``fclk``
     - port ``fclk``
     - 1,000
     - fabric, link, flow
     - 30 and 8
   * - ``lclk``
     - port ``lclk``
     - 1,000 in fabric and flow, 1,280 in link
     - fabric, link, flow
     - 30 (38.4 in link) and 8
   * - ``pclk``
     - generated at ``u_clkmux/u_pclk_or/u_cell/Y``, divided by 1, with
       ``fclk`` as master in fabric mode and ``lclk`` in link mode
     - as its master
     - fabric and link, once the tree is built
     - 30 (38.4 in link) and 8
   * - ``scan_clk``
     - port ``scan_clk``
     - 10,000
     - shift
     - 300 and 8

``pclk`` is created only after the tree, because the tree builder stops on a
generated clock at a clock-mux output (CTS-0114). Until then, and in the
flow throughout, the PHY ports count from the clock that the mux selects.
Neither level sets clock groups. Every pair of asynchronous clocks keeps a
bound of one fclk period with its hold check removed (section 7.4), because
sign-off requires every crossing to keep a bound.

7.2 Case analysis
-----------------

The ports held by case analysis are listed in the following table. "Free"
means that no value is set, and "clock" that the port carries a clock in
that mode.

.. list-table::
   :header-rows: 1
   :widths: 26 14 15 15 15 15

   * - Port
     - Level
     - Fabric
     - Link
     - Shift
     - Flow
   * - ``scan_mode``
     - both
     - 0
     - 0
     - 1
     - 0
   * - ``scan_en``
     - top
     - 0
     - 0
     - 1
     - free
   * - ``scan_en``
     - partition
     - 0
     - 0
     - free
     - free
   * - ``scan_clk``
     - top
     - 0
     - 0
     - clock
     - free
   * - ``scan_clk``
     - partition
     - free
     - free
     - clock
     - free
   * - ``fclk``, ``lclk<i>``, ``apb_clk``
     - top
     - clock
     - clock
     - 0
     - clock
   * - ``fclk``, ``lclk``
     - partition
     - clock
     - clock
     - free
     - clock
   * - ``link_rst_n<i>``
     - top
     - free
     - free
     - 1
     - free

With ``scan_mode`` at 0 every DFT clock mux passes its functional clock.
With ``scan_en`` at 0 the scan flops take their functional inputs and the
clock gates' test enables are off. The top also holds ``scan_clk`` low in
fabric and link mode, as the system does outside test, because the
partitions' ``scan_clk`` pins lead to registers in their views. The
partition needs no such hold, since ``scan_mode`` holds its own DFT muxes.

In shift mode every register runs from ``scan_clk``. The top holds the
functional clocks low, as the tester does, because the partitions' ``fclk``
and ``lclk`` pins still lead to registers in their views. It holds the link
resets released, because the partitions bypass them under ``scan_mode`` and
the views cannot show it. The partition's shift SDC leaves ``scan_en`` free
and gives it the shift budget of the other inputs. Its comments give no
reason for this. The effect is that the partition times its capture paths
as well as its shift paths on ``scan_clk``, while the top times only the
shift paths.

7.3 Port budgets
----------------

Each budget is the share of the period that the outside of the block takes.
It is set as the maximum input or output delay, with a minimum of 0, and
counts from ``at_mean_arrival`` of its clock: the clock's ideal edge before
the tree, and the mean arrival at the level's registers at each corner after
it. Every input of both levels, clocks included, is driven by a
``BUFx4_ASAP7_75t_R``, and every output is loaded with 4 fF. The resets take
an input delay of 0 against their clock's ideal edge and a bound instead
(section 7.4).

The budgets of the top are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 34 18 14 12 22

   * - Ports
     - Modes
     - Clock
     - Share
     - Delay (ps)
   * - ``ring_*``, in and out
     - fabric, link, flow
     - ``fclk``
     - 50%
     - 500
   * - ``mc_in_*`` in, ``mc_out_*`` out
     - fabric, link, flow
     - ``fclk``
     - 45%
     - 450
   * - ``phy<i>_*``, in and out
     - fabric, flow
     - ``fclk``
     - 40%
     - 400
   * - ``phy<i>_*``, in and out
     - link
     - ``lclk<i>``
     - 40%
     - 512
   * - ``apb_p*`` in, ``apb_*`` out
     - fabric, link, flow
     - ``apb_clk``
     - 50%
     - 5,000
   * - ``scan_in*`` in, ``scan_out*`` out
     - fabric, link, flow
     - ``fclk``
     - 50%
     - 500
   * - ``scan_en`` in
     - flow
     - ``fclk``
     - 50%
     - 500
   * - ``scan_in*``, ``ring_*``, ``mc_in_*``, ``phy*``, ``apb_p*`` in,
       ``scan_out*``, ``ring_*``, ``mc_out_*``, ``phy*``, ``apb_*`` out
     - shift
     - ``scan_clk``
     - 50%
     - 5,000
   * - ``fabric_rst_n``, ``link_rst_n<i>``, ``apb_rst_n``
     - fabric, link, flow
     - ``fclk``
     - reset
     - 0
   * - ``fabric_rst_n``, ``apb_rst_n``
     - shift
     - ``scan_clk``
     - reset
     - 0

The flow gives no input delay to the APB inputs that the RTL leaves unread
(``apb_pwdata[31:16]``, ``apb_pstrb[3:2]``, ``apb_pprot`` and
``apb_penable``), for the reason given in section 7.5. In link mode
``lclk<i>`` reaches registers only inside the partitions, which the mean
arrival leaves out, so the PHY budgets count from ``lclk<i>`` at the block
pin and miss the partition's own lclk insertion. The partition's sign-off
of the same ports against its registers stands in for the top's hold check
there.

The budgets of the partition are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 34 18 20 10 18

   * - Ports
     - Modes
     - Clock
     - Share
     - Delay (ps)
   * - ``phy_rx_*`` in, ``phy_tx_*`` out
     - fabric, link, flow
     - ``pclk`` after the tree, otherwise ``fclk`` (fabric, flow) or
       ``lclk`` (link)
     - 45%
     - 450, 576 in link
   * - ``fab_*``, in and out
     - fabric, link, flow
     - ``fclk``
     - 50%
     - 500
   * - ``scan_in[*]`` in, ``scan_out[*]`` out
     - fabric, link, flow
     - ``fclk``
     - 50%
     - 500
   * - ``scan_en`` in
     - flow
     - ``fclk``
     - 50%
     - 500
   * - ``scan_in[*]``, ``scan_en``, ``phy_rx_*``, ``fab_*`` in,
       ``scan_out[*]``, ``phy_tx_*``, ``fab_*`` out
     - shift
     - ``scan_clk``
     - 55%
     - 5,500
   * - ``fab_rst_n``, ``link_rst_n``
     - fabric, link, flow
     - ``fclk``
     - reset
     - 0
   * - ``fab_rst_n``, ``link_rst_n``
     - shift
     - ``scan_clk``
     - reset
     - 0

The partition's PHY and shift shares are the top's 40% and 50% plus 5% for
the top's port buffer and wire (specification, section 5.2). Every ``fab_``
signal runs between registers of the two levels, and each level takes half
of the fclk cycle.

7.4 Exceptions
--------------

The exceptions of the top are listed in the following table with the modes
in which each applies. Neither level has a multicycle path. The last column
gives what holds a false path or a disabled arc inside one clock, and
"none" where neither a proof nor a testbench assertion holds it.

.. list-table::
   :header-rows: 1
   :widths: 26 13 37 24

   * - Command and target
     - Modes
     - Reason
     - Inside one clock
   * - ``set_case_analysis 0``, ``scan_mode``
     - fabric, link, flow
     - puts every DFT clock mux on its functional clock
     - static pin, no path
   * - ``set_case_analysis 0``, ``scan_en``
     - fabric, link
     - scan flops on their functional inputs
     - static pin, no path
   * - ``set_case_analysis 0``, ``scan_clk``
     - fabric, link
     - held low outside test, and the partitions' ``scan_clk`` pins lead to
       their views' registers
     - static pin, no path
   * - ``set_case_analysis 1``, ``scan_mode``
     - shift
     - every register on ``scan_clk`` through the DFT clock muxes
     - static pin, no path
   * - ``set_case_analysis 1``, ``scan_en``
     - shift
     - scan flops on their scan inputs
     - static pin, no path
   * - ``set_case_analysis 0``, ``fclk``, ``lclk*``, ``apb_clk``
     - shift
     - held low by the tester, and the partitions' ``fclk`` and ``lclk``
       pins lead to their views' registers
     - static pin, no path
   * - ``set_case_analysis 1``, ``link_rst_n*``
     - shift
     - the partitions bypass the link resets under ``scan_mode``, which
       their views do not show
     - static pin, no path
   * - ``set_disable_timing`` from the unselected clock (``lclk`` in fabric
       and flow, ``fclk`` in link) to every ``phy*`` pin of the
       ``sfl_port`` view
     - fabric, link, flow
     - the view carries the PHY pins' arcs to both clocks, since the mux is
       inside, and the mode leaves one of them off the PHY registers.
       Without it an fclk budget meets an lclk edge (-182 ps on each of
       2,048 receive-data pins in the flow timing of run T31).
     - not inside one clock
   * - ``set_false_path -setup -from scan_en``
     - flow
     - ``scan_en`` is held in every sign-off mode and left free in the flow
       only for hold repair of the shift paths, so its own setup paths are
       not repaired
     - none
   * - ``set_false_path -setup -to u_port*/scan_in*``
     - flow
     - the partitions' scan inputs reach only their chain heads' scan
       inputs, which ``scan_en`` deselects outside shift, and the view
       cannot carry that case
     - none
   * - ``set_max_delay 1000 -ignore_clock_latency -from`` the resets
       (``fabric_rst_n``, ``link_rst_n*``, ``apb_rst_n``, in shift only the
       first and last)
     - every mode
     - the resets enter two-flop synchronizers in every domain and the
       partitions' clock-mux clears, and each synchronizer must see the
       release within one cycle of the others
     - bound on an asynchronous input
   * - ``set_false_path -hold -from`` the same resets
     - every mode
     - asynchronous inputs have no hold relation
     - none (into fclk synchronizers in fabric, link and flow, into
       ``scan_clk`` registers in shift)
   * - ``set_max_delay 1000 -ignore_clock_latency`` from ``apb_clk`` to
       ``fclk``
     - fabric, link, flow
     - the APB request and acknowledge pass two-flop synchronizers, and the
       bound keeps the request fields and read data, held stable meanwhile,
       ahead of the synchronized strobe
     - not inside one clock
   * - ``set_max_delay 1000 -ignore_clock_latency`` from ``fclk`` to
       ``apb_clk``
     - fabric, link, flow
     - as above, in the other direction
     - not inside one clock
   * - ``set_false_path -hold`` from ``apb_clk`` to ``fclk``
     - fabric, link, flow
     - asynchronous crossing
     - not inside one clock
   * - ``set_false_path -hold`` from ``fclk`` to ``apb_clk``
     - fabric, link, flow
     - asynchronous crossing
     - not inside one clock

The exceptions of the partition are listed in the following table in the
same way. The clock-mux gate disables, the lockup-latch disable and the
crossing bounds are kept in ``constraints/sfl_port_exceptions.sdc``, which
the partition's SDC sources and the flat timing across both levels sources
again for each copy, so that both apply the same set.

.. list-table::
   :header-rows: 1
   :widths: 26 13 37 24

   * - Command and target
     - Modes
     - Reason
     - Inside one clock
   * - ``set_disable_timing -from CLK -to GCLK``,
       ``u_clkmux/u_fclk_gate/u_cell``
     - link
     - the mode fixes the mux select, so the idle gate stays closed. Case
       analysis on the OR input would leave both clocks on the pclk
       registers for ``check_setup``.
     - not inside one clock
   * - ``set_disable_timing -from CLK -to GCLK``,
       ``u_clkmux/u_lclk_gate/u_cell``
     - fabric, flow
     - as above, with fclk selected
     - not inside one clock
   * - ``set_case_analysis``, ``scan_mode``
     - 0 in fabric, link and flow, 1 in shift
     - selects ``scan_clk`` at every clock entry in shift only
     - static pin, no path
   * - ``set_case_analysis 0``, ``scan_en``
     - fabric, link
     - scan flops on their functional inputs
     - static pin, no path
   * - ``set_disable_timing``, every ``scan_lockup_*`` latch
     - fabric, link
     - a lockup latch carries only shift data, so with ``scan_en`` low its
       path into the next scan input is no functional path, and in link
       mode it would join fclk to lclk
     - none (``scan_en`` is held at 0 in the same modes)
   * - ``set_false_path -setup -from scan_en``
     - flow
     - ``scan_en`` changes only between shift and capture, and its
       8,000-pin tree would draw setup repair away from real paths. Its
       hold check stays.
     - none
   * - ``set_max_delay 1000 -ignore_clock_latency -from fab_rst_n
       link_rst_n``
     - every mode
     - asynchronous resets into the reset synchronizers and the clock
       mux's clear, bounded to one fclk period
     - bound on an asynchronous input
   * - ``set_false_path -hold -from`` the same resets
     - every mode
     - asynchronous inputs have no hold relation
     - none (into fclk and pclk synchronizers in fabric and flow, into
       ``scan_clk`` registers in shift)
   * - ``set_max_delay 1000 -ignore_clock_latency -to`` the first stage of
       the mux synchronizers (``u_clkmux/u_*_sync``), and in link mode also
       of ``u_hold_p``, ``u_request_p``, ``u_reset_p``, ``u_link_mode_p`` and
       the elastic buffers' pointer synchronizers
     - fabric, link, flow
     - fclk and lclk never share a phase, nor do pclk and fclk in link mode.
       The bound keeps the Gray pointer bits within a cycle of each other.
     - not inside one clock (in fabric mode the port synchronizers see
       fclk on both sides and stay timed)
   * - ``set_false_path -hold -to`` the same pins
     - fabric, link, flow
     - asynchronous crossing
     - not inside one clock
   * - ``set_max_delay 1000 -ignore_clock_latency`` from ``fclk`` to
       ``u_clkmux/lclk_enable*/RESETN``
     - fabric, link, flow
     - the fclk half clears the lclk half's enable asynchronously once lclk
       has stopped. The lclk clear synchronizer keeps its recovery and
       removal checks.
     - not inside one clock
   * - ``set_false_path -hold`` on the same path
     - fabric, link, flow
     - asynchronous clear
     - not inside one clock
   * - ``set_max_delay 1000 -ignore_clock_latency`` from the receive words
       (``u_rx_eb/entries*``, ``u_phy_rx/flit_*``) to ``fclk``
     - link
     - a buffer word is read at least two synchronizer cycles after its
       pointer moved, and the select holds the fabric-mode bypass off for as
       long as the port is in link mode
     - not inside one clock
   * - ``set_false_path -hold`` on the same paths
     - link
     - asynchronous crossing
     - not inside one clock
   * - ``set_max_delay 1000 -ignore_clock_latency`` from the transmit words
       (``u_tx_eb/g_entry*.stored*``, ``u_tx/flit_*``) to ``pclk``
     - link
     - as for the receive words
     - not inside one clock
   * - ``set_false_path -hold`` on the same paths
     - link
     - asynchronous crossing
     - not inside one clock

7.5 Flow constraints
--------------------

The placement, tree and repair steps read constraints/sfl_top_flow.sdc and
constraints/sfl_port_flow.sdc, which set ``sfl_mode`` to ``flow``. Both take
the clocks and budgets of fabric mode, the tightest of the three, with pclk
at 1 GHz from fclk and every port path timed, so that one database is
repaired for all three modes. Hold is also repaired in sessions of their
own that each read one sign-off SDC: fabric and link mode after the top's
tree step, shift mode after the tree step of both levels, and shift mode
again in the partition's ECO. The partition's shift session also repairs
setup with a wide margin, because the flow SDC leaves the ``scan_en`` tree
without a setup check. The top's link-mode session leaves the PHY receive
inputs out of its hold repair by a false path of its own, which no SDC
holds, for the reason given in section 7.3.

The differences between each flow SDC and the sign-off SDCs of its level
are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 10 16 20 22 32

   * - Level
     - Item
     - Flow
     - Sign-off
     - Reason
   * - both
     - clocks and budgets
     - those of fabric mode, ``lclk`` at 1,000 ps, PHY ports on ``fclk``
     - link mode at 1,280 ps with the PHY ports on lclk, shift mode on
       ``scan_clk`` alone
     - fabric mode is the tightest, and link and shift hold are repaired in
       their own sessions
   * - top
     - ``scan_en``
     - free, 500 ps against ``fclk``
     - 0 in fabric and link, 1 in shift
     - the shift paths get hold repair on the functional tree
   * - top
     - ``scan_en`` setup
     - false path from the port
     - not timed, the port is held
     - ``scan_en`` changes only between shift and capture, so its paths to
       the scan flops, clock gates and partitions are not repaired for setup
   * - top
     - setup into the partitions' ``scan_in`` pins
     - false path
     - timed in fabric and link against the 500 ps budget
     - those pins reach only the chain heads' scan inputs, which
       ``scan_en`` deselects outside shift, and the flow does not repair
       wires that only shift uses. The view cannot carry that case in
       sign-off either, so sign-off still times these paths.
   * - top
     - ``scan_clk``
     - free, no clock
     - 0 in fabric and link, a clock in shift
     - The SDC gives no reason. ``scan_mode`` holds the top's DFT muxes on
       their functional clocks, so nothing is timed on ``scan_clk`` in the
       flow.
   * - top
     - unread APB inputs
     - no input delay
     - 5,000 ps like the other APB inputs
     - the timer gives a port net without a load its input delay as
       negative slack (-5 ns), and the placer scaled its timing weights from
       that figure
   * - partition
     - ``pclk``
     - not created, the PHY ports count from ``fclk``
     - generated at the mux output once the tree is built
     - with both corners in one session, a generated clock takes the slow
       corner's latency up to the mux at the fast corner too, and hold
       repair chased 100 ps misses that do not exist
   * - partition
     - enable of the core clock gate
     - ``set_logic_dc`` on ``u_clkmux/u_core_gate/u_cell/ENA``
     - not set
     - the enable is tied high, and the flow's timer then passes no edge
       through the gate, which would leave every fclk register untimed
   * - partition
     - ``scan_en``
     - free, 500 ps against ``fclk``, false path for setup
     - 0 in fabric and link, free with 5,500 ps against ``scan_clk`` in
       shift
     - the shift paths get hold repair with the functional tree. At fclk
       its tree would only draw setup repair away from real paths, and the
       shift SDC times its setup.
   * - partition
     - lockup latches
     - arcs live
     - disabled in fabric and link, live in shift
     - The SDC gives no reason. With ``scan_en`` free the shift paths
       through the latches stay timed, so hold repair reaches them.

8. Estimates
============

Some figures in these notes rest on estimates and must be read as such.
SRAM timing and power come from the fakeram models, which have a typical
corner only. Their timing carries a 10% derate at every corner, and their
power is the estimate of section 5. The partition outline and the die size
come from the first synthesis and placement (specification, section 6). The
partition has been routed and signed off on its outline (run P18), and the
top has not yet been routed on the die of section 1.

9. Integration checks
=====================

The block's sign-off ends at its own pins and rests on the models and rules
described above. The checks in the following table remain for the chip.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Item
     - What the chip must show
   * - Supply
     - The chip's grid delivers VDD and VSS at the block's M9 feed points,
       on their 50 um pitch, within the chip's own share of the static drop.
       The block uses 2.5% per rail inside (section 5).
   * - Stopped lclk
     - Each ``lclk<i>`` stops only while port i is in fabric mode and then
       rests low. An lclk that parks high holds pclk high, and the first
       pclk low phase after it falls can be shorter than the 450 ps target
       (specification, section 4.3).
   * - Power-on reset
     - ``fabric_rst_n``, every ``link_rst_n<i>`` and ``apb_rst_n`` are held
       low together for at least four apb_clk cycles with fclk and apb_clk
       running (section 3).
   * - PHY order
     - The PHY of each port is wired to the pins under its slot, in the
       slot order 0, 7, 1, 6, 2, 5, 3, 4 from west to east (section 1).
   * - fclk insertion
     - Chip registers on the ring-stop and pass-through pins see about the
       block's fclk insertion of 595 ps, because the block's budgets count
       from the mean arrival at its registers (sections 1.1 and 2).
   * - PHY timing in link mode
     - The PHY budgets count from ``lclk<i>`` at the block pin and leave out
       the partition's own lclk insertion (350 ps from the partition pin,
       section 2), so the PHY's launch and capture are checked with it
       added (section 7.3).
   * - Test pins
     - ``scan_mode`` and ``scan_en`` are 0 and ``scan_clk`` is low in
       functional operation, as the block's case analysis assumes
       (section 7.2).
   * - SRAM timing and power
     - The block is timed again with the real SRAMs' views at every corner,
       and their power replaces the estimates of section 5 in the chip's
       power and IR-drop analysis (section 8).
   * - DRC and LVS
     - The fakeram cells carry no layout, so the block's DRC and LVS see
       the SRAMs only as black boxes, with their pins and the metal around
       them checked. DRC and LVS are run on the chip's layout with the real
       SRAM cells in place.
   * - Antenna and density
     - The ASAP7 kit has no antenna rules, so the block's antenna repair
       finds nothing. Antenna and metal density are checked on the chip's
       layout with the chip's rules.
   * - Fabric settings
     - The own tag ranges of all sockets do not overlap, the issue limiters
       together meet the two rules of section 4.2, and ``HOPS`` of each port
       follows section 4.3.
