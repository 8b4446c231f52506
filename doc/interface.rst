===========================
Causeway-SFL interface
===========================

1. Interfaces
=============

``sfl_top`` is seen through eight PHY links, the ring-stop, the APB4 register
port and the memory-controller pass-through, besides its clocks, resets and
scan ports. The flit on the PHY links is laid out in the Causeway-SFL
specification, section 2.1, and the clocks, modes and resets are described
in its section 4. This document gives what can be observed at the pins.

2. Ports of sfl_top
===================

Every port of ``sfl_top`` is listed in the following table, with i = 0 to 7.
The reset value is the value while the synchronized reset of the port's
clock domain is in effect, from a synchronizer delay after ``fabric_rst_n``
(or the reset of that domain) falls until the same delay after it rises.

.. list-table::
   :header-rows: 1
   :widths: 22 6 7 10 40 15

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
     - Reset value
   * - ``fclk``
     - in
     - 1
     -
     - fabric clock, 1.0 GHz
     -
   * - ``lclk<i>``
     - in
     - 1
     -
     - PHY word clock of port i, 781.25 MHz in link mode
     -
   * - ``apb_clk``
     - in
     - 1
     -
     - APB clock, 100 MHz
     -
   * - ``scan_clk``
     - in
     - 1
     -
     - scan shift clock, 100 MHz
     -
   * - ``fabric_rst_n``
     - in
     - 1
     - async
     - fabric reset, active low
     -
   * - ``link_rst_n<i>``
     - in
     - 1
     - async
     - reset of port i's pclk and lclk logic, active low
     -
   * - ``apb_rst_n``
     - in
     - 1
     - async
     - APB interface reset, active low
     -
   * - ``phy<i>_rx_valid``
     - in
     - 1
     - pclk<i>
     - a flit is present, otherwise idle
     -
   * - ``phy<i>_rx_data``
     - in
     - 256
     - pclk<i>
     - received flit
     -
   * - ``phy<i>_tx_valid``
     - out
     - 1
     - pclk<i>
     - a flit is present, otherwise idle
     - 0
   * - ``phy<i>_tx_data``
     - out
     - 256
     - pclk<i>
     - transmitted flit
     - not reset
   * - ``ring_cmd_valid``
     - in
     - 1
     - fclk
     - local command offered
     -
   * - ``ring_cmd_ready``
     - out
     - 1
     - fclk
     - local command accepted
     - 0
   * - ``ring_cmd_tag``, ``ring_cmd_op``, ``ring_cmd_addr``
     - in
     - 8, 3, 36
     - fclk
     - tag (own range), op, line address
     -
   * - ``ring_snp_valid``
     - out
     - 1
     - fclk
     - remote command offered to the local snoopers
     - 0
   * - ``ring_snp_ready``
     - in
     - 1
     - fclk
     - snoop accepted
     -
   * - ``ring_snp_tag``, ``ring_snp_gen``, ``ring_snp_op``, ``ring_snp_addr``
     - out
     - 8, 1, 3, 36
     - fclk
     - tag, generation bit, op, line address
     - 0
   * - ``ring_lresp_valid``
     - in
     - 1
     - fclk
     - local snoop response offered, for remote and own commands
     -
   * - ``ring_lresp_ready``
     - out
     - 1
     - fclk
     - local response accepted
     - 0
   * - ``ring_lresp_tag``, ``ring_lresp_gen``, ``ring_lresp_resp``
     - in
     - 8, 1, 3
     - fclk
     - tag, generation bit of the allocation it answers, response code
     -
   * - ``ring_cresp_valid``
     - out
     - 1
     - fclk
     - combined response, own or remote
     - 0
   * - ``ring_cresp_ready``
     - in
     - 1
     - fclk
     - combined response accepted
     -
   * - ``ring_cresp_tag``, ``ring_cresp_resp``
     - out
     - 8, 3
     - fclk
     - tag, response code
     - 0
   * - ``ring_rdata_valid``
     - out
     - 1
     - fclk
     - beat of a line for a local requester
     - 0
   * - ``ring_rdata_ready``
     - in
     - 1
     - fclk
     - beat accepted
     -
   * - ``ring_rdata_tag``, ``ring_rdata_beat``, ``ring_rdata_data``
     - out
     - 8, 3, 128
     - fclk
     - tag, beat index, beat
     - 0, 0, not reset
   * - ``ring_wdata_valid``
     - in
     - 1
     - fclk
     - beat of a line that the local socket supplies
     -
   * - ``ring_wdata_ready``
     - out
     - 1
     - fclk
     - beat accepted
     - 0
   * - ``ring_wdata_tag``, ``ring_wdata_beat``, ``ring_wdata_data``
     - in
     - 8, 3, 128
     - fclk
     - tag, beat index, beat
     -
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1
     - apb_clk
     - APB4 control
     -
   * - ``apb_paddr``
     - in
     - 12
     - apb_clk
     - byte address
     -
   * - ``apb_pwdata``
     - in
     - 32
     - apb_clk
     - write data
     -
   * - ``apb_pstrb``
     - in
     - 4
     - apb_clk
     - write strobes, bytes 0 and 1 used
     -
   * - ``apb_pprot``
     - in
     - 3
     - apb_clk
     - ignored
     -
   * - ``apb_prdata``
     - out
     - 32
     - apb_clk
     - read data, valid with ``apb_pready``
     - not reset
   * - ``apb_pready``
     - out
     - 1
     - apb_clk
     - transfer complete
     - 0
   * - ``apb_pslverr``
     - out
     - 1
     - apb_clk
     - unmapped or unaligned address
     - 0
   * - ``apb_irq``
     - out
     - 1
     - apb_clk
     - level interrupt, any enabled ``IRQ_STATUS`` bit
     - 0
   * - ``mc_in_data``, ``mc_in_side``
     - in
     - 512, 32
     - fclk
     - pass-through input
     -
   * - ``mc_out_data``, ``mc_out_side``
     - out
     - 512, 32
     - fclk
     - pass-through output, the input two fclk cycles earlier
     - not reset
   * - ``scan_in``
     - in
     - 36
     - scan_clk
     - chains 4i to 4i + 3 into partition i, 32 to 35 into the top
     -
   * - ``scan_out``
     - out
     - 36
     - scan_clk
     - chain outputs, tied low in the RTL
     - 0
   * - ``scan_en``
     - in
     - 1
     -
     - shift enable
     -
   * - ``scan_mode``
     - in
     - 1
     -
     - test mode, ``scan_clk`` at every clock entry and resets bypassed
     -

