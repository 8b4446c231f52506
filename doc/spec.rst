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
     - about 27,000 each
     - PHY registers, elastic buffers, CRC, receive staging, flit assembly,
       clock mux
   * - Top
     - ``sfl_top``
     - one
     - 60,000
     - scheduler, combined-response logic, PCT, RT, line buffers, ring-stop,
       APB registers, pass-through
   * - SRAMs
     -
     -
     - 11 macros
     - eight ``fakeram_256x128``, two ``fakeram_256x64``, one
       ``fakeram7_256x32``, all in the top

The first synthesis of the partition came out over the estimate of the
requirements, for reasons that hold for any ASAP7 design, so its planned
size is corrected (section 6.1). The top's planned size is 60,000 cells of
its own logic, buffers and ties aside, the size of the structures that this
specification fixes. A synthesis of the RTL at commit 8ad6ffd (run T41,
63,272 cells, with the changes of section 10 up to run T39) places them as
in the following table. The last change of section 10 adds 86 registers
to the tracker and leaves the top's synthesis 94 cells smaller.

.. list-table::
   :header-rows: 1
   :widths: 22 12 12 54

   * - Unit
     - Cells
     - Flops
     - Main content
   * - Line buffer (``u_lb``)
     - 22,758
     - 4,779
     - bank arbitration, the 128-bit rotator and read crossbar into eight
       ports and the ring-stop, the transmit stage per port
   * - Scheduler (``u_sched``)
     - 12,831
     - 3,210
     - per-port slot selection, forwarded-command queues (1,672 cells),
       local and combined responses per port
   * - PCT (``u_pct``)
     - 7,372
     - 1,086
     - allocation queue of 9 pushes (3,380 cells), line and snoop queues,
       the tag table around its two SRAMs
   * - Combined-response logic (``u_crl``)
     - 7,309
     - 929
     - the 16-entry issue-order queue read by every port, awaited sets,
       the merge
   * - RT (``u_rt``)
     - 5,787
     - 727
     - 64 local-response entries, issue numbers and generations
   * - Ring-stop (``u_ring``)
     - 4,657
     - 1,380
     - read-data, write-data and combined-response queues (3,614 cells)
   * - APB registers (``u_apb``)
     - 1,391
     - 254
     - register file, synchronizers
   * - Pass-through (``u_mc``)
     - 1,088
     - 1,088
     - the two register stages of the pass-through bus
   * - Clock muxes, reset synchronizer, glue
     - 79
     - 29
     -

Placement, the tree and repair add buffers on top of these (about 7,600
after synthesis alone, 7,688 in run T41), which the size check leaves out.

The main size parameter is ``EB_DEPTH``, the elastic-buffer depth in flits.
It is a default inside ``sfl_port`` and is not overridden at the instance.
Section 3.3 shows that it must be 5 or 6. The first synthesis count of the
partition came nearer the plan at 5, and ``EB_DEPTH`` is 5.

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
back with the local response (``ring_lresp_gen``). For a local command both
change in the cycle in which the command leaves.

Only own commands allocate an own tag, so the low bit of an own tag's issue
number always equals its generation bit, and only the high bit is stored.
This holds while ``OWN_TAGS`` of every socket keeps the other sockets' tags
out of its own range. A tag that enters the own range when ``OWN_TAGS`` is
changed keeps the generation bit that remote allocations left, so its issue
numbers still step by one at every issue and stay distinct, but they start
from another value.

Fabric-wide, at most one new command enters a socket every two cycles on
average, local and remote together. Each command moves at most one line.

2.3 Normal operation
--------------------

The unit handles each kind of traffic as follows.

1. A local command from the ring-stop is allocated in the PCT and sent in the
   command slot of every port that is up in the same cycle, with that port's
   ``HOPS`` as its hop count. It waits for a cycle in which no command with
   hops left arrives on any port, forwarded or not.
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
5. An own combined response goes to the ring-stop and is sent on exactly
   the ports that were sent the command and are up in the cycle of its
   merge (section 2.6, rule 1). A port that enters the error state or is
   disabled after that cycle still sends it. Own combined responses leave
   in issue order.
6. A remote combined response is passed to the ring-stop and, when its hop
   count is nonzero, forwarded on port (i + 1) mod 8 like a command.

A port is up while it is enabled and is neither in the error state nor in
reset, and it is down otherwise. A reset includes a mode change. The top
forms the state of every port in one register, from the partition's status,
the timeout and the control registers. The scheduler and the
combined-response logic therefore see a port go down one cycle after the
partition or the register reports it, both in the same cycle. The line
buffer acts on a port's reset in the cycle in which the partition reports
it. A command
is sent only on the ports that are up, so that it goes only where its
partial response will be awaited. The sockets behind a port that is down
would otherwise act on a combined response merged without their answer. A
command awaits only the ports that were sent it and that have not since
gone down. Every arriving partial response is checked against the oldest
command awaited on its port by tag and seq.

2.4 Data movement
-----------------

A line moves as eight beats, each carrying its tag and beat index. Every
line is written into the LB once and read from it once. The unit routes a
line by its tag alone, as follows.

* A line received on a port for an own tag goes to the ring-stop
  (``ring_rdata``). The line of a MODIFIED answer arrives on the port that
  carried that answer, and a line from the home memory may arrive on any
  port.
* A line received on a port for a remote tag is sent on the port on which
  that tag's command arrived, which the PCT entry names.
* A line that the local socket supplies (``ring_wdata``) for a remote tag is
  sent on the port that the PCT entry names.
* A line that the local socket supplies for an own tag has no port to go to.
  Its beats are accepted, discarded and flagged (``IRQ_STATUS`` bit 11).

Line t occupies address t of all eight banks, with beat j in bank
(j + r) mod 8. In cycle c, port p owns bank (c + p) mod 8 for its receive
writes and shows it on ``fab_lb_bank``. The top registers every offered
beat in an offer register per port, so that no partition output reaches the
bank arbitration. Every bank access is planned one cycle ahead and made
from a register per bank, which holds the enable, write enable, address and
write data. A beat offered in cycle c is held in its offer register in
cycle c + 1, passes the write rotator into the register of the bank it was
offered for, and is written in cycle c + 2, so the receive writes of a
cycle take eight different banks and do not collide. The rotation r is
fixed when the first beat of the line is written, as r = (bank - beat)
mod 8. The staging buffer of a port holds two lines and may interleave
their writes (section 3.4), so the top tracks two lines per port by tag,
each with its rotation and beat count. The buffer starts a line only after
the line before the last has left it, so the first beat of a line takes
the place of that older line. A line that has lost a beat never reaches
its eighth write. It is dropped eight cycles after the first beat of a
newer line, when every beat that the buffer held for it has been written.

The ring-stop writer takes the banks that no owner writes in that cycle,
and it goes ahead of every reader. The ring-stop may supply the beats of a
line in any order. Each beat passes through a stage register of the
writer, which it enters from the head of the ring-stop write queue in a
cycle in which the stage is empty or the beat in it is written, and its
bank is chosen as it enters, so the writer's bank is known one cycle
ahead from registers alone. The first beat of a line chooses the lowest
bank whose lane no writer uses in the cycle before, preferring a lane
whose port has no line open, because a writer that is in a lane is likely
to stay in it. That bank sets r, and beat j is written into bank
(j + r) mod 8. A staged beat waits only while the owner's receive write
takes its bank, and the bank it waits for is closed to reads in that
cycle. A first beat that waits chooses its bank again for the next cycle.
The writer thus takes one beat per cycle in any beat order whenever no
owner's receive write takes its bank. A beat at the head of the queue in
cycle c is written in cycle c + 2 at the earliest. The beats of an own tag
are dropped at the head of the queue and never staged.

