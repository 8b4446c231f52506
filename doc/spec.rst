==========================
Causeway-SFL specification
==========================

1. Design
=========

Causeway-SFL is the snoop fabric link unit of the server processor. It joins
one socket's on-die coherence ring to eight off-socket links, and the die
carries two of them, one at each SerDes edge. The unit is built in ASAP7 for
1.0 GHz and closes in three modes on one routed database.

Each link is served by one copy of the hardened port partition ``sfl_port``.
A port exchanges one 256-bit flit per cycle in each direction with its PHY,
forwards broadcast commands to the next hop, merges the local snoopers'
partial response into the passing one and crosses between its PHY clock and
the fabric clock. The top level ``sfl_top`` holds the logic that the ports
share and all eleven SRAMs.

The unit is built from the parts below.

.. list-table::
   :header-rows: 1
   :widths: 12 14 18 18 38

   * - Level
     - Module
     - Instances
     - Planned cells
     - Content
   * - Partition
     - ``sfl_port``
     - ``u_port0`` to ``u_port7``
     - 22,000 each
     - PHY registers, elastic buffers, CRC, receive staging, flit assembly,
       clock mux
   * - Top
     - ``sfl_top``
     - one
     - 16,000
     - scheduler, combined-response logic, PCT, RT, line buffers, ring-stop,
       APB registers, pass-through
   * - Total
     -
     -
     - 192,000
     - eleven SRAMs: eight ``fakeram_256x128``, two ``fakeram_256x64``, one
       ``fakeram7_256x32``

The main size parameter is ``EB_DEPTH``, the elastic-buffer depth in flits.
It is a default inside ``sfl_port`` and is not overridden at the instance.
Section 3.3 shows that it must be 5 or 6, and the first synthesis count of
the partition picks the one nearer the planned size.

2. Protocol
===========

2.1 Flit format
---------------

A valid flit carries four slots and a CRC. A PHY word with ``valid`` low is
an idle flit, and its bits are not checked. A valid flit whose four slot
valid bits are all low is a filler, and its CRC is still checked. The layout
of the flit is given in the following table (bit 0 is the least significant
bit).

.. list-table::
   :header-rows: 1
   :widths: 14 18 68

   * - Bits
     - Field
     - Meaning
   * - 0
     - ``cmd_valid``
     - command slot present
   * - 8:1
     - ``cmd_tag``
     - global tag
   * - 10:9
     - ``cmd_seq``
     - issue number of the tag (section 2.6, rule 5)
   * - 13:11
     - ``cmd_op``
     - 0 READ_SHARED, 1 READ_EXCL, 2 UPGRADE, 3 CASTOUT, 4 to 7 reserved and
       handled as READ_SHARED
   * - 16:14
     - ``cmd_hop``
     - hops left, forwarded only when nonzero and decremented then
   * - 52:17
     - ``cmd_addr``
     - line address of a 128-byte line
   * - 53
     - ``presp_valid``
     - partial-response slot present
   * - 61:54
     - ``presp_tag``
     - tag
   * - 63:62
     - ``presp_seq``
     - issue number copied from the command
   * - 66:64
     - ``presp_resp``
     - response code
   * - 67
     - ``cresp_valid``
     - combined-response slot present
   * - 75:68
     - ``cresp_tag``
     - tag
   * - 77:76
     - ``cresp_seq``
     - issue number
   * - 80:78
     - ``cresp_resp``
     - response code
   * - 83:81
     - ``cresp_hop``
     - hops left, handled as for commands
   * - 84
     - ``data_valid``
     - data slot present
   * - 92:85
     - ``data_tag``
     - tag of the line
   * - 95:93
     - ``data_beat``
     - beat index 0 to 7
   * - 223:96
     - ``data``
     - one 128-bit beat
   * - 255:224
     - ``crc``
     - CRC-32 over bits 223:0

The four slots take 53, 14, 17 and 140 bits, 224 in all, and the CRC takes
the remaining 32. The CRC uses the IEEE 802.3 polynomial 0x04C11DB7 with an
initial value of 0xFFFFFFFF, feeds bit 223 first, does not reflect, and
inverts the result. In the parallel form each CRC bit is the XOR of 99 to 120
of the 224 data bits (3,496 terms in all), so the check at stage 1 is a tree
of seven XOR2 levels and a 32-bit compare, and the generation at stage 7 is
the same tree without the compare. Both fit one fclk cycle.

The unit interprets ``cmd_op`` only as far as whether a line moves: UPGRADE
moves no line, and every other code moves one. Response codes are merged by
priority, as the following table gives.

.. list-table::
   :header-rows: 1
   :widths: 10 16 74

   * - Code
     - Name
     - Meaning
   * - 0
     - NULL
     - no copy, memory supplies the line
   * - 1
     - SHARED
     - a clean copy is kept
   * - 2
     - MODIFIED
     - this socket owns the line and supplies it
   * - 3
     - RETRY
     - the command must be repeated
   * - 4 to 7
     - reserved
     - merged as RETRY

The merge of two or more codes is RETRY if any input is RETRY or reserved,
else MODIFIED if any input is MODIFIED, else SHARED if any is SHARED, and
NULL otherwise.

2.2 Commands and tags
---------------------

A command carries a global 8-bit tag. Every socket sees every command, so
the tag indexes the same entry of the pending-command table (PCT), the
response tracker (RT) and the line buffer (LB) in every socket. Each socket
issues only from the tag range ``OWN_TAG_BASE`` to ``OWN_TAG_LIMIT`` that
software sets, and software keeps the ranges of the sockets apart. A tag in
that range is called own, and every other tag is remote.