``scan_en`` and ``scan_mode`` are 0 in functional operation. The pass-through
stages have no reset, so ``mc_out_*`` follows ``mc_in_*`` with two fclk cycles
of delay whatever the resets do.

3. PHY links
============

Each PHY link carries one flit per pclk cycle in each direction, without flow
control. A cycle with ``valid`` low carries an idle flit. The receiver checks
the CRC of every valid flit and drops a failing flit whole, which puts the
port in the error state. In the error state the port ignores the command,
partial-response and combined-response slots of the flits that pass CRC, and
of the flit right after the failing one, but still takes their line beats.
While the port is in reset or switching mode, it ignores ``phy<i>_rx_*``. In
fabric mode the first flit taken after ``link_rst_n<i>`` rises is the one that
the PHY input register takes at the twelfth fclk edge after the rise, and in
link mode the delay depends on the phase of lclk<i>. In both modes the far end
must start sending only once ``PORT_STATUS.IN_RESET`` reads 0. While the port
is in reset or disabled with nothing left to drain, it sends idle flits. An
enabled port sends valid flits, with empty slots when it has nothing to send.
The partition takes ``fab_enable`` through a register at its pin, so its
transmitter follows ``PORT_CTRL.ENABLE`` one fclk cycle after the register.

In fabric mode the partner must run its link from the same reference, and
the flit that leaves on ``phy<i>_tx_data`` is timed against fclk. In link mode
the flits are timed against ``lclk<i>``, and the partner may send a valid
flit in every lclk cycle.

4. Ring-stop channels
=====================