In the cycle in which the eighth beat of a line is written, the line's
record (tag, rotation and own flag) enters the line lookup queue, and
every read of the line comes later. A line for an own tag
joins the ready-line list of the ring-stop at once. Any other line reads the
arrival port of its tag's command (section 3.6) and joins that port's list. The rotation travels
with the record, so no per-tag rotation is stored.

Each port and the ring-stop has one reader, which takes the line at the head
of its list and reads its eight beats in any order, at most one per cycle,
from banks that no writer uses. The reader also holds the next line of its
list, which it starts in the cycle after the last read of the line before.
While lines wait, a reader that finds a bank in every cycle therefore
reads one beat per cycle across lines, and three waiting lines leave in 24
cycles. A read granted in cycle c is made in
cycle c + 1, and its data leaves through the read crossbar in cycle c + 2.
A beat for the ring-stop enters its output queue from the crossbar. A beat
for a port is registered once more in the port's transmit stage, which is
placed beside the partition, and drives ``fab_tx_data`` in cycle c + 3. The
far partition slots lie about 270 um east or west of the banks, and that
wire does not fit in the cycle of the SRAM access. The stage drops a beat
whose port is in reset.
A reader keeps to a lane, so that it streams a line past the receive
writes. The ring-stop reader carries the most beats, so it asks for one
bank only, the bank of its lane if it needs that beat and otherwise the
next bank after it that it needs, avoiding banks whose lane is being
written, and no other reader is picked there. The free banks are then
matched to the port readers in two rounds. In the first round each bank
picks a reader for which it is the only bank that holds a needed beat
outside the lanes being written, else the reader in its lane, else one of
the readers with no beat to read in their lane, counting a lane that is
being written as empty, else any reader that needs it. A reader picked by
several banks takes its lane bank or else the lowest. In the second round
each bank left over picks again among the readers left over, the ring-stop
reader included. Within a group a bank picks in rotating order, starting
at port reader (k + c) mod 8 for bank k in cycle c, so that neighbouring
banks favour different readers.

The first round is picked one cycle ahead and registered, so that the
cycle of the grant holds only the check of its picks and the second round.
The picks for cycle c, the ring-stop reader's bank among them, are made in
cycle c - 1 from the reader state that the first round of cycle c - 1
leaves, with its grants taken out of the needed beats and the lanes moved
on. A grant of the second round of cycle c - 1 is not seen there. In
cycle c a pick stands only when its reader still requests the bank and no
writer takes the bank, and a bank whose pick fails joins the second round.

A port reader's readiness is registered a cycle ahead of the match and
assumes that the reader reads in the cycle in which it is formed. A port
reader is therefore ready only when it held two credits of its transmit
data queue in the cycle before, counting a credit returned in that cycle
(section 3.5). The ring-stop reader is ready when its output queue has a
free place, counting the beats granted in the two cycles before as placed.
The queue holds five beats, and the reader counts one beat fewer than the
queue holds, so it sees four places. ``ring_rdata_ready`` reaches only a
register that records the transfer, so a beat taken in cycle c leaves the
queue in cycle c + 1, and the fifth place covers that cycle. A port sends
one line at a time.

2.5 Error handling
------------------

A flit that fails its CRC is dropped whole and puts its port in the error
state. A port in the error state raises its interrupt bit and leaves every
awaited set. From then on it is sent no command, passing partial response
or forwarded combined response, and the forwarded combined responses that
wait for it are dropped. An own combined response that the port was owed
at its merge is still sent (section 2.6, rule 1). Its receiver
ignores the command, partial-response and combined-response slots of the
flits that pass CRC, and also those of the flit right after a CRC failure,
which arrives before the error state is registered. It still writes the line
beats of flits that pass CRC into the LB, so that lines granted to other
commands before the error still reach their requesters. Software clears the
state with ``ERR_CLEAR``, and commands sent before that are never awaited on
the port. The error also empties the port's local-response queue, so the
passing response of a command received before the error merges RETRY, and
a local response given for that command is counted late.

A command that arrives on a port with a tag in the own range is dropped,
whatever its hop count. It is neither allocated, offered to the local
snoopers nor forwarded. A combined response that arrives with a tag in the
own range is dropped in the same way, whatever its hop count, and is
neither passed to ``ring_cresp`` nor forwarded. Only a faulty far end, or
a ``HOPS`` set too high somewhere in the fabric, sends either one back to
its origin. Like a partial response that fails the check of section 2.6,
rule 5, each is counted as a stray in ``STRAY_COUNT`` and ``IRQ_STATUS``
bit 9, which the Causeway-SFL interface, section 5, describes.

The timeout is kept for the head of the issue-order queue only, which is the
oldest own command that has not merged. One counter counts fclk cycles and
restarts whenever the head changes. When it reaches or passes ``TIMEOUT``
while the head still lacks partial responses, every port that is up and still
owes one goes to the error state, and RETRY is merged for it. A later command
is timed only once it is the head, so a timeout can fire later than a count
from the command's issue would give, and never earlier. A ``TIMEOUT`` of 0
turns the timeout off.

The top abandons the lines of a port only on a reset of that port, a mode
change included. A line that the port was receiving is dropped with the
beats already in the LB, and a line waiting to leave on the port is taken
from its list and dropped. An error leaves both kinds running. A line whose
tag has no open line in the PCT (its command was lost to a reset of its
arrival port) is dropped at its lookup.

Two faults lose a combined response after it has been merged, and the
unit cannot correct the copies that they leave. The first is a link reset
(``link_rst_n<i>``), or a mode write to a port that is not idle, between
the merge and the departure of the combined response. Either one clears the
port's slot queues and elastic buffers. The window is five cycles in
fabric mode, from the merge to the PHY output register, and in link mode
it also includes the wait in the 4-entry slot queue and the transmit
elastic buffer. The second is a pass-through socket whose receiving port
is in the error state when the combined response arrives, or whose
forwarding port is not up before it leaves. The receiver ignores the slot,
and the forwarded queue of a port that is not up is emptied. For example,
A sends a READ_EXCL to B, B forwards it to C, and C answers SHARED. B's
port towards C fails CRC before the combined response passes. A merges
SHARED with all its own ports up and takes the line modified, while C
keeps its shared copy.

In both cases the sockets beyond the port never see the combined response.
They may keep copies that the merge counted as given up, and the snoopers
among them that answered protect the line until its tag is issued again
(section 2.8). The origin cannot see either fault. The reset is driven by
the system itself, and the error shows in the status and interrupt bits of
the port where it happens. Software must treat the fault as the loss of
the sockets that the combined response would have reached through that
port, and flush their caches before they take part in coherent traffic
again. Where that is not possible, the fault is fatal. The mode change of
section 4.5 waits for ``IDLE`` and never meets the first case.

2.6 Rules added by the second review
------------------------------------

The second review of the plan (the design review, cases SR-1 to SR-6) and
the protocol models found faults that the following rules remove. Later
findings (SR-7, SR-10 and SR-11) extended rule 1 to a port in the error
state and fixed the set of ports that a combined response is sent on. Each
rule is given with its reason.

