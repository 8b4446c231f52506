Top runs T12 and T13: size and timing of the top RTL
====================================================

Two rounds of RTL work went into the size and the fclk timing of the top.
Each change was judged by the flow's own synthesis (``make top-synth``
settings, logic cells without buffers and ties) and by OpenSTA on the
synthesized netlist in fabric mode at SS, with ideal clocks and the 5%
derate. Each round ended with one placement (``make top-synth
top-floorplan top-place top-timing``), run T12 for the first and T13 for
the second.

Size
----

The table below gives the logic cells of each unit at the start of the
first round, at its end (the RTL placed in T12 differs from it only in two
``top_lb`` changes) and at the end of the second round (run T13). The
locked ceiling is 48,000.

============================  ========  ========  ========
Unit                          Start     T12       T13
============================  ========  ========  ========
``u_lb``                      23,988    20,637    20,802
``u_sched``                   14,426    14,200    13,902
``u_crl``                     11,970     7,154     7,174
``u_pct`` (with its queues)   11,087     7,255     7,538
``u_rt``                       6,957     5,842     5,782
``u_ring`` (with its queues)   4,283     3,833     3,866
``u_mc``                       2,176     2,176     2,176
``u_apb``                      1,369     1,362     1,362
``sfl_top`` own logic             14        13        49
Total                         76,270    62,472    62,651
============================  ========  ========  ========

The first round took 13,798 cells out, most of them in ``top_crl``,
``top_pct`` and ``top_lb``. In the second, an epoch bit per
local-response entry replaces the 64 tag compares that checked, at
allocation, that the entry still holds the command. It saves 264 cells in
``u_sched`` against the same RTL without it. The reset and overflow
registers and the look-ahead of the snoop generation (below) add back 443
cells, so the total is unchanged within 0.3%. The top stays 14,651 cells over the
ceiling. The largest single block is the allocation queue, 3,922 cells
for nine writes of 58 bits a cycle into eight entries.

Snoop generation output
-----------------------

At the end of the first round the worst fclk path at synthesis ran from
the allocation-queue pointer through the 256-way generation mux of
``top_rt`` to the ring-stop output, which has half a cycle:

::

   ring_snp_gen (output)                 470.00  968.09 -498.09 (VIOLATED)
   ring_snp_op[1] (output)               470.00  610.33 -140.33 (VIOLATED)

The generation of the next allocation is now looked up one cycle ahead
and held in a register (``u_rt/alloc_gen``), with the toggles of the
present cycle applied, so no latency is added. The first version took the
next head from the queue's write slots, and the late valid of the local
command then led through the slot logic into the lookup:

::

   u_rt/alloc_gen$_DFF_P_/D (DFFHQNx1_ASAP7_75t_L)  953.93 1381.14 -427.20 (VIOLATED)

A local command never needs a generation, so the lookup now takes either
the entry that stays at the head or the first remote write, and the local
write stays out of it. The register path is at -125 ps, and
``ring_snp_gen`` at -137 ps, the same as the other snoop outputs. Those
now lead the list at -184 ps, from the queue head through the decision
between offering the snoop at once and queuing it.

Reset, overflow flags and bank match
------------------------------------

Run T12 placed the RTL of the first round. Its worst fclk endpoints were
the line-buffer SRAM addresses, the scheduler registers beside port 0 and
the forwarded-response overflow flag:

::

   u_lb/g_bank[1].u_sram/u_ram/addr_in[7] (fakeram_256x128)  920.00 1392.41 -472.41 (VIOLATED)
   u_sched/tx_lresp_q[0][12]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  926.99 1396.59 -469.60 (VIOLATED)
   u_crl/irq_event[12]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L)  946.46 1414.53 -468.07 (VIOLATED)