Each tag has two pieces of state in flops. The 2-bit issue number (seq) is
incremented at every own allocation of the tag and travels in the command,
the partial responses and the combined response. The generation bit is
toggled at every PCT allocation of the tag, local or remote, and never
leaves the socket. It is sent with the snoop (``ring_snp_gen``) and must come
back with the local response (``ring_lresp_gen``).

Fabric-wide, at most one new command enters a socket every two cycles on
average, local and remote together. Each command moves at most one line.

2.3 Normal operation
--------------------

The unit handles each kind of traffic as follows.

1. A local command from the ring-stop is allocated in the PCT and sent in the
   command slot of every enabled port in the same cycle, with that port's
   ``HOPS`` as its hop count. It waits for a cycle in which no port forwards
   a command.
2. A remote command received on port i is allocated in the PCT, offered to
   the local snoopers on ``ring_snp`` and, when its hop count is nonzero,
   forwarded on port (i + 1) mod 8 with the count reduced by one.
3. A partial response for a remote command passes from port i to port
   (i + 1) mod 8 in the same way. The local response for its tag is merged
   into it at the flit assembly of the outgoing port.
4. Each port returns the partial responses for the socket's own commands in
   the order in which that port sent the commands. The combined-response
   unit keeps one queue per port and merges the awaited queue heads with
   the local response in one cycle.
5. An own combined response is sent on every enabled port in the same cycle
   and to the ring-stop. Own combined responses leave in issue order.
6. A remote combined response is passed to the ring-stop and, when its hop
   count is nonzero, forwarded on port (i + 1) mod 8 like a command.

A command awaits only the ports that were sent it and that have not since
gone down. A port is down while it is disabled (``ENABLE`` = 0), in the error
state or in reset, which includes a mode change. Every arriving partial
response is checked against the oldest command awaited on its port by tag
and seq.

2.4 Data movement
-----------------

A line moves as eight beats, each carrying its tag and beat index. Every
line is written into the LB once and read from it once. The unit routes a
line by its tag alone, as follows.

* A line received on a port for an own tag goes to the ring-stop
  (``ring_rdata``). It may arrive on any port, from the owner that answered
  MODIFIED or from the home memory.
* A line received on a port for a remote tag is sent on the port on which
  that tag's command arrived, which the PCT entry names.
* A line that the local socket supplies (``ring_wdata``) for a remote tag is
  sent on the port that the PCT entry names.
* A line that the local socket supplies for an own tag has no port to go to.
  It is accepted, discarded and flagged (``IRQ_STATUS`` bit 11).

Line t occupies address t of all eight banks, with beat j in bank
(j + r) mod 8. In cycle c, port p owns bank (c + p) mod 8 for its receive
writes, so receive writes do not collide. The rotation r of a tag is fixed
when the first beat of its line is written, as r = (bank - beat) mod 8, and
is kept in per-tag flops. A bank that its owner leaves unused in a cycle goes
to one transmit read of any port or to the ring-stop, by round-robin
arbitration per bank. A port reads at most one beat per cycle and sends one
line at a time, with the beats of the line in any order.

2.5 Error handling
------------------

A flit that fails its CRC is dropped and puts its port in the error state. A
port in the error state ignores its receiver, raises its interrupt bit and
leaves every awaited set. Nothing new is sent on it, and its transmit queues
drain. Software clears the state with ``ERR_CLEAR``, and commands sent before
that are never awaited on the port.

An own command that still lacks a partial response on a port after
``TIMEOUT`` fclk cycles, counted from the cycle in which the command left on
that port, has RETRY merged for that port, and the port goes to the error
state. A ``TIMEOUT`` of 0 turns the timeout off.

A line that a reset, error or mode change cuts off on its port is
abandoned. The beats already in the LB are discarded, the tag's line state is
freed, and the port's interrupt bit is set.

2.6 Rules added by the second review
------------------------------------

The second review of the plan (the design review, cases SR-1 to SR-6) found
faults that the following rules remove. Each rule is given with its reason.

1. **Retry for silent ports.** A port that leaves an awaited set without
   having answered (error, reset, disable or timeout) merges RETRY into that
   command. An own command issued while a port is down merges RETRY for that
   port unless software has set the port's ``FLUSHED`` bit. The hardware
   clears ``FLUSHED`` when the port enters the error state or reset, and only
   software sets it. Without this rule a socket that never saw the command
   would count as holding no copy, and a stale line could be used.
2. **Idle means drained.** ``PORT_STATUS.IDLE`` is 1 only when the port is
   disabled, no own command awaits it, no line is being received or sent on
   it, no LB read for it is pending, no line is expected on it for an own
   command whose MODIFIED answer came from it, and its slot queues, data
   queue, staging buffer and both elastic buffers are empty. Software must
   also quiesce the far end before it writes the mode. A looser idle would
   let a mode change destroy a line in flight.
3. **Issue limiter.** Local commands are admitted by a token bucket that
   gains one token every ``ISSUE_GAP`` cycles (at least 2) and holds at most
   ``ISSUE_BURST`` tokens (1 to 4). Remote commands cannot be held back, so
   only the limiters of all sockets together bound the PCT's intake, and
   section 3.5 sizes the queues from them. Overflow of any queue raises an
   interrupt.