1. **Retry for silent ports.** A port that leaves an awaited set without
   having answered (error, reset, disable or timeout) merges RETRY into that
   command. A command that was sent on a port that is down in the cycle of
   its merge (disabled, in reset, switching mode or in the error state) also
   merges RETRY, even when that port answered, because the sockets behind
   the port would never see the combined response. The combined response
   is sent on exactly the ports that were sent the command and are up in
   the cycle of the merge. This one port state decides both the RETRY and
   the set, so a combined response other than RETRY is owed to every port
   that was sent the command. A port whose error has been cleared by then
   is up. A port that enters the error state or is disabled after the
   merge still sends the combined response that it is owed, and only a
   reset of the port loses it (section 2.5). In fabric mode a port is down
   at the merge when it fails CRC in a flit that reaches the PHY input
   register no later than the last awaited partial response, and up when
   the failing flit comes one cycle after it or later. Each entry of the
   issue-order queue keeps the set of ports that the command was sent on
   for this. An own command issued while a port is down merges RETRY for
   that port unless software has set the port's ``FLUSHED`` bit. The unit
   clears ``FLUSHED`` when the port enters the error state or reset or is
   disabled, as the Causeway-SFL interface, section 5, gives in detail, and
   only software sets it. Without this rule a socket that never saw the
   command would count as holding no copy, and a stale line could be used.
   A socket that answered SHARED to an exclusive read and then lost the
   combined response behind a port in the error state would likewise keep
   its copy beside the requester's modified one.
2. **Idle means drained.** ``PORT_STATUS.IDLE`` is 1 only when the port is
   disabled, no own command awaits it, no line is being received or sent on
   it, no LB read for it is pending, no line is expected on it for an own
   command whose MODIFIED answer came from it, and its slot queues, data
   queue, staging buffer and both elastic buffers are empty (the receive
   buffer as section 3.3 defines it). Software must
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
   so only seq can tell a late response from one for a reused tag. A tag
   must therefore never be issued under a seq that a partial response still
   in flight carries. Because seq has two bits, software must not reuse a
   tag whose command ended by timeout until the port has been cleared, and
   the seq check then covers up to three reuses while the old response is
   still on its way.
6. **Clock-mux reset.** The mux select and the flops of both halves of
   ``sfl_clkmux`` are unscanned flops with an asynchronous clear, and they
   clear to "fclk selected". The clear is asserted while both ``fab_rst_n``
   and ``link_rst_n`` are low, and it reaches each group through a reset
   synchronizer of that group's own clock (the select and the fclk half on
   fclk, the lclk half on lclk). Each synchronizer asserts its clear at
   once and releases it two edges of its clock after the clear ends. The
   mux then starts on fclk even while lclk is stopped, because a stopped
   lclk only keeps the lclk half cleared with its gate closed. Either reset
   alone leaves the mux as it was. A synchronous reset of the lclk half
   would need lclk edges, and a raw clear on these flops would release them
   at no particular clock edge.
7. **Generation bit.** A local response with the wrong generation, or one
   that comes after the passing response for its tag has left, is dropped
   and counted (``LATE_COUNT``). A passing response that finds no local
   response merges RETRY. One bit tells an allocation only from the next
   one, so a local response must arrive before its tag is allocated a
   second time after the allocation that it answers. A ring-stop that
   answers within the snoop window (section 2.8) meets this, because the
   tag is not allocated again before its passing response has left.

2.7 Order rules
---------------

The unit keeps the orders below. Any order not listed is free.

* Own commands leave in the order in which ``ring_cmd`` accepted them, on all
  ports that are up in the same cycle.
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

The local snoopers must protect a line from their snoop of a command until
that command's combined response or the next allocation of its tag,
whichever comes first. Meanwhile they answer RETRY to a command of another
tag for the same line. Without this a second command could be granted the
line while the first is still being decided.

A snooper that never receives a RETRY combined response therefore protects
the line until the tag is issued again. This happens behind a port that is
down at the merge (section 2.6, rule 1) and beyond the faults of
section 2.5. The ring-stop must issue a command that merged RETRY again on
the same tag, so that the retry itself ends the protection. A retry on
another tag would be answered RETRY by those snoopers for as long as the
first tag stays unused. A command that ended by timeout waits for the
port's ``ERR_CLEAR`` before its retry (section 2.6, rule 5).

A snooper can also keep a tag whose command has already ended at the
origin, for example a command still in the transmit path of a port that is
disabled, which merges RETRY and is then retried and completed with
``FLUSHED`` set while the port stays down. The ring-stop must therefore
also issue every tag of its range again within a bounded time, which it
meets by taking free tags in rotation.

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
response is taken from the local-response queue of its arrival port and
registered with it at stage 4 (``fab_tx_lresp``), and the partition merges
the two at stage 6. The passing response takes the oldest entry with its
tag and seq, and older entries are discarded with it, because their
responses can no longer pass on this port.

A forwarded combined response takes 9 cycles from the PHY input register of
port i to the PHY output register of port i + 1, one more than a command,
because it passes the forwarded combined-response queue of port i + 1 on its
way to the distribution register. Waiting in that queue, behind older
responses or an own combined response, adds to this.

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
bypassed. The receive side checks each flit's CRC on the PHY input
register, ahead of its bypass, and the result is stored with the flit in
the buffer. The bypass select therefore meets the stage 1 check only at its
one-bit result and not at the CRC tree, and the check keeps its stage in
both modes.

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

The receive buffer is written at every lclk edge in link mode, idle flits
included, without a full check, because its reader is faster. A flit
written at lclk edge W0 is visible to the reader within two fclk
synchronizer stages and read by W0 + 3.0 ns, so at most three entries are
ever occupied. Each entry keeps a lap bit, the parity of the write count at
its write. The reader compares it with the parity of its own read count and
flags overflow when the two differ, which happens only when the writer has
come round and overwritten an entry before it was read. The check reports
real overruns alone and needs no spare entry, so the depth follows from the
round trip above. ``EB_DEPTH`` is therefore 5 or 6, within the 3 to 6 that
the requirements accept.

For ``PORT_STATUS.IDLE`` the receive buffer counts as empty when its read
pointer, after the read of the current cycle, equals the synchronized write
pointer. The write pointer moves at every lclk edge, so a compare ahead of
the read would be false in every fclk cycle that brings a new pointer. At an
lclk of exactly 1.25 ns four lclk edges fall in five fclk cycles and
``apb_clk`` spans eight lclk periods, and every APB poll would then land on
such a cycle.

3.4 Receive staging
-------------------

Received beats wait in the staging buffer until the port's owned bank comes
round. The buffer holds two lines of eight beats, each beat at its beat
index. Beats arrive at most one per fclk cycle (0.78 per cycle on average in
link mode), in any beat order and with any gaps, and one line at a time.
The first beat of a line to be written is the first to arrive, in whatever
bank the port then owns, and it sets r. Each later beat waits for the bank
(j + r) mod 8. In each cycle the older line takes the owned bank when it
holds a beat for it, and the newer line may take it otherwise, so the
writes of two lines interleave in the LB.

The depth follows from the bank rotation. Let the last beat of line A arrive
in cycle a. The owned bank of the cycles a + 1 to a + 8 visits all eight
banks once, and A is the older line, so A has left by cycle a + 8. The next
line B needs eight cycles for its beats, so the line after it cannot start
before cycle a + 9, when A's place is free again. Two lines (16 beats) are
therefore enough. The bound depends only on at most one arrival per cycle,
so it holds in link mode too. A beat that finds no place is an overflow,
which sets the port's receive overflow and error state.

