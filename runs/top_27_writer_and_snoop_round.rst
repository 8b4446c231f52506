Top run T47: the ring-stop writer and snoop round, to global route
=================================================================

Run T47 takes the top RTL of commit 9832407 from synthesis, with the flow
of commit f317fe6, on the die of 547.92 x 319.44 um. Its partition views
(``make port-views``) and the fclk insertion that its tree balances
against (``make top-port-latency``, 293.7 ps) come from partition run
P20's routed database before P20's ECO (record port_14), so that the tree
step could start while the ECO ran; the ECO adds hold cells on data paths
and leaves the partition's clock nets as they are. Every stage ran on six
threads, beside the partition's ECO and sign-off.

RTL round
---------

=====================================  ==========================================================
Defect (bench run, failure before)     Change
=====================================  ==========================================================
Ring-stop lines in shuffled beat       The writer stages each beat in a register and registers
orders written at about a beat every   its bank as the beat enters, so the wanted bank is known a
two cycles (``tagreuse``: ready low    cycle ahead in any order; ``top_ring``'s
in 2,143 of 4,703 offered cycles)      ``wdata_next_valid`` is gone (34fc70e)
A snoop allocated as a stall ends      The bypass applies while the output stage holds up to two
left one or two cycles late            snoops, counting one taken in the cycle before (34fc70e)
(``burst``, taken in 33 or 34)
A snoop allocated right after the      The output stage takes two pushes a cycle, the read first,
last waiting snoop's read left a       with its room counted before the transfer (9832407)
cycle late (``burst``, six variants)
=====================================  ==========================================================

All twelve bench runs pass, and so do ``make bench-phase`` (500 ps at
every port and direction) and ``make xcheck``. Top mutants: 30 of 30,
and 19 of 20 in control on commit 6c39e28, after four ``burst`` phases
were added for survivor 108 (a PCT read in an allocation's cycle). The
top's function sign-off (lock, design, bench, coverage) passes, with
99.59% of lines and 99.27% of branches; its note says the twelve runs
took 50 s on the loaded machine, over the 40 s that keeps gatesim and
mutants short. ``lb_beats_per_cycle``: 7.9837 in ``workload``, 7.9535 and
7.9470 in ``burst``, 7.9793 in ``tagreuse``.

Synthesis and placement
-----------------------

Synthesis gives 73,756 cells (T45: 73,074). The views of P20 are newer
than those the first placement read, so the tree step ran the floorplan
and placement again (25 minutes) before the tree. At placement, with
ideal clocks and placement estimates, fabric mode read -427.8 ps (TNS
-247,054 ps), led by the line buffer's reset ``rst_lb`` through its
buffer tree into ``u_lb/bank_free_again_q``.

Tree step
---------

The tree step took 64.7 minutes, and its repair reads, in the flow SDC::

    [INFO FLW-0966] before repair: setup WNS -526.1 ps, TNS -380806 ps, hold WNS -86.5 ps
    [INFO FLW-0966] after setup repair: setup WNS -149.2 ps, TNS -16060 ps, hold WNS -86.5 ps
    [INFO FLW-0966] after hold repair within setup slack: setup WNS -149.2 ps, TNS -16058 ps, hold WNS 10.0 ps
    [INFO FLW-0966] after the last repair: setup WNS -98.0 ps, TNS -1550 ps, hold WNS 10.0 ps

The hold passes then read -98.6 ps of setup in the fabric sign-off SDC
(TNS -1,545 ps), and added 2 hold cells in fabric mode and 37 in shift
mode. Clock gates split: 64, with 397 clones.

The worst path after the tree, timed on the tree step's database with
propagated clocks, runs from the line buffer's read requests
(``u_lb/request_q[2][6]``) through the readers' grant logic into the
enable of a clock gate inferred by synthesis (``u_lb/_44839_/ENA``,
-125.1 ps): the gate's clock arrives 169 ps before that of the launching
register, which costs the enable most of its cycle. T45's worst paths
were the APB status read and the own-tag range registers.

Global route
------------

Global routing started at 19:40, ran its 20 extra congestion iterations
and was in a second series of them (7 of 20) when it was stopped at
20:46 for the session's end, so it left no database and no figure. T45's global route of the previous RTL ended with no overflow
after 14 extra iterations.

Not run
-------

The global route's result, the detailed route, the top's ECO, sign-off of the top, ``make
views-top`` and the project's own checks (flat timing among them) have
not been run on T47.