4. **Transmit slot queues.** Between flit assembly and the transmit elastic
   buffer each fixed-timing slot type (command, partial response, combined
   response) has a 4-entry queue, and data beats have their own queue that
   is filled only when it has room. The fixed latency ends on entry to the
   slot queue. In fabric mode the queues are drained in the cycle of entry,
   so the latencies are exactly 8 and 10. In link mode two slots of one type
   in adjacent cycles would otherwise overwrite each other in a single
   holding register.
5. **Issue number.** An arriving partial response is matched against the
   oldest command awaited on its port by tag and seq. A mismatch is dropped
   and counted (``STRAY_COUNT``). The generation bit never crosses the link,
   so only seq can tell a late response from one for a reused tag. Because
   seq has two bits, a late response is recognised only while its tag has
   been reused fewer than four times since. Software must therefore not
   reuse a tag that ended by timeout until the port has been cleared.
6. **Clock-mux reset.** The lclk-side flops of ``sfl_clkmux`` are unscanned
   flops with an asynchronous clear, asserted while both ``fab_rst_n`` and
   ``link_rst_n`` are low, and they clear to "fclk selected". The mux then
   starts on fclk even while lclk is stopped. Either reset alone leaves the
   mux as it was. A synchronous reset of those flops would need lclk edges.
7. **Generation bit.** A local response with the wrong generation, or one
   that comes after the passing response for its tag has left, is dropped
   and counted (``LATE_COUNT``). A passing response that finds no local
   response merges RETRY.

2.7 Order rules
---------------

The unit keeps the orders below. Any order not listed is free.

* Own commands leave in the order in which ``ring_cmd`` accepted them, on all
  enabled ports in the same cycle.
* Forwarded commands, passing partial responses and forwarded combined
  responses keep their order from port i to port i + 1.
* Own combined responses leave in issue order. The ten cycles of an own
  combined response run from the later of its last awaited partial response
  and the previous own combined response. The two are the same whenever
  successive commands await the same ports.
* ``ring_cresp`` carries combined responses in the order in which the unit
  produces them. An own and a remote combined response of the same cycle go
  own first.
* ``ring_snp`` offers remote commands in the order of their arrival at
  stage 3. Commands from different ports in the same cycle go in port order.
* The beats of one line on a port or on ``ring_rdata`` are contiguous, and
  their order within the line is free.
* A line may reach the ring-stop before or after the combined response of
  its command.

2.8 Snoop window
----------------

A remote command and its passing partial response arrive on the same port.
Let the command be at stage 0 in cycle t and its partial response Δ cycles
later, at t + Δ. The command is offered on ``ring_snp`` from cycle t + 4. The
local response is joined to the passing response at its stage 4, so it must
be accepted on ``ring_lresp`` no later than cycle t + Δ + 2. The snoop window,
from the first cycle of the offer to the last cycle of acceptance, is
therefore W = Δ - 1 cycles, less any cycles that the command waits in the
snoop queue.

In fabric mode every hop takes exactly eight cycles for both slots, so Δ is
the same at every socket of a chain. In link mode each hop can shorten Δ,
because the command may wait behind up to three others in its transmit slot
queue (four fclk cycles) while the partial response finds its queue empty,
and the receive crossing adds up to one cycle of spread. With Δ₀ the gap at
the start of the chain and h link-mode hops before this socket, the least
window is W = Δ₀ - 1 - 5h cycles.

A local response that misses the window is dropped and counted in
``LATE_COUNT``, and the passing response merges RETRY for this socket. The
command is then retried by its origin, which is safe but costs a round trip.

3. Pipeline and sizes
=====================

3.1 Fixed latencies
-------------------

In fabric mode the unit fixes two latencies, counted in fclk cycles between
register stages. A forwarded command takes 8 cycles from the PHY input
register of port i to the PHY output register of port i + 1. An own combined
response takes 10 cycles from the PHY input register that receives the last
awaited partial response to the PHY output register of every port. The
stages are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 8 46 46

   * - Stage
     - Forwarded command (8)
     - Own combined response (10)
   * - 0
     - PHY input register, port i
     - PHY input register, port i
   * - 1
     - CRC check and slot decode, port i
     - the same
   * - 2
     - port output register (``fab_rx_*``), port i
     - the same
   * - 3
     - top receive register beside port i
     - the same
   * - 4
     - scheduler register beside port i + 1
     - queue head at the combined-response unit
   * - 5
     - port input register (``fab_tx_cmd``), port i + 1
     - merge of the awaited heads and the local response
   * - 6
     - flit assembly, port i + 1
     - distribution register beside each port
   * - 7
     - CRC generation, port i + 1
     - port input register (``fab_tx_cresp``), every port
   * - 8
     - PHY output register, port i + 1
     - flit assembly
   * - 9
     -
     - CRC generation
   * - 10
     -
     - PHY output register, every port

A passing partial response takes the path of a forwarded command. Its local
response is taken from the local-response queue of its arrival port at
stage 4 and registered with it (``fab_tx_lresp``), and the partition merges
the two at stage 6.

The partition's receive pipeline is three stages (0 to 2) and its transmit
pipeline four (5 to 8 for commands). Ports stand in folded order in the
floorplan (section 6), so the top's stage 3 and 4 registers of ports i and
i + 1 are at most two slots apart. The merge at stage 5 takes its inputs
from registers at the die centre, on fclk, and not straight from partition
pins, so it carries neither the mux's insertion delay nor a long wire.

3.2 Link mode
-------------