The staging buffer waits for nothing but its owned bank, because the
owner's receive write always wins its bank. A line that lost a beat to a
failing flit stays open until a beat of another tag arrives or the port is
reset.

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
     - 8, and 2 in the output stage
     - Own and remote combined responses reach it at up to two per cycle, so
       with ``ring_cresp_ready`` high its backlog is at most 2B/3 = 4, as for
       the forwarded queue. The queue moves its head into a 2-entry output
       stage, which drives ``ring_cresp``, whenever the stage has a free
       place, counting the place of a response taken in the cycle before as
       free. ``ring_cresp_ready`` reaches only a register that records the
       transfer, and the taken response leaves the stage in the next cycle,
       while ``ring_cresp`` already shows the response behind it. With
       ``ring_cresp_ready`` high the stage keeps one place spare for the
       cycle in which the ring-stop stalls. The other four queue entries
       hold a stall of the ring-stop of eight cycles at 1/2 response per
       cycle. Overflow of the queue drops the response and sets
       ``IRQ_STATUS`` bit 12.
   * - Snoop queue
     - 8, and 4 in the output stage
     - The same intake as the allocation queue, drained one per cycle while
       ``ring_snp_ready`` is high. A snoop whose allocation finds nothing
       waiting and a free place in the 4-place output stage, counting one
       taken in the cycle before, enters the stage from its allocation
       entry, behind a snoop read in the cycle before. Any other snoop
       waits in the queue and is read from the PCT into the stage, which
       drives ``ring_snp``. The stage's room is counted from registers
       alone, and a read sees its place free again three cycles later
       (read, push, transfer), so a read is made while the stage will hold
       at most two snoops, and the fourth place takes an allocation's snoop
       that enters with the last read. A waiting snoop is read in every
       cycle in which the stage has room (section 3.6). A snoop that finds the
       queue full is dropped, its passing response merges RETRY, and the
       drop is counted in ``LATE_COUNT``.
   * - Local-response queue, per port
     - 8
     - One entry per remote command received on the port, freed when its
       passing response passes. A command that finds it full gets no
       snoop, and it is handled as a snoop dropped for a full snoop queue.
   * - Line lookup queue
     - 8
     - Takes every finished line, up to nine in a cycle, and passes one in
       every cycle to the lookup, which reads per-tag flops and waits for
       no PCT access (section 3.6). Lines finish at most one every two
       cycles on average, so a backlog drains. Overflow drops the line and
       sets
       ``IRQ_STATUS`` bit 8.
   * - Issue-order queue
     - 16
     - Holds every own command from issue to its combined response, with its
       awaited set, the set of ports it was sent on and its local response.
       ``ring_cmd_ready`` stays low while it
       is full, so it cannot overflow. Sixteen entries sustain a socket's
       rate 1/``ISSUE_GAP`` while the round trip is at most 16 x
       ``ISSUE_GAP`` cycles (256 cycles at a gap of 16).
   * - Transmit data queue, per port (``TXQ_DEPTH``)
     - 8
     - Filled by credits. The credit round trip is seven cycles (table
       below), and a port reads only while it holds two credits
       (section 2.4). Seven credits sustain one beat per cycle in fabric
       mode, so eight leave one to spare. The oldest beat is held in a
       register ahead of a ring of seven, so that the ring's read pointer
       steers only that register's refill and not the CRC generation.
   * - Receive staging buffer, per port
     - 16 beats
     - Two lines (section 3.4).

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
     - SRAM read from the bank register
   * - 2
     - SRAM read data, which passes the read crossbar into the transmit
       stage
   * - 3
     - transmit stage beside the partition, which drives ``fab_tx_data``
   * - 4
     - partition input register
   * - 5
     - beat in the data queue and, in fabric mode, leaving it for the
       assembly register, which frees the entry
   * - 6
     - credit pulse register (``fab_tx_data_credit``), counted at once in
       the reader's registered readiness
   * - 7
     - top credit counter incremented, and the credit can be spent again

3.6 SRAM accesses
-----------------

Every SRAM is single-port and takes at most one access per cycle. No fixed
timing stage reads an SRAM. The fields read at fixed timing are kept in
flops and queues: the generation bit and seq of each tag in per-tag flops,
the local responses in the local-response queues and the issue-order queue,
and the rotation of a line in its record. The PCT is built as two halves,
each one ``fakeram_256x64``, that hold the same word for each remote tag:
its address and op. The arrival port and the open-line flag of each remote
tag are per-tag flops. The accesses of each SRAM are listed in the
following table.

.. list-table::
   :header-rows: 1
   :widths: 18 34 48

   * - SRAM
     - Access
     - When
   * - PCT low half
     - write of address and op
     - at the allocation of a remote command
   * -
     - read of address and op
     - for a snoop that had to wait in the snoop queue, in a cycle without a
       remote allocation. A snoop that finds nothing waiting and a free
       place in the output stage enters the stage from the allocation entry
       and reads nothing.
   * - PCT high half
     - write of address and op
     - from the head of the copy queue, in a cycle in which no snoop reads
       the half
   * -
     - read of address and op
     - for a waiting snoop in a cycle with a remote allocation
   * - RT, one ``fakeram7_256x32``
     - write of a finished line's tag and rotation into the word of the
       line ahead of it
     - after the line joins a ready-line list that is not empty, from the
       write queue in a cycle without a list read
   * -
     - read of the next line's tag and rotation
     - when a line leaves a list that holds two or more
   * - LB, eight ``fakeram_256x128``
     - eight beat writes
     - receive writes in the bank owned in the cycle of the offer, two
       cycles after it, ``ring_wdata`` in banks that no owner writes, each
       from the bank's register one cycle after it is planned
   * -
     - eight beat reads
     - in banks that no writer uses, one per reader per cycle, each from
       the bank's register one cycle after its grant

Each remote allocation writes the low half and enters a 16-entry copy
queue, from which the high half takes the same word in a cycle in which no
snoop reads it. A waiting snoop is read from the low half in a cycle
without a remote allocation and from the high half in a cycle with one.
When the word read from the high half is still in the copy queue, the
queue's word is taken instead in the cycle after the read. While snoops
wait, the copy queue grows by one word in a cycle with a remote allocation
and shrinks by one in a cycle without, and under the admission rule the
cycles with an allocation outnumber the others in any window by at most
2B = 12. The queue therefore never fills, and no read is held back, which
the RTL asserts. A local allocation writes neither half, because a line
for an own tag goes to the ring-stop without a lookup.

A remote tag's arrival port is written one cycle after each allocation. Its
open-line flag is set in the same way for a command that moves a line,
cleared for an UPGRADE, and cleared by its first lookup. A line's lookup
reads both flops one cycle after the line reaches the head of the lookup
queue, so it sees every allocation made before then, and an allocation in
that cycle of the line's own tag leaves the flag set. Each 32 tags of the
two tables are read and written with a copy of the tag of their own. The
destination that a lookup finds is registered once before it enters the
RT. The RT holds the
ready-line lists of the eight ports and the ring-stop, linked through its
words, with the head and tail of each list in flops, so a list of one line
needs no access. A tag has at most one line in the LB, so a list whose head
equals its tail holds one line, and no count is kept. A list read always
goes ahead of a list write, and each write waits in a 32-entry write queue
for a cycle without a read. A read whose word is still in the queue takes it
from there. A line brings at most one write and one read, and the LB's banks
move at most one line a cycle in and out together, so in any window the
queue grows only by the lines finished ahead of the lookup (nine in one
cycle, eight in the lookup queue and three in the lookup stage and
destination registers) and by the reads for the nine readers' lines in
progress, 29 words at most. The RTL asserts that it never overflows. A reader asks for its next line as it starts a line, eight reads
ahead, so a list read may wait up to six cycles behind the reads of other
lists without costing a beat, and the RTL asserts that none waits longer.