The six ring-stop channels use valid/ready on fclk. A transfer takes place
at a rising edge of fclk at which both ``valid`` and ``ready`` are high. The
rules on the two sides are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Rule
     - Detail
   * - Valid is held
     - Once ``valid`` is high it stays high, with the payload unchanged, until
       the transfer. This binds the unit for ``ring_snp``, ``ring_cresp`` and
       ``ring_rdata`` and the ring-stop for the other three channels.
   * - Valid does not wait for ready
     - Neither side lowers or raises ``valid`` in response to ``ready`` in the
       same cycle.
   * - Ready of the unit
     - Every ``ready`` output of the unit comes from a register and does not
       depend on the same cycle's ``valid``. All are low while the unit is in
       reset and may be high in the first cycle after it.
   * - Fabric reset
     - The ``valid`` and ``ready`` outputs follow the synchronized fabric
       reset alone, which takes effect a synchronizer delay after
       ``fabric_rst_n`` falls. A command, local response or beat accepted in
       those cycles is lost in the reset, and a snoop, combined response or
       beat taken in them belongs to the traffic that the reset cuts off
       (specification, section 4.4).
   * - ``ring_cmd_ready``
     - High when the issue limiter holds a token, the previous local command
       has been sent, and the allocation queue and the issue-order queue
       have room.
   * - ``ring_lresp_ready``
     - High outside reset. A local response is always taken, and one that
       matches no waiting command is dropped and counted.
   * - ``ring_wdata_ready``
     - High unless the two-entry write queue is full and a beat waits in
       the input register ahead of it. An accepted beat is registered and
       enters the queue in the next cycle, or waits there while the queue
       is full.
   * - Ready of the ring-stop
     - ``ring_snp_ready``, ``ring_cresp_ready`` and ``ring_rdata_ready`` may stay
       low for any time. A long stall of ``ring_snp_ready`` overflows the snoop
       queue, whose commands then merge RETRY (section 6). A stall of
       ``ring_cresp_ready`` holds up to ten combined responses, in an 8-entry
       queue and a 2-entry output stage, and overflow drops them with
       ``IRQ_STATUS`` bit 12. The delay from a merge to ``ring_cresp`` is not
       fixed.
   * - Snoop window and line protection
     - The local response must be accepted within the window of the
       specification, section 2.8, and the local snoopers protect the line
       as that section states. The unit never waits for the response.
   * - Local response to an own command
     - Taken from a ``ring_lresp`` transfer at the edge of the command's
       ``ring_cmd`` transfer or later, until the merge, with the generation
       that the command's allocation gives the tag. The unit makes that
       change only when the command leaves (specification, section 2.2). An
       earlier response is dropped as late.
   * - Payload while idle
     - The tag, generation, op, response and beat outputs of ``ring_snp``,
       ``ring_cresp`` and ``ring_rdata`` read 0 while their ``valid`` is low
       outside reset. ``ring_snp_addr`` and ``ring_rdata_data`` are not
       defined then.
   * - Own tags
     - ``ring_cmd_tag`` must lie in ``OWN_TAG_BASE`` to ``OWN_TAG_LIMIT``. A
       command outside the range is accepted, dropped and flagged with
       ``IRQ_STATUS`` bit 11. It spends a token of the issue limiter like
       any accepted command.
   * - Retry and tag reuse
     - A command whose combined response is RETRY must be issued again on
       the same tag, and every tag of the own range must be issued again
       within a bounded time, which taking free tags in rotation gives. A
       snooper that missed a combined response protects the line until its
       tag is issued again (specification, section 2.8).
   * - Lines
     - The ring-stop supplies the beats of one line contiguously on
       ``ring_wdata``, in any beat order. The unit delivers the beats of one
       line contiguously on ``ring_rdata``, in any beat order.

5. APB registers
================

The registers are 32 bits wide at byte addresses, in the fclk domain, and
reset by ``fabric_rst_n``. An access passes from apb_clk to fclk and back
through two-flop synchronizers, so ``apb_pready`` rises a few apb_clk cycles
after the setup phase. Only bits 15:0 are written, under ``apb_pstrb[1:0]``.
The register map is given in the following table, with i = 0 to 7.