In link mode the same stages run on fclk from the receive buffer's read
register, which stands at stage 0, to the transmit slot queues. The fixed
latency is met when the slot enters its queue, at stage 7 of a command and
stage 9 of a combined response. A slot that finds its queue empty and room
in the transmit buffer is packed at once and written into the buffer at
stage 8 or 10, as in fabric mode. The PHY registers then run on lclk at each
end of the elastic buffers, outside the fixed latencies.

The PHY carries 0.78125 flits per fclk cycle in link mode (1.0 / 1.28). Each
slot type needs at most one flit in two fclk cycles on average, which is
within the link rate. The packer takes the head of each non-empty slot queue
and, when there is one, a data beat, whenever the transmit buffer has room.

3.3 Elastic-buffer depth
------------------------

Each elastic buffer is a ring of ``EB_DEPTH`` flit entries with Gray-coded
pointers, each pointer crossing through a two-flop synchronizer. The write
side compares the synchronized read pointer with its own pointer without a
further register, and so does the read side. In fabric mode both buffers are
bypassed.

The transmit buffer decides the depth. Its writer (fclk, 1.0 ns) is faster
than its reader (lclk, 1.28 ns), so in steady state the writer waits for room
and the reader must find a flit at every lclk edge. An entry that the reader
empties at lclk edge L0 can be read again only after the round trip in the
following table, worst case over the phase of the two clocks.

.. list-table::
   :header-rows: 1
   :widths: 52 14 34

   * - Step
     - Clock
     - Worst time after L0
   * - Reader takes the entry, read pointer advances
     - lclk
     - 0
   * - First synchronizer flop captures the read pointer
     - fclk
     - up to 1.0 ns
   * - Second synchronizer flop
     - fclk
     - up to 2.0 ns
   * - Writer refills the entry, write pointer advances
     - fclk
     - up to 3.0 ns
   * - First synchronizer flop captures the write pointer
     - lclk
     - first lclk edge after that, up to 3 x 1.28 = 3.84 ns
   * - Second synchronizer flop
     - lclk
     - up to 5.12 ns
   * - Reader loads the entry into its read register
     - lclk
     - up to 6.40 ns = 5 lclk periods

The refill lands between 2.0 and 3.0 ns after L0. When it lands by 2.56 ns
(two lclk periods) the round trip is four lclk periods, and otherwise it is
five. The reader comes back to the same entry ``EB_DEPTH`` lclk periods after
L0, so one flit per lclk cycle at every phase needs ``EB_DEPTH`` >= 5. At
depth 4 the five-period phases cost bubbles, and the design review (DR-5)
finds 0.84 flits per lclk cycle at depth 4 and 0.68 at depth 3.

Depth 6 adds one lclk period (1.28 ns) of slack to the round trip. That
covers one more register stage on either side, such as a registered full
flag for timing, which moves the refill to at most 4.0 ns and the round trip
to at most six periods. At depth 5 no such stage is allowed.

The receive buffer is written at every lclk edge that brings a valid flit,
without a full check, because its reader is faster. A flit written at lclk
edge W0 is visible to the reader within two fclk synchronizer stages and read
by W0 + 3.0 ns, so at most three entries are ever occupied. The write side
flags overflow when it writes while its synchronized read pointer shows all
entries in use. That pointer lags by up to two lclk periods after the read,
so the writer can see up to four entries in use before a write, and a
buffer of 5 never flags an overflow at the link rate. A depth of 4 would
report false overflows. ``EB_DEPTH`` is therefore 5 or 6, within the 3 to 6
that the requirements accept.

3.4 Receive staging
-------------------

Received beats wait in the staging buffer until the port's owned bank comes
round. Beats arrive at most one per fclk cycle (in fabric mode up to one per
cycle, in link mode 0.78 per cycle on average from the receive buffer), in
any beat order and with any gaps, and one line at a time. The partition
writes lines into the LB in their order of arrival. A line's first beat is
written only when every beat of the previous line has been written, and
it may then take whatever bank the port owns, because it sets r.

The worst case follows from the bank rotation. Let the last beat of line A
arrive in cycle a. Line A's staged beats lie in distinct banks, and the
cycles a + 1 to a + 8 visit all eight banks once, so line A is written by
cycle a + 8. By cycle a + k (k <= 8) at most 8 - k of A's beats are left,
and at most k beats of the next line B have arrived, so at most 8 beats are
staged. Line B's eight beats cannot all have arrived before cycle a + 8, so
B starts after A is complete and the same count applies to B and its
successor. The staging buffer therefore holds 8 beats (one line), counting
the beat that arrives in the current cycle. The bound depends only on at
most one arrival per cycle, so it holds in link mode too.

The staging buffer waits for nothing but its owned bank, because the
owner's receive write always wins its bank.

3.5 Queue depths
----------------

The queue sizes follow from the issue limiter. Let B be the sum of
``ISSUE_BURST`` over all sockets of the fabric, and let the sum of
1 / ``ISSUE_GAP`` be at most 1/2. Then the commands that reach any socket in
any window of n cycles number at most B + n/2, and at most one arrives per
port per cycle. Software keeps B <= 6 (the integration notes give the rule).
In link mode the crossings spread the delay of a path by up to four cycles,
which at 1/2 command per cycle adds up to two commands to a burst (DR-9).
The depths are derived in the following table.

