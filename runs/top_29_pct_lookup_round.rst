Top runs T48 to T51: the PCT and RT round
=========================================

Run T48 built the top from the RTL of commit de6beba, which lets the
PCT's line lookup and waiting snoops read in any cycle and the RT's list
reads go ahead of its list writes (specification, section 3.6), on
P20's ECO views and GDS, with the flow of commit 2244d82. It was stopped
in its tree step, and so were T49 and T50, each on a mend of the path
that stopped the run before it. Run T51 builds the RTL of commit 57725aa.

Synthesis
---------

Yosys counts 79,423 cells for T48 against 73,756 for T47: the arrival
port of each remote tag now stands in 768 flops beside the open-line
flags, with their write enables and read multiplexers, and the PCT has a
4-entry copy queue and the RT a 4-entry write queue.

Placement and the repair_design margins
---------------------------------------

Commit 2244d82 gives every repair_design of the top a margin of 25% on
slew and 20% on capacitance, from T47's final database (``make
top-rc-compare``): the extracted wire capacitance of 2,256 sampled nets
was 1.20 times the placement estimate for nets of 3 to 30 fF, and 2,910
pins read over the 320 ps slew limit at SS after extraction (median
351 ps) against 26 on the estimate. Placement's repair then found more to
do than on T47::

    T47  [INFO RSZ-0038] Inserted 12163 buffers in 3956 nets.
    T48  [INFO RSZ-0038] Inserted 19162 buffers in 5462 nets.

The lookup's tables
-------------------

Placement estimates on T48's placed database read -882.3 ps into
``u_pct/lookup_port_q[0]`` and -745.7 ps into ``u_pct/open_seen_q``, each
through a chain of about 40 wire and slew buffers on the line queue's head
register ``u_pct/u_line_queue/entry_q[0][0]``, which selected among the
1,024 flops of the two tables. On T47, with the flag table alone, the same
start point read -180.0 ps into ``open_seen_q``. The tree step's repair
began at -944.9 ps (TNS -305.6 ns) and still stood at -461.1 ps on
``u_pct/lookup_port_q[2]`` after 890 iterations, when T48 was stopped::

    [INFO FLW-0966] before repair: setup WNS -944.9 ps, TNS -305642 ps, hold WNS -76.3 ps

Commit 8fa5e6d registers the head's record once before the lookup, with a
copy of the tag's low bits for each 32 entries and one copy of the high
bits that picks the group, as the RT's generation table does, and writes
both tables one cycle after the allocation from registers with a tag copy
per group. Lines reach the RT one cycle later; the bench passes and the
line-buffer figures move by less than 0.01.

A lost half hour
----------------

T48's tree step first placed the top again from synthesis: the RTL files'
modification times had been refreshed by a copy of unchanged content, and
the flow's make took the results as stale. That run was stopped in its
global placement, and the tree step started again from the first
placement with ``TOP_KEEP``, which holds the results named in it as
current.

Results
-------

=======  ============================  ==================================
Run      Stage reached                 Worst setup (flow SDC, estimated)
=======  ============================  ==================================
T47      routed (record top_28)        -98.0 ps at the tree step
T48      tree step, stopped in repair  -461.1 ps after 890 iterations
=======  ============================  ==================================

Runs T49 and T50
----------------

T49 (commit 8fa5e6d) took one copy of the tag's low bits for each 32
tags. Placement estimates still read -443.9 ps into
``u_pct/lookup_port_q[0]``, from ``u_pct/stage_low_q[36]`` through 30
buffers, and T49 was stopped in its tree step. T50 (commit 2b5f9b6)
copied the low bits for each block of 8 tags and read in three levels,
and placement still read -443.5 ps, from ``u_pct/stage_low_q[94]``. Its
synthesized netlist showed why: the unpacked arrival-port array had been
inferred as a memory, and its 32 read ports came out on one address
decoder driven by block 31's copy, which had 750 sinks behind 84 buffers
while the other copies drove a few loads each. Commit 57725aa declares
the table as a packed vector; a Yosys run of ``top_pct`` alone then
leaves no memory for it and one multiplexer per block.

=======  ============================  ==================================
Run      Stage reached                 Worst setup (flow SDC, estimated)
=======  ============================  ==================================
T49      tree step, stopped            -443.9 ps at placement
T50      tree step, stopped            -443.5 ps at placement
=======  ============================  ==================================

Run T51
-------

T51 builds the RTL of commit 57725aa with the flow of commit c86e683 on
P20's views. Yosys counts 80,516 cells. At placement the lookup's table
read now meets with +186.8 ps (``u_pct/lookup_port_q[1]``), and the worst
path through the PCT is the snoop offer to ``ring_snp_addr`` at
-254.4 ps, against -379.3 ps into ``u_pct/snoop_direct_q`` on T47's
placed database (ideal clocks, placement estimates, both). The tree
step::

    [INFO FLW-0966] before repair: setup WNS -378.3 ps, TNS -142204 ps, hold WNS -75.5 ps
    [INFO FLW-0966] after setup repair: setup WNS -169.2 ps, TNS -7291 ps, hold WNS -72.6 ps
    [INFO FLW-0966] after the last repair: setup WNS -86.2 ps, TNS -938 ps, hold WNS -31.4 ps

T47 had read -526.1 ps before its repair and -98.0 ps (TNS -1,550 ps)
after it. The worst of T51's 45 failing endpoints is ``u_rt/alloc_gen``,
the generation looked up for the next allocation. The fclk trunk reaches
the partition pins in 199.4 to 200.5 ps, and the top's 15,304 registers
in 450.7 to 506.2 ps (mean 481.1 ps). The hold passes then read, in the
sign-off SDCs::

    [INFO FLW-0966] fabric mode after hold repair: setup WNS -86.2 ps, TNS -1551 ps, hold WNS 10.0 ps
    [INFO FLW-0966] link mode after hold repair: setup WNS -86.2 ps, TNS -1551 ps, hold WNS 10.0 ps
    [INFO FLW-0970] shift mode after repair: setup WNS 613.4 ps, hold WNS 10.0 ps, hold TNS 0.0 ps

Link-mode hold leaves out the PHY receive inputs (-154.1 ps before the
pass), as in every earlier run (the ``tool:`` row of ``signoff/pending``).

The global route, with the trunk's rule held back as in T47, ended with
no overflow after 12 extra iterations, in 40 minutes (T47: 13 and 37
minutes), and the antenna check after it found no violation::

    Total         18690257       3658238           19.57%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 2355746 um
    [INFO GRT-0014] Routed nets: 114969

T51 stops there for now: its detailed route, final step, ECO, sign-off,
own checks and hand-off views have not been run.