At 0.5 commands per cycle each half of the PCT takes 0.5 writes per cycle,
which leaves one read per cycle across the two halves for the waiting
snoops, twice their arrival rate, so a backlog left by a ``ring_snp_ready``
stall drains. The RT takes at most two accesses per line, at most 1.0 per
cycle at that rate, and its reads, for which readers wait, go first. A
command moves at most one line, so the LB takes 16 accesses per command,
8.0 beats per cycle across its eight banks at 0.5 commands per cycle, which
is every access the banks can make.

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

The lclk half cannot close its gate without lclk edges, so the mux also
watches lclk from the fclk side. A toggle flop on lclk is synchronized into
fclk, and lclk counts as stopped when it has not toggled for 15 fclk
cycles. While fclk is selected and lclk is stopped, the fclk side holds the
lclk-side enable cleared through its asynchronous clear. The hold is also
set at power-on, and it ends only after eight lclk edges, once the lclk-side
synchronizers carry the select. At power-on each half leaves its clear two
edges of its own clock after the power-on clear ends (section 2.6, rule 6),
so an lclk that starts late counts its eight edges only after those two.
A mode change follows two rules:

* A switch back to fabric mode drops the select at once when lclk has
  stopped, because the pclk side of the port's reset handshake needs pclk
  edges.
* A switch to link mode waits while the hold is set, so ``SWITCHING`` stays
  1 until lclk runs.

A stopped lclk must rest low. The gate's latch is open while its clock is
low and then takes the cleared enable. An lclk that parks high keeps the
latch closed and set, so pclk stays high and the port stays switching until
lclk falls, and the first low phase of pclk after that can be shorter than
the target.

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
     - port i's pclk logic, both its elastic buffers, its staging buffer and
       slot queues, and the top's lines and local-response queue of port i
     - port i's mux and error state, all registers, the top's other state
       and the other ports
     - port i counts as down while in reset (section 2.6, rule 1) and comes
       back as its ``PORT_CTRL`` says
   * - ``apb_rst_n`` alone
     - the APB interface and its synchronizers
     - every control register, mode, enable and mux
     - a request already passed to fclk completes, and its response is
       lost. A new access waits until that request's acknowledge has
       fallen, and the access in the first apb_clk cycle after the reset
       is then served with its own data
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

The top's units take the synchronized fabric reset through one more
register each, so that no reset net spans the die in one cycle. Every unit
of the top therefore leaves reset in the same cycle, one cycle after the
partitions. In that cycle ``ring_cmd_ready``, ``ring_lresp_ready`` and
``apb_pready`` stay low, and no partition output carries a slot, beat or
credit.

The ``valid`` and ``ready`` outputs of the ring-stop channels follow the
synchronized fabric reset alone, which takes effect a synchronizer delay
after ``fabric_rst_n`` falls. The logic behind them is not yet in reset in
those cycles. A command, local response or line beat that the ring-stop
offers then can be accepted and is lost in the reset, and a snoop, combined
response or beat that the unit offers then can be taken. Every such transfer
belongs to the traffic that the reset cuts off.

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
   * - SLVT cells
     - at most 25% of cells
     - at each level, clock cells included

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
the partition's south edge, and the top's port buffer and wire take up to
5% of the period. The partition's ``phy_`` ports therefore have 45% outside
and 55% inside. Its ``scan_`` ports have 55% outside in shift mode, the
top's 50% plus the same 5%.

Every ``fab_`` signal runs from a register in one level to a register in the
other, and the fclk cycle is split at the partition pin. Of the 1,000 ps,
the 30 ps setup uncertainty leaves 970 ps. The partition's constraints put
500 ps outside each ``fab_`` pin, so the partition keeps 470 ps for its pin
buffer, its logic and its register. The top's 500 ps hold the register
beside the slot (its clock-to-output or setup) and about 20 um of wire
through the register band.

Both levels time their inputs as driven by a ``BUFx4_ASAP7_75t_R`` and load
every output with 4 fF.

6. Floorplan
============

6.1 Partition outline
---------------------

The partition's outline follows from its first synthesis at ``EB_DEPTH`` 5
and the 58% utilization target. The synthesis counts are given in the
following table, against the estimate of the requirements.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - ``EB_DEPTH`` 5
     - ``EB_DEPTH`` 6
     - Plan
   * - Cells
     - 27,067
     - 28,814
     - 22,000
   * - Cell area
     - 4,440 um²
     - 4,678 um²
     -
   * - Over the plan
     - 23%
     - 31%
     -

Depth 5 comes nearer the plan, so ``EB_DEPTH`` is 5. Each further entry adds
257 flops to each of the two buffers. Most of the excess is structural for
ASAP7 and no setting removes it. Every ASAP7 flop (``DFFHQN``) has only an
inverted output, which brings about 2,500 inverters, and ABC adds about
1,100 buffers. The planned size is therefore about 27,000 cells, and nothing
is padded or cut to meet the old figure.

The placed area is derived from the synthesized area as follows.

1. The 8,041 flops become scan flops after the floorplan, each 0.073 um²
   larger, which adds 586 um².
2. Placement adds port buffers, repair buffers and taps, about 5% more.
3. The placed area is therefore about (4,440 + 586) x 1.05 = 5,300 um².

At 58% that needs 9,140 um² of core, which at 1:3 is 55.2 x 165.6 um. On the
site grid (0.054 x 0.27 um) the core is 1,020 sites by 621 rows, that is
55.08 x 167.67 um or 9,235 um². A pin band of 1.08 um on every side makes
the outline 57.24 x 169.83 um, with a height 2.97 times the width. The
placed runs of the partition put 5,200 to 5,357 um² into this core, a
placed utilization of 56.3% to 58.0%.

The last RTL round (section 10) moved the transmit queue's read mux into a
front register and the receive CRC ahead of the bypass, and the partition
fell to 25,983 cells and 4,270 um² at synthesis (run P-r3). Its placed
database then holds 4,858 um², 52.6% of that core, under the 55% to 61%
band of the floorplan check. The outline is derived again from the placed
area, at the same width so that the pins of the north and south edges keep
their places. At 58% the placed area needs 8,376 um² of core, that is 564
rows of 1,020 sites, 55.08 x 152.28 um or 8,388 um² (57.9%). With the pin
band the outline is 57.24 x 154.44 um, with a height 2.70 times the width.

6.2 Die and top band
--------------------

The die follows the data flow from the PHY in the south through the
partitions to the shared logic and the ring-stop in the north. Its width
comes from eight partition slots and its height from the bands stacked
above them. The floorplan as placed is given in the following table.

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
     - 2 x 10 + 8 x 57.24 + 7 x 10 = 547.92 um
   * - Die height
     - 6 um port-buffer strip, 154.44 um partition row, 65 um register band,
       84 um SRAM row with a 2 um halo above and below, 6 um band for the
       north pin buffers and the trunk root: 319.44 um
   * - SRAM row
     - the eight LB banks as four face-to-face pairs (pins inward, 30 um
       between the banks of a pair) at the centre, the PCT (two 256x64
       stacked, 84 um) on the west and the RT on the east, about 315 um wide
   * - Top logic
     - port-side registers, the scheduler, the combined-response unit, the
       rotator and the crossbar in the register band under the SRAM row and
       in the gaps of the row, and the ring-stop and APB logic beside the row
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