.. list-table::
   :header-rows: 1
   :widths: 24 10 66

   * - Queue
     - Depth
     - Derivation
   * - PCT allocation queue
     - 8
     - The PCT writes one allocation per cycle ahead of its reads. A backlog
       forms only while bursts overlap, and is at most B = 6, plus 2 for the
       link-mode spread. Overflow drops the command and sets ``IRQ_STATUS``
       bit 8.
   * - Transmit slot queue, per slot type and port
     - 4
     - Arrivals in n cycles are at most min(n, B + n/2). Link mode drains
       0.78125 per cycle, with one cycle of phase. The backlog peaks at
       n = 2B and is 2B x (1 - 0.78125) + 1 = 0.4375 B + 1 = 3.6 for B = 6.
       In fabric mode the queue holds no slot. Overflow sets the port's
       ``tx_overflow`` and its interrupt bit.
   * - Forwarded combined-response queue, per port
     - 4
     - At most two combined responses reach a port per cycle (one own, one
       forwarded), and one leaves. In normal operation an own combined
       response leaves a fixed round trip after its command, so over a round
       trip the arrivals follow the admission rule, at most B + n/2. The
       backlog grows by at most one per cycle and is at most B - n/2, so it
       peaks at n = 2B/3 with 2B/3 = 4 entries. Overflow drops the forwarded
       response and sets ``IRQ_STATUS`` bit 12.
   * - Ring-stop combined-response queue
     - 8
     - Own and remote combined responses reach it at up to two per cycle, so
       with ``ring_cresp_ready`` high its backlog is at most 2B/3 = 4, as for
       the forwarded queue. The other four entries hold a stall of the
       ring-stop of eight cycles at 1/2 response per cycle. Overflow drops the
       response and sets ``IRQ_STATUS`` bit 12.
   * - Snoop queue
     - 8
     - The same intake as the allocation queue, drained one per cycle while
       ``ring_snp_ready`` is high. Overflow drops the snoop, the missing
       local response merges RETRY, and ``IRQ_STATUS`` bit 8 is set.
   * - Issue-order queue
     - 16
     - Holds every own command from issue to its combined response, with its
       awaited set and local response. ``ring_cmd_ready`` stays low while it
       is full, so it cannot overflow. Sixteen entries sustain a socket's
       rate 1/``ISSUE_GAP`` while the round trip is at most 16 x
       ``ISSUE_GAP`` cycles (256 cycles at a gap of 16).
   * - Transmit data queue, per port (``TXQ_DEPTH``)
     - 8
     - Filled by credits. The credit round trip is eight cycles (table
       below), so eight credits sustain one beat per cycle in fabric mode.
   * - Receive staging buffer, per port
     - 8
     - Section 3.4.

Where the rule B <= 6 is broken, or a timeout or port drop releases a run of
own combined responses back to back, a queue can overflow. Every overflow is
reported and none is silent.

The credit round trip of the transmit data queue has the stages in the
following table.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Cycle
     - Event
   * - 0
     - bank arbitration grants the read, and the top spends one credit
   * - 1
     - SRAM read data
   * - 2
     - read-crossbar register
   * - 3
     - top register beside the port
   * - 4
     - partition input register (``fab_tx_data``)
   * - 5
     - beat enters the data queue and, in fabric mode, leaves it to the
       assembly register, freeing the entry
   * - 6
     - credit pulse register (``fab_tx_data_credit``)
   * - 7
     - top credit register, counter incremented
   * - 8
     - the credit can be spent again

3.6 SRAM accesses
-----------------

Every SRAM is single-port and takes at most one access per cycle. No fixed
timing stage reads an SRAM. The fields read at fixed timing (rotation r,
generation and merged bits, the local responses) are kept in flops and
queues. The accesses of each SRAM per command are listed in the following
table.

.. list-table::
   :header-rows: 1
   :widths: 18 34 48

   * - SRAM
     - Access
     - When
   * - PCT, two ``fakeram_256x64`` used as one 256 x 128 word
     - write of address, op, hop, seq, arrival port and own flag
     - at allocation, from the allocation queue
   * -
     - read of the arrival port
     - when the first beat of a remote tag's line is written into the LB,
       from a port or from ``ring_wdata``
   * - RT, one ``fakeram7_256x32``
     - write of the line record: destination (port or ring-stop), seq, line
       in progress
     - when the first beat of the line is written, after the PCT read for a
       remote tag
   * -
     - read of the line record
     - when the eighth beat is written, to hand the line to its
       destination's read queue
   * - LB, eight ``fakeram_256x128``
     - eight beat writes
     - receive writes in the owned bank, ``ring_wdata`` in free banks
   * -
     - eight beat reads
     - in free banks, one per reading port per cycle

The PCT and RT each take at most two accesses per command, at times that can
move. At 0.5 commands per cycle that is at most 1.0 access per cycle for
each, and the accesses wait in the allocation queue and in small request
queues. A command moves at most one line, so the LB takes 16 accesses per
command, 8.0 beats per cycle across its eight banks at 0.5 commands per
cycle. The write side keeps no per-line state beyond a beat count, so lines
can be in progress on all eight ports and the ring-stop at once.

4. Clocks, modes and resets
===========================

4.1 Clocks
----------

The clocks of the unit are listed in the following table. Each name is the
SDC name and the source port.