.. list-table::
   :header-rows: 1
   :widths: 12 20 16 14 38

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x53464C01
     - identification
   * - 0x004
     - ``OWN_TAGS``
     - RW
     - 0x0000
     - [7:0] ``OWN_TAG_BASE``, [15:8] ``OWN_TAG_LIMIT`` (inclusive), the
       range empty when the base is above the limit
   * - 0x008
     - ``TIMEOUT``
     - RW
     - 1024
     - [15:0] partial-response timeout in fclk cycles, 0 is off
   * - 0x00C
     - ``ISSUE``
     - RW
     - 0x0102
     - [7:0] ``ISSUE_GAP``, [10:8] ``ISSUE_BURST``
   * - 0x010
     - ``IRQ_STATUS``
     - W1C
     - 0
     - [12:0] event bits (table below)
   * - 0x014
     - ``IRQ_ENABLE``
     - RW
     - 0
     - [12:0] one enable per ``IRQ_STATUS`` bit
   * - 0x018
     - ``STRAY_COUNT``
     - RO, clear on write
     - 0
     - [15:0] strays, the partial responses dropped by the tag and seq check
       and the commands and combined responses received with an own tag
   * - 0x01C
     - ``LATE_COUNT``
     - RO, clear on write
     - 0
     - [15:0] local responses dropped as late or of the wrong generation
   * - 0x020 + 4i
     - ``PORT_CTRL[i]``
     - RW
     - 0
     - [0] ``ENABLE``, [1] ``MODE`` (0 fabric, 1 link), [2] ``FLUSHED``, [6:4]
       ``HOPS``, [8] ``ERR_CLEAR`` (write 1 to clear the error state, reads 0)
   * - 0x040 + 4i
     - ``PORT_STATUS[i]``
     - RO
     - 0
     - [0] ``IDLE``, [1] ``ERROR``, [2] ``LINK_MODE``, [3] ``SWITCHING``, [4]
       ``IN_RESET``, [15:8] own commands awaiting the port

The ``IRQ_STATUS`` bits are given in the following table. ``apb_irq`` is high
while any bit is set together with its enable.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Bit
     - Event
   * - 0 to 7
     - port i error: CRC error, receive overflow (elastic buffer or staging
       buffer), transmit slot-queue overflow or timeout
   * - 8
     - allocation-queue or line-lookup-queue overflow
   * - 9
     - stray partial response, or command or combined response received
       with an own tag (also counted in ``STRAY_COUNT``)
   * - 10
     - late or wrong-generation local response, or a snoop dropped because
       its queue was full (also counted in ``LATE_COUNT``)
   * - 11
     - local command with a tag outside the own range, or a ``ring_wdata``
       line for an own tag
   * - 12
     - forwarded combined-response queue or ring-stop combined-response
       queue overflow

Bits 8 and 12 are set two cycles after the overflow, because the
overflow flags are registered where the queues stand. For a command out of
the own range, bit 11 is set two cycles after ``ring_cmd`` accepts it.

Up to eight commands, eight partial responses and eight combined responses
can be strays in one cycle, and all of them are added to ``STRAY_COUNT`` in
one step, which stops at 0xFFFF. Every stray, of any kind and however many
come with it, shows in bit 9 and ``STRAY_COUNT`` from the fourth fclk cycle
after its slot reaches the top's receive register (stage 3 of the
specification, section 3.1), which in fabric mode is the seventh cycle after
the PHY input register. A clearing write removes only the strays already
counted.

The access rules are these. A read or write of an address that is not in the
map, or not a multiple of four, completes with ``apb_pslverr`` high and
changes nothing. A write to a read-only register is ignored without an
error. An ``ISSUE_GAP`` below 2 is written as 2, and an ``ISSUE_BURST`` below
1 or above 4 as 1 or 4. The counters stop at 0xFFFF. ``LATE_COUNT`` and
``STRAY_COUNT`` are cleared by any write, whatever its data.

``FLUSHED`` is set only by software. It reads 0 from the first cycle in
which an error or reset of the port is seen, a mode change included, and
software can set it again in a later write. A write that clears ``ENABLE``
of an enabled port also clears ``FLUSHED``, whatever its bit 2. ``HOPS`` is
the hop count of own commands and own combined responses sent on the port.

6. Collisions
=============