The pass-through runs about 139 um from the west edge to its first stage,
269 um between the stages and 139 um to the east edge. Each stage holds 544
registers, about 200 um² of cells in a 10 x 170 um channel, so the channels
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

6.4 Cell count
--------------

The requirements estimate the block at about 192,000 placed cells, from
22,000 in each partition and 16,000 in the top. The placed counts of
the latest layouts of the RTL of record are given in the following
table, without taps and fill.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Level
     - Estimate
     - Synthesized
     - Placed
     - Run
   * - Partition, each
     - 22,000
     - 25,955
     - 33,303
     - P20 after its ECO
   * - Top, own cells
     - 16,000
     - 73,756
     - 94,449
     - T47 after its tree step
   * - Block
     - 192,000
     - 281,396
     - 360,873
     - P20 and T47

The partition is larger than estimated because the elastic buffer is 5
entries deep rather than 4 (section 3.3), and because its routed count
rises from 27,884 to 33,303 through its ECO, whose repair reports 1,416
hold buffers, most of them on scan paths. The top's own logic is
almost four times the estimate. The line buffer and the scheduler hold
more than half of it (section 1), and the tree step's repair, clock tree
and hold cells add about 30,000 cells more. The top's synthesized count
is that of the RTL of record, counted by Yosys with its buffers (run
T47). The hold steps after the tree add 39 cells in run T47, and the
top's ECO added 2,013 in run T44.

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
queue and the line-buffer offer and bank data registers, with one gate
level per group near its root.

8. Verification
===============

8.1 Models
----------

A Python reference model of the whole unit gives the expected outcome of
every run. The protocol is model-checked with two Murphi models, described
with their results and limits in the document Protocol models. The message
model has three sockets, one passing traffic through, and two tags, with
commands, partial and combined responses, port error, disable, mode change
and late local responses. The pipeline model follows the combined-response
pipeline cycle by cycle with the PCT, RT, flop tables and queues. Both check
ownership, data, order and deadlock, and each counterexample becomes a case
of a testbench run.

The design differs from the models in two places. A pass-through socket in
the message model merges a passing response by tag alone. The RTL also
matches seq (section 3.1), which drops a stale response that the model lets
take the new local response. The pipeline model's line lookups share the
PCT with the allocations and wait for them. The RTL's lookups read per-tag
flops (section 3.6) and wait for nothing, and the allocations go first in
both, so the model's bound on the allocation queue still holds.

8.2 Testbench runs
------------------

The self-checking testbench of ``sfl_top`` drives eight far sockets and the
ring-stop from case files and checks every output against the model. In
every run, each own combined response must leave on exactly the ports that
the model names, those that were sent the command and are up at its merge,
and on no other. The runs are listed in the following table (plusarg
``+test=NAME``).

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
       rate and the loss of no slot, back-to-back lines into two link
       ports, a half-rate lclk on port 7 that runs out of line-buffer
       credits, a flit failing CRC among good ones into port 2 at an lclk of
       1.28 ns and into port 5 at 1.25 ns, each of which must put its port
       in error without a slot of it or of the flits after it being taken
       or counted, while the line beats that follow still land, until its
       ``ERR_CLEAR``, then an lclk of 700 ps that overruns every receive
       elastic buffer and must put each port in error
   * - ``modeswitch``
     - each port switched both ways under traffic, for the narrowest phase at
       each mux output and the latency bound on every command
   * - ``resets``
     - each reset alone in mid-traffic, and an access in the first cycle
       after it ends. Every port must read ``IDLE`` = 1 while still disabled
       after the fabric reset, and again after a link reset of its own taken
       once it had drained and been disabled, with no line through it
       between the reset and the read
   * - ``errors``
     - CRC errors on every port, each held until its own ``ERR_CLEAR``,
       error cleared with commands outstanding, stray and late responses,
       reserved local-response codes, a local response in the cycle of its
       passing response, the last answer one cycle before the timeout and
       the timeout itself, a line whose command failed CRC, a line that
       loses its last beat, slots whose valid bit is low with every other
       field set, and commands with an own tag, first one on each port in
       turn with a nonzero hop count and then one on every port in the same
       cycle with a zero hop count, none of which may be forwarded and each
       of which must add one to ``STRAY_COUNT``. Last, pairs of lines into
       port 0 that wait in its staging buffer together, the first with an
       idle cycle after each beat, after one or two lines that lost a beat
       to a failing flit or a line whose first beats fell in a link reset.
       Every whole line must reach the port of its command.
   * - ``portdrop``
     - a port going down before it answers, and commands issued while it is
       down, with and without ``FLUSHED``
   * - ``faults``
     - an exclusive read in fabric mode that port 6 answers SHARED before
       it fails CRC, with the failing flit long before the last answer and
       one cycle before, in and after it. The first three must merge RETRY
       with no combined response on port 6, and the last must merge SHARED
       and still send it on port 6 in the error state. Then combined
       responses with an own tag on every port, a disabled one included,
       none of which may reach ``ring_cresp`` or be forwarded and each of
       which must add one to ``STRAY_COUNT``, 24 strays a cycle for 24
       cycles, which must add exactly 576, a flood of 67,200 strays, which
       must leave it at 0xFFFF, and one stray that counts as one after a
       clear
   * - ``drain``
     - ``IDLE`` held low while a line or queue entry remains on the port,
       and a line held by a stopped lclk at the switch back to fabric mode,
       which must resend no beat, on ports 0 and 3 with the transmit
       buffer's write pointer at a different place in each
   * - ``burst``
     - bursts at the limit of the issue rule, overlapping own and forwarded
       combined responses on every port (DR-8) with the order and content
       of each forwarded response checked, queue depths and overflow reporting, a full
       issue-order queue under MODIFIED responses, a local command held by
       a full allocation queue, and snoops that wait for a stalled
       ring-stop and read the PCT. Then snoops held back by
       ``ring_snp_ready``, which must leave one a cycle once it rises, three
       lines waiting for the reader of port 4 and three for the ring-stop
       reader, each set of which must leave in 24 cycles, local commands
       after ``ISSUE_BURST`` is lowered on a full bucket, at most
       ``ISSUE_BURST`` + ceil(n / ``ISSUE_GAP``) of them in any n cycles,
       and 4,000 cycles at half a command a cycle, every command moving a
       line, with lines arriving on the ports in rotation, for which the
       run prints ``lb_beats_per_cycle``. Then a snoop whose command is in
       its PHY input register two to six cycles before ``ring_snp_ready``
       rises after a stall, which must leave with the
       two that waited through the stall in the first three cycles after
       the rise, remote commands with lines of both kinds under random
       stalls of ``ring_snp_ready``, and the same 4,000-cycle load with each
       ring-stop line in a shuffled beat order, whose figure is printed as
       well. Then three or six snoops that wait through a stall and one or
       two commands in their PHY input registers from four cycles before
       the rise to one cycle after it, whose snoops must all leave one a
       cycle from the rise. Then a remote UPGRADE every other cycle for
       380 cycles with ``ring_snp_ready`` low for 16 cycles, whose waiting
       snoops must leave one a cycle from the rise, every later snoop four
       cycles after its command. Then six snoops that wait through a stall
       while remote commands are allocated in the cycles of their reads,
       three in a row near the rise or one every other cycle from just
       before it, each command with an address of its own, which must also
       leave one a cycle from the rise, and nine snoops that wait through a
       stall while seven remote commands come back to back. Then 94 remote
       UPGRADEs within the admission rule of section 3.5, with commands 27
       to 43 in runs of three cycles each followed by an idle cycle, and
       ``ring_snp_ready`` low for 18 and then 20 cycles from 40 cycles
       after the first command, so that nine or ten snoops wait through
       the stall and the runs keep 26 snoops leaving back to back from the
       rise. In these last two, no snoop may be dropped or leave out of
       allocation order, and the backlog must leave one a cycle from the
       rise. Last, a load from 12 seeds, each given 480 cycles to settle
       before its 4,000-cycle window: in every 16 cycles one own read whose
       line arrives on a port, one remote command whose line the ring-stop
       supplies in a shuffled beat order and six whose lines arrive whole
       on another port drawn at random, with the remote commands on ports
       three apart. The run prints every seed's ``lb_beats_per_cycle`` and
       the lowest. In every phase that stalls ``ring_snp_ready``, a snoop
       is owed from four cycles after its command is in the PHY input
       register, and no earlier than one cycle after the snoop before it,
       and ``ring_snp_valid`` must be high in every cycle in which a snoop
       is owed and ``ring_snp_ready`` is high
   * - ``tagreuse``
     - a late partial response against a reused tag (seq check), and two
       tags taken in turn, each keeping its own issue number. With the own
       range moved, tag 00 is remote, and a line for it whose command
       failed CRC must be dropped after an earlier line for it has left.
       A line for a tag whose last remote command was an UPGRADE must be
       dropped, and lines that the ring-stop supplies in beat orders other
       than 0 to 7 must leave with each beat's own data. Then ring-stop
       lines in shuffled beat orders while no line arrives on a port, six
       spaced apart and then 320 at one every 8 cycles on the ports in turn,
       every beat of which must be taken in the cycle in which it is
       offered, and 4,000 cycles at half a command a cycle with every line
       arriving whole on one port and leaving on another, for which the run
       prints ``lb_beats_per_cycle``. Then 96 remote reads one every other
       cycle whose lines arrive whole on all eight ports at once from cycle
       60. Last, the rated load from 12 seeds, each given 480 cycles to
       settle before its 4,000-cycle window: eight remote reads in every 16
       cycles with hop count 0, on ports three apart, each line arriving
       whole in a shuffled beat order on another port drawn at random, from
       2 cycles after its command or behind that port's line before it.
       The run prints every seed's ``lb_beats_per_cycle`` and the lowest,
       and no list read of the RT may wait longer than section 3.6 allows.
       In all of these, every line must leave with its data and
       ``IRQ_STATUS`` bit 8 must stay clear.
   * - ``clockstart``
     - power-on with lclk stopped and the mux starting on fclk, an lclk
       that stops before the switch back to fabric mode, a switch to link
       mode that waits in ``SWITCHING`` on a stopped lclk and a switch back
       that completes without it, the same wait on port 4 ended by an lclk
       of 1.25 ns, and ``fabric_rst_n`` with ``link_rst_n5`` while port 5 is
       in link mode with lclk5 stopped, after which the port must come back
       on fclk without ``SWITCHING`` and carry traffic with lclk5 still
       stopped. Last, port 4 carries lines in link mode on an lclk of
       1.25 ns and, once drained and disabled, must read ``IDLE`` = 1
       within 1,600 fclk cycles, although every APB poll then falls at the
       same lclk phase.
   * - ``apb``
     - every register and field, W1C against new events, counters, access
       during and right after each reset, a write cut off by a one-cycle
       ``apb_rst_n`` with an access in the first apb_clk cycle after it,
       which must be served with its own data, and link mode in scan
       capture