.. list-table::
   :header-rows: 1
   :widths: 18 22 24 36

   * - Clock
     - Source
     - Period
     - Clocks
   * - ``fclk``
     - top port, fabric PLL
     - 1.000 ns
     - top, partition fabric side
   * - ``lclk0`` to ``lclk7``
     - top ports from the PHYs, partition port ``lclk``
     - 1.280 ns (link), 1.000 ns (fabric)
     - lclk side of the clock mux, and the port in link mode
   * - ``pclk0`` to ``pclk7``
     - clock-mux output of each partition (``pclk`` there)
     - as the selected source
     - PHY registers and the PHY side of the elastic buffers
   * - ``apb_clk``
     - top port
     - 10 ns
     - APB interface
   * - ``scan_clk``
     - top port and partition port
     - 10 ns
     - every register in shift mode

The lclk clocks are asynchronous to fclk and to each other. In fabric mode
lclk still runs at the 32 GT/s word rate and clocks only the lclk side of
the mux, so every register inside the eight muxes is timed in both
functional modes. For timing, ``pclk`` is a generated clock at the mux
output, created from the selected source once the tree is built.

4.2 Modes
---------

The three modes are listed in the following table. Each has its own SDC, and
all three close on one routed database.

.. list-table::
   :header-rows: 1
   :widths: 14 22 22 42

   * - Mode
     - Link rate
     - Port clock
     - Elastic buffers and crossings
   * - ``fabric``
     - 32 GT/s
     - pclk = fclk
     - bypassed, every port-to-top path timed
   * - ``link``
     - 25 GT/s
     - pclk = lclk
     - used, crossings asynchronous
   * - ``shift``
     -
     - scan_clk everywhere
     - held

Each port has its own mode, set by ``PORT_CTRL.MODE``, so ports of one unit
can run in different modes at once.

4.3 Clock mux
-------------

``sfl_clkmux`` holds a two-flop synchronizer and a clock gate on each side
and an OR of the two gated clocks. To switch, the side in use closes its gate
and the other side opens only after it has seen the close through its
synchronizer, so the output is not driven by both. The output then shows
no phase shorter than the shorter half-period of the two sources (500 ps for
fclk, 640 ps for lclk). The target for the narrowest phase at a mux output
is 450 ps, which leaves 50 ps for duty-cycle distortion of the gate and OR.

In scan mode a DFT mux (``sfl_clkmux2``) at each clock entry of each level
selects ``scan_clk``. The fclk sinks of the partition pass an always-enabled
gate and an OR that match the mux, so fclk and pclk sinks share one tree
depth.

4.4 Resets
----------

Resets are asynchronous at the pins and are synchronized inside each domain
by ``sfl_rst_sync``. The logic behind a synchronizer uses synchronous reset,
because the ASAP7 scan flops have no asynchronous reset. While the logic
behind a port is in reset the port accepts no transfer: ring-stop ``ready``
outputs are low, ``apb_pready`` is low, and a PHY receiver ignores its flits
while its transmitter sends idle flits. What each reset does alone is given
in the following table.

.. list-table::
   :header-rows: 1
   :widths: 18 30 24 28

   * - Reset asserted
     - Resets
     - Keeps
     - After release
   * - ``fabric_rst_n`` alone
     - all fclk logic of the top and partitions, the control and status
       registers, both sides of every elastic buffer, every PHY register
     - every clock mux and its selection, the APB interface
     - every port disabled with ``MODE`` = 0. A port whose mux is on lclk
       switches back to fclk by the ordinary sequence.
   * - ``link_rst_n<i>`` alone
     - port i's pclk logic, both its elastic buffers, its staging buffer,
       queues and error state
     - port i's mux, all registers, the top and the other ports
     - port i counts as down while in reset (section 2.6, rule 1) and comes
       back as its ``PORT_CTRL`` says
   * - ``apb_rst_n`` alone
     - the APB interface and its synchronizers
     - every control register, mode, enable and mux
     - a request already passed to fclk may complete, and its response is
       lost
   * - ``fabric_rst_n`` and ``link_rst_n<i>`` together
     - everything of port i, including the mux, which clears to fclk
     -
     - port i on fclk even if lclk<i> is stopped
   * - all resets together (power-on)
     - everything
     -
     - all ports disabled, on fclk, ``FLUSHED`` = 0

Three rules keep one reset from splitting a port. Both sides of each elastic
buffer are reset when either ``fabric_rst_n`` or the port's ``link_rst_n`` is
asserted, and each side leaves reset only after both sides have seen it. The
mux select and both halves of the mux are reset only by the two resets
together. The control registers live in the fclk domain, so an APB reset
alone changes no mode, enable or mux.

4.5 Mode change
---------------

A mode change of one port runs under traffic on the others. Software takes
the following steps.

1. Quiesce the far end of the link.
2. Clear ``PORT_CTRL.ENABLE``. The scheduler sends nothing new on the port,
   and nothing is forwarded onto it.
3. Wait for ``PORT_STATUS.IDLE`` = 1 (section 2.6, rule 2).
4. Write ``PORT_CTRL.MODE``. The partition holds its pclk logic and both
   elastic buffers in reset, switches the mux through its handshake, waits
   until the new clock runs at the output and releases the reset.
   ``SWITCHING`` is 1 meanwhile.
5. Wait for ``SWITCHING`` = 0 and ``LINK_MODE`` equal to the new mode.
6. Set ``FLUSHED`` if the sockets behind the port hold no lines, clear any
   error with ``ERR_CLEAR`` and set ``ENABLE`` again.

A mode write to a port that is not idle is carried out at once and acts as a
reset of the port (section 2.5).

5. Timing budgets
=================

5.1 Clock budgets
-----------------

The clock targets and their split are given in the following table. They are
checked at SS (0.63 V, 100 C) with a 5% derate, early and late.