Requests can meet on one tag, bank, slot or register in the cases of the
following table, which gives the outcome of each. Any order that is not
listed here or in the specification, section 2.7, is free.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - Two commands on one tag, which the software's tag ranges prevent
     - Not checked. The second allocation replaces the PCT entry and toggles
       the generation bit, and the merge of the local responses and
       ``LATE_COUNT`` are then undefined. Own commands keep their issue order
       and seq numbers. If both move a line, the lines share LB entry t. For
       a remote tag the first line written whole after both allocations goes
       to the port of the second command, and the other is dropped at its
       lookup (specification, section 3.6). Nothing hangs.
   * - A local command and a forwarded command in one cycle
     - The forwarded command goes out. The local command waits and is sent
       on every port that is up in the first cycle in which no port
       forwards a command. A command with hops left whose next port is down
       is not forwarded but still holds the local command back. A local
       command is allocated in the cycle after its ``ring_cmd`` transfer at
       the earliest, and the PHY output registers take it at the fifth
       rising edge after the transfer.
   * - Remote commands on several ports and a local command allocating in one
       cycle
     - All enter the allocation queue, the local command first and the
       remote commands in port order.
   * - Own and forwarded combined responses for one port in one cycle
     - The own response goes out. The forwarded one waits in its port's
       4-entry queue and goes out in the next cycle without an own response.
   * - Receive write and transmit read on one LB bank
     - The owner's receive write wins. The read waits for a cycle in which
       the bank is free.
   * - Two ports, or a port and the ring-stop, reading one bank
     - The ring-stop reader asks for one bank and is served there first.
       The port readers are matched to the remaining banks in two rounds,
       each reader keeping to its lane where it can (specification,
       section 2.4).
   * - ``ring_wdata`` write and a read on one bank
     - The write goes ahead of every read. The bank that a waiting
       ``ring_wdata`` beat needs is closed to reads until it is written.
   * - A partial response against a reused tag
     - Checked by tag and seq against the oldest command awaited on its
       port. A mismatch is dropped, counted in ``STRAY_COUNT`` and sets
       ``IRQ_STATUS`` bit 9.
   * - A partial response on a port that awaits no command, or a second
       one for the same command
     - Dropped and counted as stray.
   * - A command received with a tag in the own range
     - Dropped whatever its hop count. It is neither allocated, offered on
       ``ring_snp`` nor forwarded, and it is counted as stray, on a disabled
       port as well. The own range is the one that ``OWN_TAGS`` holds when
       the command reaches the top.
   * - A combined response received with a tag in the own range
     - Dropped whatever its hop count, neither passed to ``ring_cresp`` nor
       forwarded, and counted as stray, on a disabled port as well, with
       the own range taken as for a command.
   * - A port that answered a command goes down before the command merges
     - The command merges RETRY when the port is down in the cycle of the
       merge (disabled, in reset, switching mode or in the error state),
       and its combined response is not sent on that port. A port whose
       error is cleared before that cycle counts as up, so the command
       merges its answer and the port is sent the combined response. In
       fabric mode a CRC failure in a flit that reaches the PHY input
       register in the cycle of the last awaited partial response, or
       earlier, makes the port down at the merge (specification,
       section 2.6, rule 1).
   * - A port goes down after the merge, before the combined response has
       left it
     - A port that enters the error state or is disabled still sends the
       combined response. A link reset of the port, or a mode write to it
       while it is not idle, loses the combined response, and the sockets
       behind the port never see it (specification, section 2.5).
   * - A partial response that arrives after the timeout of its command has
       expired, before the port is seen down
     - The response is merged normally, and the port still goes to the
       error state.
   * - A local response after its passing response has left, or with the
       wrong generation
     - Dropped, counted in ``LATE_COUNT``, sets ``IRQ_STATUS`` bit 10. The
       passing response has already merged RETRY.
   * - A local response for an own command after its merge
     - Dropped and counted as late. The merge took RETRY for the local part.
   * - An own command that awaits no port (every port down with
       ``FLUSHED`` set)
     - Its combined response is merged as if its last partial response had
       arrived in the cycle in which it was issued, with the local response
       if present, else RETRY.
   * - APB access while ``apb_rst_n`` or ``fabric_rst_n`` is asserted
     - ``apb_pready`` stays low. The access completes after both resets have
       ended, and an access in the first cycle after them is served normally.
   * - Software W1C and a new event on the same ``IRQ_STATUS`` bit in one cycle
     - The event wins, and the bit stays set.
   * - Clearing write to a counter and a counted event in one cycle
     - The counter reads 1 afterwards, so the event is not lost.
       ``STRAY_COUNT`` reads the number of strays added in that cycle.
   * - ``ERR_CLEAR`` and a new error of the port in one cycle
     - The error wins, and the port stays in the error state.
   * - Software sets ``FLUSHED`` in the cycle in which the port goes down
     - The hardware clear wins.
   * - ``MODE`` written while the port is not idle
     - The switch starts at once and acts as a reset of the port.
   * - Two lines for one tag in flight at once
     - Not checked. They share LB entry t, and the data delivered is
       undefined.

