Top runs T52 and T53: the snoop and list-read queues
=====================================================

Runs T52 and T53 build the top on the views of run P21 (record port_15)
with the flow of commit c86e683, unchanged since run T51, from an empty
build folder. Both carry the RTL that lets a waiting snoop and a list
read go in every cycle under the admission rule (specification, sections
3.5 and 3.6): the PCT's copy queue holds 16 words, since under the rule
the cycles with a remote allocation outnumber the others by at most 12 in
any window, and the RT's list reads always go ahead of its link writes,
which wait in a queue of 32 words.

Run T52
-------

T52 builds the RTL of commit de9403c, in which both queues were shift
registers with their entries written behind the count. Yosys counts
87,222 cells (T51: 80,516). At placement, with ideal clocks and
placement estimates, the PCT's copy-queue entries read -606.4 ps and the
RT's forwarded read data -293.7 ps::

    Startpoint: u_pct/u_snoop_queue/entry_q[0][5]$_DFFE_PP_
    Endpoint: u_pct/copy_data_q[12][38]$_DFFE_PP_
         2    7.3   98.8   95.9   95.9 ^ u_pct/u_snoop_queue/entry_q[0][5]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
         1    0.7   13.1   35.4  313.6 v u_pct/_12853_/Y (XNOR2x2_ASAP7_75t_SL)
        30   28.8  121.5   69.4  647.0 v u_pct/_12877_/Y (AND2x2_ASAP7_75t_SL)
        12   14.5   69.1   66.5  858.7 v u_pct/_17500_/Y (OA211x2_ASAP7_75t_SL)
        15   15.3   24.0   42.8 1308.6 v u_pct/load_slew58527/Y (BUFx12f_ASAP7_75t_R)
                            -565.7   slack (VIOLATED)

Every entry's enable waited for the copy write, which waited for the
search of the copy queue for the waiting snoop's tag, and then reached
all 752 flops of the queue through a chain of twelve buffers. The RT's
write queue had the same shape (608 flops behind the list-read
decision). T52 was stopped in its tree step.

Commit e0dd458 makes both queues rings: an entry is written from the
registered tail pointer, the SRAM write takes the head entry, and a live
flag marks the newest word of each tag or address. The PCT now reads the
high half in every cycle with a remote allocation and a waiting snoop,
and a live copy-queue word of the read tag replaces the SRAM's data in
the cycle after the read; the RT searches its queue for the word read in
the cycle before. Neither search reaches a decision any more. Commit
2c48c73 asserts the two facts that the later search rests on: the
allocation in the cycle of a high-half read is of another tag, and the
link write in the cycle of a list read is to another word.

Run T53
-------

T53 builds the RTL of commit 2c48c73. Yosys counts 85,604 cells, and
placement's repair inserted 13,544 buffers in 4,179 nets. At placement
the worst paths through the PCT and the RT are no longer in the queues:
``u_pct/snoop_direct_q`` at -295.0 ps, from the allocation queue's head
through the snoop queue's next count (T47 read -379.3 ps at the same
endpoint), and ``u_rt/seq_high_q[155]`` at -313.9 ps, from
``u_crl/issue_full`` through the issue valid into the issue-number
table. The worst of all is the line buffer's reset ``rst_lb`` through its
buffer tree into ``u_lb/write_after_q`` (-441.7 ps), as in T47.

The tree step took 45 minutes, and its repair reads, in the flow SDC::

    [INFO FLW-0966] before repair: setup WNS -462.2 ps, TNS -325057 ps, hold WNS -72.3 ps
    [INFO FLW-0966] after setup repair: setup WNS -226.7 ps, TNS -41148 ps, hold WNS -72.3 ps
    [INFO FLW-0966] after hold repair within setup slack: setup WNS -226.7 ps, TNS -41174 ps, hold WNS 10.0 ps
    [INFO FLW-0966] after the last repair: setup WNS -90.9 ps, TNS -3063 ps, hold WNS -33.7 ps