.. list-table::
   :header-rows: 1
   :widths: 34 22 44

   * - Item
     - Target
     - Split
   * - Setup uncertainty
     - 3% of period
     - 30 ps at fclk, 38.4 ps at lclk and pclk in link mode, 300 ps at
       apb_clk and scan_clk
   * - Hold uncertainty
     - 8 ps
     - every clock
   * - fclk and pclk insertion from the block pin
     - 595 ps
     - top trunk at most 230 ps to each partition's fclk pin, at most 330 ps
       inside the partition with the mux, 35 ps left
   * - lclk insertion from the partition pin
     - 350 ps
     - mux and tree
   * - Skew within a partition
     - 80 ps
     - fclk sinks pass a gate and OR that match the mux
   * - Skew between fclk and pclk sinks, fabric mode
     - 100 ps
     - top leaf clusters balanced to the partition's depth

The split follows from the design review (DR-11). At SS in RVT the port
buffer, DFT mux, clock gate, OR and two tree levels alone take 315 ps before
wire, so the clock cells are LVT or SLVT buffers and each gated group has
one gate level near its root.

5.2 Port budgets
----------------

The port budgets are the share of the clock period that the outside of the
block takes, counted from the mean clock arrival at the registers. They are
given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 30 22 48

   * - Ports
     - Outside share
     - Remark
   * - ``phy<i>_*``
     - 40% of the pclk period
     - 400 ps in fabric mode, 512 ps in link mode
   * - ``ring_*``
     - 50% of the fclk period
     - 500 ps
   * - ``apb_*``
     - 50% of the apb_clk period
     - 5 ns
   * - ``mc_*``
     - 45% in and out
     - 450 ps, with 550 ps inside for each end of the pass-through
   * - ``scan_*``
     - 50% of the scan_clk period
     - shift mode

The partition's budgets follow from the top's. The top's PHY pins sit under
the partition's south edge, and the top adds a port buffer and a short wire,
which take 5%. The partition's ``phy_`` ports therefore have 45% outside and
55% inside. Every ``fab_`` signal runs from a register in one level to a
register in the other, with about 15 um of wire, so the fclk cycle is split
in half (500 ps each side). Each half holds one clock-to-output or setup, a
pin buffer, the wire and the skew between levels. The ``scan_`` ports of the
partition have 55% outside in shift mode, the top's 50% plus 5%.

6. Floorplan
============

6.1 Partition outline
---------------------

The partition outline comes from the planned cell count, an estimated ASAP7
cell area and the 58% utilization target. The partition holds about 7,150
registers at ``EB_DEPTH`` = 5 (two buffers of 5 x 257 bits, the staging buffer
and data queue of 8 x 139 bits each, the slot queues and the pipeline
registers), and most of its other cells are the XOR trees of the two CRCs
and the entry multiplexers. The estimate is set out in the following table.
All its figures are planned, and the synthesized area replaces them.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Group
     - Cells
     - Area per cell
     - Area
   * - Scan registers (``SDFHx1`` size)
     - 7,150
     - 0.365 um²
     - 2,610 um²
   * - Other cells (XOR2, AO22, NAND2, buffers)
     - 14,850
     - 0.095 um²
     - 1,410 um²
   * - Partition, planned
     - 22,000
     - 0.183 um²
     - 4,020 um²

At 58% utilization the core needs 4,020 / 0.58 = 6,930 um². At 1:3 that is
48.06 x 144.18 um (534 rows of 0.27 um), and with a 1.08 um margin the
outline is about 50.2 x 146.3 um (planned). ``EB_DEPTH`` = 6 adds 514
registers, about 190 um² of cells or 5% of the partition's area.

6.2 Die and top band
--------------------

The die follows the data flow from the PHY in the south through the
partitions to the shared logic and the ring-stop in the north. The floorplan
is given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Item
     - Plan
   * - Partition slots
     - S0 to S7 from west to east, 10 um channels, 10 um edges
   * - Port order in the slots
     - ports 0, 7, 1, 6, 2, 5, 3, 4, so that ports i and i + 1 are at most two
       slots apart
   * - Die width
     - 2 x 10 + 8 x 50.2 + 7 x 10 = 492 um (planned)
   * - Die height
     - 6 um port-buffer strip, 146.3 um partition row, 15 um register band,
       84 um SRAM row with 2 um halos, 16 um ring-stop and APB band: 271 um
       (planned)
   * - SRAM row
     - the eight LB banks as four face-to-face pairs (pins inward) at the
       centre, the PCT (two 256x64 stacked, 84 um) on the west and the RT on
       the east, about 251 um wide
   * - Top logic
     - port-side registers in the register band above each slot, the
       scheduler, combined-response unit, rotator and crossbar at the centre,
       and the ring-stop and APB logic along the north edge
   * - Partition pins
     - PHY bus, ``lclk`` and ``link_rst_n`` on the south edge, and the ``fab_``
       bus, ``fclk`` and control on the north edge, on M3 and M5
   * - Block pins
     - ``phy<i>_*``, ``lclk<i>`` and ``link_rst_n<i>`` under their slot on the
       south edge, ``ring_*`` and ``apb_*`` on the north edge with ``fclk`` at
       its centre, ``mc_in_*`` on the west edge and ``mc_out_*`` on the east
   * - Pass-through
     - routed over the partitions on M6, stage 1 registers in channel S1/S2,
       stage 2 in channel S5/S6
   * - Routing layers
     - partitions M1 to M5, top M1 to M7
   * - Power grid
     - M1 and M2 rails and M5 straps in the partition, which are its power
       pins, and M6 and M7 straps in the top joined to them, under an M8 and
       M9 mesh fed on a 50 um pitch