7. Partition interface
======================

Each ``sfl_port`` connects to the top through its ``fab_`` ports, all on fclk
and registered at both ends. They are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 26 6 7 61

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``fab_rst_n``, ``link_rst_n``
     - in
     - 1
     - raw fabric and link resets, synchronized inside
   * - ``fab_mode``
     - in
     - 1
     - ``PORT_CTRL.MODE``, 0 fabric and 1 link
   * - ``fab_enable``
     - in
     - 1
     - ``PORT_CTRL.ENABLE``, registered at the pin (section 3)
   * - ``fab_err_clear``
     - in
     - 1
     - one-cycle pulse clearing the error state
   * - ``fab_status``
     - out
     - 8
     - bit 0 CRC error (sticky), 1 receive overflow (sticky), 2 link mode, 3
       switching, 4 in reset, 5 transmit side empty, 6 receive side empty, 7
       slot-queue overflow (sticky)
   * - ``fab_rx_cmd``, ``fab_rx_presp``, ``fab_rx_cresp``
     - out
     - 53, 14, 17
     - stage 2 output register, flit bits 52:0, 66:53 and 83:67, valid in
       bit 0
   * - ``fab_lbw_valid``, ``fab_lbw_tag``, ``fab_lbw_beat``, ``fab_lbw_data``
     - out
     - 1, 8, 3, 128
     - staged beat for the LB, written two cycles later into the bank that
       ``fab_lb_bank`` shows in the cycle of the offer
   * - ``fab_lbw_first``
     - out
     - 1
     - first beat of its line to be written, the top sets r
   * - ``fab_lb_bank``
     - in
     - 3
     - the bank that the port owns for the beat it sends this cycle,
       (c + p) mod 8
   * - ``fab_tx_cmd``, ``fab_tx_presp``, ``fab_tx_cresp``
     - in
     - 53, 14, 17
     - stage 5 input register
   * - ``fab_tx_lresp``
     - in
     - 4
     - local response for ``fab_tx_presp``, bit 0 valid, bits 3:1 code
   * - ``fab_tx_data_valid``, ``fab_tx_data_tag``, ``fab_tx_data_beat``,
       ``fab_tx_data``
     - in
     - 1, 8, 3, 128
     - beat to send, one per credit, from the top's transmit stage
       register
   * - ``fab_tx_data_credit``
     - out
     - 1
     - one pulse per freed entry of the 8-beat transmit data queue

The top holds 8 credits per port after reset and spends one per beat. A beat
reaches ``fab_tx_data`` three cycles after its read is granted, so a credit
returns to the top seven cycles after it is spent (the specification, section
3.5). In fabric mode a beat leaves in the flit of the slots that reach
``fab_tx_*`` in the same cycle. The partition holds ``fab_lbw_valid`` low and
returns no credit while in reset, and the top holds the port's credits at 8
meanwhile. The partition reports what it receives in ``fab_rx_*`` whether
enabled or not, except while in reset or in the error state. In the error
state it still passes the line beats of flits that pass CRC on ``fab_lbw_*``.
The partition merges ``fab_tx_lresp`` into ``fab_tx_presp`` by priority. A
passing response without a local response arrives from the top with RETRY
already merged.

The other ports of the partition are ``fclk``, ``lclk``, ``scan_clk``,
``scan_in[3:0]``, ``scan_out[3:0]``, ``scan_en``, ``scan_mode``, and the PHY
ports ``phy_rx_valid``, ``phy_rx_data``, ``phy_tx_valid`` and ``phy_tx_data``,
which go straight to the block pins of their port.