T51 had read -378.3 ps before its repair and -86.2 ps (TNS -938 ps, 45
endpoints) after it. During the first repair the worst endpoint stood at
-259.4 ps for over 500 iterations on the enable of a clock gate in the
line buffer (``u_lb/_45233_/ENA``), reached from ``rst_lb`` through its
buffer tree, and the last repair ended on 132 failing endpoints, the
worst ``u_sched/tx_cmd_n[4][10]`` (-90.9 ps), after ``ring_snp_addr[20]``
had stood at -113.7 ps for most of it. The fclk trunk reaches the
partition pins in 199.1 to 200.2 ps, and the top's 16,427 registers in
455.7 to 516.8 ps (mean 482.9 ps).
Taps aside, the top holds 115,235 cells after the tree step (T51:
108,376). The hold passes then read, in the sign-off SDCs::

    [INFO FLW-0966] fabric mode after hold repair: setup WNS -90.8 ps, TNS -3338 ps, hold WNS 10.0 ps
    [INFO FLW-0966] link mode after hold repair: setup WNS -90.8 ps, TNS -3338 ps, hold WNS 10.0 ps
    [INFO FLW-0970] shift mode after repair: setup WNS 506.6 ps, hold WNS 10.0 ps, hold TNS 0.0 ps

Link-mode hold leaves out the PHY receive inputs (-154.1 ps before the
pass), as in every earlier run (the ``tool:`` row of ``signoff/pending``).
``runs/sfl_top_place.png`` shows T53's tree-step database.

Read again on the tree step's database with propagated clocks and
placement estimates, the failing endpoints fall into four groups: the
scheduler's transmit command registers (``u_sched/tx_cmd_n[4][10]``),
the enables of the line buffer's clock gates behind ``rst_lb``
(``u_lb/_45216_/ENA``), the ring-stop's read-data queue
(``u_ring/u_rdata_queue/entry_q[2]``), and the snoop offer on
``ring_snp_addr`` and ``ring_snp_op``. None of them runs through the PCT's
copy queue or the RT's write queue.

Global route
------------

The global route, with the trunk's rule held back as in T47 and T51,
ended with no overflow after 13 extra iterations, in 17.5 minutes (T51:
12 and 40 minutes), and the antenna check after it found no violation::

    Total         18685068       3757030           20.11%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 2431230 um
    [INFO GRT-0014] Routed nets: 121780

Detailed route
--------------

The detailed route ran on fourteen threads in 100 minutes, at 38.7 GB at
its peak, and ended with no violation after 14 passes, with 2,170,252 um
of wire and 1,561,829 vias; the antenna check after it found no
violation. The passes read::

    [INFO DRT-0199]   Number of violations = 53122.
    [INFO DRT-0199]   Number of violations = 11719.
    [INFO DRT-0199]   Number of violations = 10022.
    [INFO DRT-0199]   Number of violations = 1014.
    [INFO DRT-0199]   Number of violations = 159.
    [INFO DRT-0199]   Number of violations = 86.
    ...
    [INFO DRT-0199]   Number of violations = 0.

T47's route had taken 3 hours 16 minutes for the same count of passes,
with 55 and 58 minutes for its first two (T53: 26 and 31). The final
step wrote ``6_final.odb``, its GDS with the partitions merged and its
SPEF in 13 minutes. ``runs/sfl_top_route.png`` shows T53's final
database (``make top-route-image``).

The top's ECO (``make top-eco``) then started on the final database with
its extracted parasitics. Before its repair, its session (flow SDC, both
corners) read::

    worst slack max -236.91
    worst slack min -23.85
    [INFO RSZ-0034] Found 1234 slew violations.
    [INFO RSZ-0036] Found 7 capacitance violations.
    [INFO RSZ-0046] Found 889 endpoints with hold violations.
    [INFO RSZ-0094] Found 903 endpoints with setup violations.

After its slew and hold repair, the setup repair began at -150.9 ps on
``u_apb/rdata[0]`` (TNS -33.8 ns). T47, the last routed top before it,
had read 2,910 slew pins at SS in sign-off's STA reports. The ECO was
still running when the session closed, so it left no result, and
sign-off, ``make own-checks`` and ``make views-top`` were not run on T53.