The pass-through runs 125 um from the west edge to its first stage, 241 um
between the stages and 125 um to the east edge. Each stage holds 544
registers, about 200 um² of cells in a 10 x 146 um channel, so the channels
keep within the 12 um limit. The partition-to-top buses leave each
partition northward on M5 and do not enter the channels.

The fclk trunk is a three-level H-tree from the north-edge pin, with one tap
at the north edge of each partition and taps for the top's leaf clusters.
Trunk nets run on M6 and M7 at double width and spacing.

6.3 Power and IR drop
---------------------

The static IR drop of 2.5% per rail is shared as 1.0% in the partition and
1.5% in the top, because the drops of the two levels add. The SRAM powers of
the requirements are estimates, and they are added to each macro in the
top's power analysis because the fakeram Liberty gives about 2.8 mW for every
size. They are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 34 14 22 30

   * - SRAM
     - Count
     - Power each
     - Total
   * - ``fakeram_256x128`` (LB)
     - 8
     - 4 mW
     - 32 mW
   * - ``fakeram_256x64`` (PCT)
     - 2
     - 2.5 mW
     - 5 mW
   * - ``fakeram7_256x32`` (RT)
     - 1
     - 1.5 mW
     - 1.5 mW
   * - All SRAMs
     - 11
     -
     - 38.5 mW

7. Design for test
==================

Every functional register is scanned, in four chains per partition and four
in the top, 36 chains in all (``scan_in[35:0]``, ``scan_out[35:0]``). Chains
4i to 4i + 3 belong to port partition i, and chains 32 to 35 to the top. The
partition chains run straight to block pins and do not cross a level. Chains
are stitched by placement and do not end on the first stage of a
synchronizer. The scan ports are declared in the RTL of both levels, and
``scan_out`` is tied low there until the flow stitches the chains.

The lclk-side flops of each clock mux are not scanned (section 2.6, rule 6).
In test mode (``scan_mode`` = 1) every clock entry selects ``scan_clk`` and
every reset synchronizer output is held inactive.

Clock gates (``sfl_clkgate``, an ``ICGx1`` with its test enable on
``scan_en``) gate the elastic-buffer entries, the staging buffer, the data
queue and the line-buffer rotator registers, with one gate level per group
near its root.

8. Verification
===============

8.1 Models
----------

A Python reference model of the whole unit gives the expected outcome of
every run. The protocol is model-checked with two Murphi models. The message
model has three sockets, one passing traffic through, and two tags, with
commands, partial and combined responses, port error, disable, mode change
and late local responses. The pipeline model follows the combined-response
pipeline cycle by cycle with the PCT, RT, flop tables and queues. Both check
ownership, data, order and deadlock, and each counterexample becomes a run
of the testbench.

8.2 Testbench runs
------------------

The self-checking testbench of ``sfl_top`` drives eight far sockets and the
ring-stop from case files and checks every output against the model. Its
runs are listed in the following table (plusarg ``+test=NAME``).

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Run
     - Coverage
   * - ``workload``
     - sustained fabric-mode traffic, every port receiving and sending lines
       at once, with a flit offered every cycle each way, for throughput and
       power activity
   * - ``linkrate``
     - all ports in link mode, with forwarding and combined responses on
       every port and commands bunched by the crossings, for the link flit
       rate and the loss of no slot
   * - ``modeswitch``
     - each port switched both ways under traffic, for the narrowest phase at
       each mux output and the latency bound on every command
   * - ``resets``
     - each reset alone in mid-traffic, and an access in the first cycle
       after it ends, with the phase monitor on
   * - ``errors``
     - CRC errors, error cleared with commands outstanding, stray and late
       responses, timeout
   * - ``portdrop``
     - a port going down before it answers, and commands issued while it is
       down, with and without ``FLUSHED``
   * - ``drain``
     - ``IDLE`` held low while a line or queue entry remains on the port
   * - ``burst``
     - bursts at the limit of the issue rule, overlapping own and forwarded
       combined responses, queue depths and overflow reporting
   * - ``tagreuse``
     - a late partial response against a reused tag (seq check)
   * - ``clockstart``
     - power-on with lclk stopped, mux starting on fclk
   * - ``apb``
     - every register and field, W1C against new events, counters, access
       during and right after each reset

8.3 Figures and targets
-----------------------

The runs print the figures in the following table, each over a steady-state
window. The results are kept in the README.

.. list-table::
   :header-rows: 1
   :widths: 30 16 12 42

   * - Figure
     - Run
     - Target
     - Meaning
   * - ``port_flits_per_cycle``
     - ``workload``
     - >= 1.0
     - valid flits per cycle, least over ports and directions
   * - ``cmds_per_cycle``
     - ``workload``
     - >= 0.5
     - commands admitted per cycle
   * - ``lb_beats_per_cycle``
     - ``workload``
     - >= 8.0
     - LB accesses per cycle
   * - ``link_flits_per_cycle``
     - ``linkrate``
     - >= 1.0
     - valid flits per lclk cycle, least over ports and directions
   * - ``min_mux_phase_ps``
     - ``modeswitch``
     - >= 450
     - narrowest clock phase at any mux output

The RTL asserts that no SRAM sees two accesses in one cycle, and the
testbench fails on any such assertion.