The sign-off rules for the bench forbid reaching inside the unit, so the
clock-mux phase monitor cannot be bound in the bench that sign-off runs. It
is bound in a second build of the same bench (``make bench-phase``), which
repeats the runs ``modeswitch``, ``resets`` and ``clockstart``.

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
     - ``workload``, ``burst``, ``tagreuse``
     - >= 8.0
     - LB accesses per cycle. The ``burst`` and ``tagreuse`` runs measure
       it on 4,000 cycles of lines moved back to back at half a command a
       cycle, in the loads of section 8.2, and the lowest of all the
       figures is the one reported.
   * - ``link_flits_per_cycle``
     - ``linkrate``
     - >= 1.0
     - valid flits per lclk cycle, least over ports and directions
   * - ``min_mux_phase_ps``
     - ``modeswitch``, phase build
     - >= 450
     - narrowest clock phase at any mux output. The ``resets`` and
       ``clockstart`` runs of the phase build hold the same bound.

The RTL asserts that no SRAM sees two accesses in one cycle, and the
testbench fails on any such assertion.

8.4 Clock-mux switch test
-------------------------

In the phase build a monitor on each partition's ``pclk`` measures every
high and low phase at the mux output. For each port and switch direction it
keeps the narrowest phase of each level seen in a switch window. The window
opens when the port's ``MODE`` bit changes, by a write or by a fabric reset,
and closes at the fourth pclk edge after the mux reports the new clock on
(``fclk_on`` or ``lclk_on``). It therefore holds the last cycles of the old
clock, the handover and the first two cycles of the new clock. A ``MODE``
that the mux already rests on closes the window without a switch, as when
a switch that waits on a stopped lclk is undone. Each run of the build
prints one line for each port and direction, such as ``PHASE port 3
fabric_to_link high 500.0 low 500.0 switches 1``, or ``not seen`` where the
run made no such switch. ``make bench-phase`` fails unless the
``modeswitch`` run lists all sixteen with both phases at 450 ps or more.

In ``modeswitch`` each port is switched to link mode and back once, after it
has been disabled and reports ``IDLE`` (integration notes, section 4.4). Its
far end is not quiesced, so its PHY input still receives an empty flit every
cycle. The other seven ports carry steady traffic from about 30 cycles
before the ``MODE`` write until about 40 cycles after the switch has
completed. In every 16 cycles each of them receives a remote command with
its partial and combined responses, and the ring-stop issues one local
command. About half of the remote commands move a line. Each switch window,
16 to 18 fclk cycles long, sees between 98 and 109 valid slots on the PHY
inputs and outputs of those seven ports. The ``MODE`` write clears
``FLUSHED``, so a local command that merges during the switch is retried,
and the run gives these commands a RETRY local response so that their
outcome does not depend on the cycle of the merge. The bench runs the RTL
with ideal clocks and zero-delay cell models, so these figures check the
mux's sequencing. The pulse widths of the routed mux are those of sign-off
(integration notes, section 2.1).

The results of ``make bench-phase`` on the RTL of commit 9832407 are given in
the following table, in ps. The narrowest phase in every window is a half
period of fclk, so no phase at a handover is narrower than a phase of the
clocks themselves.