The scheduler paths carried about 600 ps of repeaters on the synchronous
fabric reset, one net from ``u_fabric_rst_sync`` to every register of the
top. That reset now passes one register stage per unit, and one per port
for the scheduler's receive, transmit and forwarding registers. All
sixteen copies are one stage deep, so every unit leaves reset in the same
cycle, one cycle after the synchronizer. The copies carry ``keep``,
because Yosys merges registers with equal inputs.

The overflow flags of the forwarded-response queues are registered beside
each queue, and those of the allocation, line and ring-stop queues before
they reach ``top_crl``. The checks in ``sfl_top`` now expect IRQ bits 8
and 12 two cycles after the loss.

The bank match of ``top_lb`` started from the receive registers beside
each port, which decide the banks that the partitions write. Those eight
bits are now registered as one word from the same inputs
(``owner_write``), and an assertion holds it equal to the old decode.
The match itself, two rounds over nine readers, is now the limit at
-108 ps, starting at the reader state.

Results
-------

The table below compares the two rounds. Synthesis figures are in fabric
mode. Link mode at synthesis stays at -696 ps in both, on ``phy_rx``
inputs timed through the partition view's fclk arcs (record top_03).

===========================  ============  ============
Figure                       T12 round     T13 round
===========================  ============  ============
Logic cells at synthesis     62,472        62,651
Synthesis fclk WNS           -498 ps       -184 ps
Synthesis TNS                -15.7 ns      -14.2 ns
Worst synthesis endpoint     ring_snp_gen  ring_snp_tag
Placed fclk WNS, fabric      -472 ps       -462 ps
Placed TNS, fabric           -762 ns       -229 ns
Placed fclk WNS, link        -722 ps       -722 ps
Placed scan_clk WNS, shift   +3,863 ps     +4,046 ps
Placed hold WNS              +12.1 ps      +11.9 ps
GPL overflow                 0.192         0.195
Standard-cell area, placed   11,501 um2    11,477 um2
===========================  ============  ============

The placed figures come from ``make top-timing`` on ``3_place.odb``, at SS
with placement parasitics. The area counts every standard cell except tap
cells, on the same database.

Placement T13
-------------

Run T13 took 25 minutes on four threads. Fabric TNS fell to a third, and
the scheduler, overflow and reset paths left the head of the list, which
now holds line-buffer addresses only:

::

   u_lb/g_bank[0].u_sram/u_ram/addr_in[1] (fakeram_256x128)  920.00 1381.92 -461.92 (VIOLATED)
   u_lb/g_bank[2].u_sram/u_ram/addr_in[2] (fakeram_256x128)  920.00 1373.87 -453.87 (VIOLATED)

The table below gives the worst placed endpoint outside ``u_lb``, by
unit, from a second timing session on the same database.

===========  ==========  ===========================================
Unit         Slack (ps)  Endpoint
===========  ==========  ===========================================
``u_crl``    -348        ``u_crl/late_now_q[3]``
``u_rt``     -221        ``u_rt/u_sram/u_ram/addr_in[4]``
``u_sched``  -181        ``u_sched/tx_lresp_q[0][14]``
``sfl_top``  -174        ``cresp_lost_q``
outputs      -172        ``ring_snp_addr[8]``
``u_pct``    -168        ``u_pct/u_alloc_queue/entry_q[2][12]``
===========  ==========  ===========================================

The worst line-buffer path starts at ``u_lb/rd_ready[5]`` and spends
about 1,000 ps in the two matching rounds and 270 ps in repeaters to the
SRAM pin. The match now starts from central registers, so what is left
is its own depth. Splitting the two rounds over two cycles is the next
step to try.

Behaviour
---------

The first round changed the following, as seen from the ports:

- The timeout counts for the head of the issue-order queue only, with one
  counter that restarts when the head changes.
- Every unit sees a port go down one cycle later, all in the same cycle.
- ``ring_cresp`` has one more cycle of latency, through a two-entry
  output stage.
- A transmit read of the line buffer needs two credits of its port, and
  the ring-stop data queue keeps one spare place.

