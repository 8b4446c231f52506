Top run T45: the RTL round for the defects at the pins
=====================================================

Run T45 takes the top RTL of commit 35151ac from synthesis, with the
flow of commit 3a33b94, on the die of 547.92 x 319.44 um and with the
views and GDS of partition run P19 after its ECO (record port_13). The
build folder was empty, so the partition was rebuilt first. Every stage
ran on six threads except the detailed route, which ran on fourteen, and
the machine carried the partition's sign-off during placement and the
first half of the tree step.

RTL round
---------

The RTL of record 32b866d had seven defects at the pins, each now with a
bench phase that fails on it (commit 466064a) and a change at its cause
(commit 35151ac).

=====================================  ==========================================================
Defect (bench run, failure before)     Change
=====================================  ==========================================================
Ring-stop lines in other beat orders   Beat j goes into bank (j + r) mod 8; the writer aims at
written into the wrong banks           the bank of the next beat index, so ascending and wrapped
(``tagreuse``, assertion in top_lb)    orders keep one beat per cycle
Lines lost after a line that lost a    A port's older tracked line is released eight cycles
beat (``errors``, assertion)           after a newer line's first beat
A new APB access completed by an       A reset of apb_clk alone no longer cuts the request
abandoned access's acknowledge         handshake; an abandoned request completes without
(``apb``, read 014 gave 1bcd and 6f)   ``apb_pready``
Idle cycle between a reader's lines    Each reader holds its next line (24 beats in 24 cycles)
(``burst``, 24 beats in 26 cycles)
Snoops drained two in three cycles     The snoop output stage has four places, its room
after a stall (``burst``)              counted from registers
A lowered ``ISSUE_BURST`` kept its     The bucket is brought down to the new burst at once
tokens (``burst``, 3 in 5 cycles)
A remote UPGRADE opened a line         The open-line flag is written open only for commands
(``tagreuse``, port 2 got tag 41)      that move a line
=====================================  ==========================================================

All twelve bench runs pass, and so do ``make bench-phase`` (500 ps at
every port and direction) and ``make xcheck``. Mutants: 30 of 30 of the
full draw and 19 of 20 of the control draw are caught. The survivor
inverts a constant in the logic of ``u_lb.wt_count_q`` at the reset of a
port's tracked lines. The count of an inactive line is loaded again at
the line's first beat, so no output can show the change, as far as could
be reasoned; signoff did not try to prove it. A bench phase that reads
IDLE on every port after a fabric reset and after a link reset (commit
0aed73a) was added for it. It fails with 16 errors on a copy of the RTL
with that constant inverted by hand, but signoff's next draw still
reports the survivor, so signoff's change is not the hand-made one.

``lb_beats_per_cycle`` rose from 7.9427 to 7.9863 in the ``workload``
run. The ``burst`` run now measures it also on 4,000 cycles of lines
moved back to back at half a command a cycle, 7.9550 (7.9080 before).

Tree step
---------

The tree step's repair reads, in the flow SDC::

    [INFO FLW-0966] before repair: setup WNS -431.3 ps, TNS -180807 ps, hold WNS -74.1 ps
    [INFO FLW-0966] after setup repair: setup WNS -106.0 ps, TNS -6886 ps, hold WNS -74.1 ps
    [INFO FLW-0966] after hold repair within setup slack: setup WNS -106.0 ps, TNS -6883 ps, hold WNS 10.0 ps
    [INFO FLW-0966] after the last repair: setup WNS -60.6 ps, TNS -371 ps, hold WNS 5.8 ps

Before its repair the placed database's worst fabric paths (ideal clocks,
placement estimates) were ``u_pct/u_line_queue/head_valid`` through the
line buffer's idle term into the status read register ``u_apb/rdata[0]``
(-357.7 ps), and the own-tag range registers ``u_lb/own_tag_base`` and
``own_tag_limit`` (-283.9 ps at ``own_tag_base[6]/D``). The status path
now also carries the readers' held lines.

The hold passes and the shift-mode hold step then read::

    [INFO FLW-0966] fabric mode before hold repair: setup WNS -61.2 ps, TNS -653 ps, hold WNS 3.3 ps
    [INFO RSZ-0032] Inserted 108 hold buffers.
    [INFO FLW-0966] link mode without the PHY receive inputs: setup WNS -61.2 ps, TNS -653 ps, hold WNS 10.0 ps
    [INFO FLW-0970] shift mode before repair: setup WNS 607.7 ps, hold WNS -127.1 ps, hold TNS -487.6 ps
    [INFO RSZ-0032] Inserted 534 hold buffers.
    [INFO FLW-0970] shift mode after repair: setup WNS 607.7 ps, hold WNS 10.0 ps, hold TNS 0.0 ps

The following table compares the tree step with T44's.

=====================================  ===================  ===================
Figure                                 T44                  T45
=====================================  ===================  ===================
Setup, flow SDC                        -47.9 ps, -257 ps    -60.6 ps, -371 ps
Setup, fabric sign-off SDC             -47.9 ps, -984 ps    -61.2 ps, -653 ps
Clock gates split / clones             61 / 392             66 / 406
Leaf delay buffers                     1,040                1,176
Top registers, fclk                    430.2 to 493.7 ps    431.2 to 489.8 ps
Top registers, mean                    463.6 ps             465.5 ps
Partition fclk pins                    199.0 to 200.2 ps    199.4 to 200.3 ps
Fabric / shift hold buffers            164 / 500            108 / 534
Cells at the tree step, taps aside     91,735               93,163
Tree step time                         22.4 min             67.5 min
=====================================  ===================  ===================

The tree step took three times as long as T44's, most of it in the
setup repair's passes, on a machine that also ran the partition's
sign-off for its first 17 minutes. Placement took 23 minutes (T44: 7.1),
with the same load. The hold steps take the top to 93,805 cells.

Global route
------------

Global routing ended with no overflow after 14 extra iterations,
2,297,307 um of wire, in 1,124 s for the routing itself and 29 minutes for
the whole step (T44: 10 iterations, 2,240,082 um, 591 s). No timing was
read at global route for this run.

Detailed route
--------------

The detailed route ran on fourteen threads. Its first pass took about
55 minutes at 32 GB and left 45,379 violations (T44: 43,872), the second left 10,207 (T44:
9,948), and the route was stopped in its third pass, before it could end.
T45 therefore has no routed database.

Not run
-------

Sign-off of the top, the top's ECO, ``make views-top`` and the project's
own checks (flat timing among them, now with the partition's exceptions
from ``constraints/sfl_port_exceptions.sdc``) need the routed database
and have not been run on T45. Before the layout, early sign-off of T45's
synthesized netlist passed its exceptions, constrained and sdc checks,
and a flat link-mode session on that netlist and P19's ECO netlist ran to
its verdict with the new exception file (ideal wires, no tree, so its
slack means nothing).