.. list-table::
   :header-rows: 1
   :widths: 10 22 18 18 12 20

   * - Port
     - Direction
     - Narrowest high
     - Narrowest low
     - Limit
     - Run
   * - 0
     - fabric to link
     - 500.0
     - 500.0
     - 450
     - ``modeswitch``
   * - 0
     - link to fabric
     - 500.0
     - 500.0
     - 450
     - ``modeswitch``
   * - 1
     - fabric to link
     - 500.0
     - 500.0
     - 450
     - ``modeswitch``
   * - 1
     - link to fabric
     - 500.0
     - 500.0
     - 450
     - ``modeswitch``
   * - 2
     - fabric to link
     - 500.0
     - 500.0
     - 450
     - ``modeswitch``
   * - 2
     - link to fabric
     - 500.0
     - 500.0
     - 450
     - ``modeswitch``
   * - 3
     - fabric to link
     - 500.0
     - 500.0
     - 450
     - ``modeswitch``
   * - 3
     - link to fabric
     - 500.0
     - 500.0
     - 450
     - ``modeswitch``
   * - 4
     - fabric to link
     - 500.0
     - 500.0
     - 450
     - ``modeswitch``
   * - 4
     - link to fabric
     - 500.0
     - 500.0
     - 450
     - ``modeswitch``
   * - 5
     - fabric to link
     - 500.0
     - 500.0
     - 450
     - ``modeswitch``
   * - 5
     - link to fabric
     - 500.0
     - 500.0
     - 450
     - ``modeswitch``
   * - 6
     - fabric to link
     - 500.0
     - 500.0
     - 450
     - ``modeswitch``
   * - 6
     - link to fabric
     - 500.0
     - 500.0
     - 450
     - ``modeswitch``
   * - 7
     - fabric to link
     - 500.0
     - 500.0
     - 450
     - ``modeswitch``
   * - 7
     - link to fabric
     - 500.0
     - 500.0
     - 450
     - ``modeswitch``

The ``resets`` and ``clockstart`` runs of the same build also switch ports
0, 4, 5 and 6, and the narrowest phase in each of their windows is
500.0 ps as well.

9. Open points
==============

No rule of this specification is open against the RTL. The three rules of
review findings SR-7 to SR-15 reached the top RTL after the freeze
(section 10), and the testbench run ``faults`` checks them.

10. RTL freeze
==============

The RTL of both levels was first frozen at commit 299c4a6, whose last
change made the ring-stop's four-beat read-data queue circular (run T33,
record top_18). A last round of changes followed, each answering a report,
a review finding or a failing bench run, and the RTL is frozen again at
commit ab40f25. From the freeze on, a change to the RTL needs such a
reason and names it in its commit. The changes of the last round are
listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Reason
     - Change
   * - Run T33: ring inputs into hundreds of endpoints and clock-gate
       enables (``ring_rdata_ready`` -564.6 ps, ``ring_wdata_valid``,
       ``ring_snp_ready``, ``ring_cresp_ready``, ``ring_lresp_tag``)
     - Every ring input reaches one register or a small fixed fan-out and
       no clock-gate enable. A ready is registered with the transfer that
       it accepts, and write-data beats reach the line buffer a cycle later.
   * - Run T33: ``ring_cmd_tag`` into the response tracker (-497.3 ps)
     - The tag is registered ahead of the lookup and the own-range compare.
   * - Run T33: ``u_sched/alloc_push`` (-325.7 ps)
     - Free entries of the allocation queue are written every cycle, so the
       pushes reach no clock-gate enable.
   * - Run T33: bank read data into ``fab_tx_data`` (-417 ps, 636 endpoints)
     - A transmit stage per port behind the read crossbar (section 2.4). The
       credit round trip becomes seven cycles (section 3.5).
   * - Run P13: ``u_tx/data_head`` into ``u_tx/flit_data`` and
       ``select_link`` into ``u_rx/beat_valid`` (-7.1 ps)
     - The oldest transmit beat waits in a register ahead of a ring of
       seven, and the receive CRC is checked on the PHY input register,
       ahead of the fabric-mode bypass.
   * - Run ``clockstart``: no IDLE at lclk 1.25 ns
     - The receive buffer's empty flag compares the pointers after the
       cycle's read (section 2.6, rule 2).
   * - Run ``faults``, findings SR-7 to SR-15
     - The merge cycle's port state decides the forced RETRY and the send
       set (section 2.6, rule 1), an own-tag combined response counts as a
       stray (section 2.5), and each cycle's strays are added to a
       saturating ``STRAY_COUNT`` without the 8-bit backlog.
   * - ``lb_beats_per_cycle`` below 8.0
     - The first round gives a bank first to a reader for which it is the
       only bank left.

Further rounds after the freeze changed the RTL for timing, and one
brought the line buffer, the APB interface, the snoop output stage, the
issue limiter and the open-line flag to sections 2.4, 2.6, 3.5, 3.6 and
4.4, each with a bench phase of section 8.2. A later round gave the
ring-stop writer a stage register, so that it takes one beat a cycle in
any beat order, and the snoop output stage two pushes a cycle, so that
snoops drain one a cycle after a stall, again each with a bench phase.
Each timing
change keeps every port and every architectural register cycle for cycle:
every signal common to the two RTLs traces the same in all twelve bench
runs, and assertions hold each added copy equal to the register that it
copies. The last change (run T43's read-data select) was checked by its
assertions in all twelve runs, with the burst case's new phase of own reads
under a stalled read-data channel; the traces were not compared for it.
The RTL of record is that of commit 9832407, and the timing changes are
listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Reason
     - Change
   * - Run T38: ``u_pct/u_alloc_queue/popped`` into ``u_rt/alloc_gen``
       (-171.9 ps)
     - The generation table is read at both candidates for the next
       allocation head, and the late select picks between the two results.
   * - Run T38: ``u_crl/local_tag`` into ``u_sched/tx_cmd_n`` (-124.9 ps)
     - The tracker's lookups read the tag from two copies of the local
       command register, one beside each table.
   * - Run T38: ``u_ring/lresp_gen`` into ``u_sched/late_count``
       (-89.1 ps), and run T39: ``u_ring/lresp_tag`` (-103.0 ps)
     - The ring-stop registers the local response's generation, tag and
       valid once more for each of the scheduler's eight queues.
   * - Run T38: ``u_lb/owner_next`` and ``u_lb/bank_free_q`` into the
       first grant round (-56.2 and -53.8 ps)
     - The written and free banks come from copies per group of three
       readers.
   * - Run T39: ``rst_rt`` into the tracker's tables (-89.4 ps)
     - Eight copies of the tracker's reset register, one per 32 entries.
   * - Run T39: clock-gate enables of the cresp and line queues (-142.6 and
       -100.2 ps)
     - Each queue's pop starts from registers of its own.
   * - Run T39: ``u_lb/beat_tag_q`` into ``u_lb/line_data_n_q`` (-64.4 ps)
     - Each write slot's own-range bit is formed from its own registers and
       picked after the tag compare.
   * - Run T39: ``ring_snp_tag`` and ``ring_snp_valid`` (-59.2 and
       -48.1 ps)
     - Both leave from registers of their own.
   * - Run T41: ``u_rt/seq_tag_q`` and ``u_rt/gen_tag_q`` into the
       tracker's lookups (-115.2 and -87.8 ps)
     - Each table is read by eighths, each from copies of the tag's bits of
       its own.
   * - Run T42: ``rst_ring_io`` into the output ``ring_wdata_ready``
       (-120.3 ps)
     - The port's ready leaves from a register of its own, loaded with the
       value that the write-data ready takes in the next cycle.
   * - Run T43: ``u_ring/rdata_taken_q`` into ``ring_rdata_beat`` at the
       tree step (-82.9 ps, through seven chained buffers)
     - The read-data offer takes its select from nine copies of the taken
       register, one for every 16 of its 139 bits.

The block outline is the die of section 6.2, 547.92 x 319.44 um. Its width
is eight partition outlines of 57.24 um with 10 um channels and edges, and
its height is the partition's 154.44 um (section 6.1, derived again for
this RTL at 58% placed utilization) under the 65 um register band, the
84 um SRAM row with its halos and the strips at both edges. At the first
freeze the partition was 57.24 x 169.83 um and the die 547.92 x 334.83 um,
and the partition reached 63.0% after its ECO (run P13).