In the second round the top leaves fabric reset one cycle later than
before, and later than the partitions, whose own synchronizers are
unchanged. In that cycle no partition output carries a slot, a beat or a
credit, because the receive path of a partition needs two cycles after
its own reset and its transmit queue is empty. The ``resets`` run covers
each reset alone in mid-traffic with this order. ``ring_cmd_ready``,
``ring_lresp_ready`` and ``apb_pready`` stay low for that cycle too. IRQ
bits 8 and 12 are set one cycle later after a queue overflow.

Not checked
-----------

The bench does not reach the case that the epoch bit guards: an
allocation request still queued when its port is flushed and its
local-response entry written again. Removing the guard passes all
eleven runs, so the assertion that compares it with the tag has not been
seen to fail. The look-ahead assertion in ``top_rt`` fails in
``workload`` and ``burst`` when the first remote write is left out of the
lookup. Equivalence, gate-level simulation and routing were not run.

Third round
-----------

A third round (commits e08fc70 and cfbaf06) went after the placed T13
paths and the size again, with the same measures: the flow's synthesis
and OpenSTA on the synthesized netlist at SS with the 5% derate and 30 ps
of uncertainty. The table below gives the cells of each unit as Yosys
counts them (buffers included), from the synthesis of the round's start
and of commit cfbaf06.

==============================  ========  ========
Unit                            Start     cfbaf06
==============================  ========  ========
``u_lb``                        23,385    22,274
``u_sched`` (with its queues)   15,881    14,634
``u_crl``                        8,030     7,952
``u_pct`` (with its queues)      8,504     7,879
``u_rt``                         6,493     5,794
``u_ring`` (with its queues)     4,199     3,735
``u_mc``                         2,176     1,088
``u_apb``                        1,535     1,535
Total (Yosys)                   70,298    64,586
signoff size check              --        57,587
==============================  ========  ========

signoff's size check counts the synthesized cells without buffers and
ties:

::

   fail cells: 57587 cells (at most 48000), buffers and ties aside; 32000 planned

The queues now shift, so each head comes from a register without a read
mux, and the pass-through's second stage holds the bus inverted, so that
neither stage needs an inverter behind the kit's QN-only flops. The
largest blocks left are the specification's own structures: the 9-push
allocation and line queues, 64 local-response entries each compared
against the local and the passing response, the 16-entry issue-order
queue read by every port, the 256-entry tag tables, and the line
buffer's write rotator and read crossbar (about 4,900 and 6,900 cells
with their buffers). Cutting further needs a change of the specification
(queue depths, push counts or search rules), which this round did not
make. The size stays open in ``signoff/pending``.

The paths of T13 changed as follows at synthesis, where T13's netlist gave
-184 ps on the snoop outputs:

==============================  ===============  ==========
Path                            T13              cfbaf06
==============================  ===============  ==========
``ring_snp_*`` outputs          -184 (synth)     +204
``u_rt`` SRAM address           -221 (placed)    +491
late count into ``u_crl``       -348 (placed)    +331
allocation queue entry          -168 (placed)    +202
line buffer, alone              -109 (synth)     +21.5
==============================  ===============  ==========

The snoop offer is decided a cycle ahead and the outputs start at
registers. The PCT registers a finished line's lookup before it reaches
the RT, so SRAM read data no longer steers the list decision, at one more
cycle per line. The scheduler registers its late count beside its
sources. In the line buffer every bank access is planned one cycle ahead
and made from a bank register, so the SRAM pins start at registers (96
ps arrival against 1,029), and a granted read reaches its port one cycle
later: the credit round trip is six cycles, with two of the eight credits
spare. The first matching round now uses the partitions' offered beats
of the same cycle, 864 ps deep at synthesis from ``port_lbw_valid``, so a
long wire from a partition output feeds the match. That is the path to
read first after placement. ``lb_beats_per_cycle`` rose from 7.89 to 7.92.
Two paths from ``ring_cmd_tag`` through the own-range compare stay at -34
and -2 ps at synthesis.
