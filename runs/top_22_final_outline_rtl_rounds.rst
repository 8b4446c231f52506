Top runs T39 to T42: the final outline and the timing rounds at the tree step
=============================================================================

Runs T39 to T42 place the top on the die of 547.92 x 319.44 um, with the
partition outline of 57.24 x 154.44 um, and judge each on the tree step's
database with the fabric sign-off SDC at SS (5% derates, 30 ps of
uncertainty, propagated clocks, placement parasitics, clock wires
estimated on M6). None of them was routed. Each stage ran on six
threads beside the partition's runs P17 and P18.

=====  =====================  ============================  ==============================
Run    Top RTL                Partition views               Change
=====  =====================  ============================  ==============================
T39    40ea1f3 (ab40f25)      P17 ``4_cts.odb``             final outline, scan chain ends
T40    c6990ce                P17 routed, after its ECO     first timing round, scan flops
                                                            open to sizing; stopped
T41    8ad6ffd                P17 routed, after its ECO     second timing round, control
                                                            tree
T42    a5d49a6                P18 routed, after its shift   third timing round
                              round
=====  =====================  ============================  ==============================

T41's hold passes and the path reports below read P18's views, written
after its ECO; P17's and P18's partition RTL is the same.

Scan chain ends
---------------

T38's chain 35 ran from ``u_mc/stage2_data[9]`` through 16 buffers (about
500 ps) to ``scan_out[35]``, and the partitions' scan outputs arrived 587
to 671 ps after their fclk pin, because each chain ended wherever its
walk through the largest clock branch ended. Each chain now ends at that
branch's flop nearest its ``scan_out`` pin (commit fb622d8). The
partition's scan-output arcs fell to 396 to 444 ps on P17's tree, and no
scan output is among T41's groups below -40 ps. Three of the top's four
chains still end 164 to 343 um from their pins, since the main branch has
no flop nearer.

Control inputs
--------------

On T39's placement ``scan_mode`` had no port buffer (``buffer_ports``
skips inputs under case analysis, and ``repair_design`` leaves their
nets alone) and reached the eight partition pins, 27.9 fF each in their
views, and the clock-mux selects on one net::

    u_fclk_mux/u_select/A                 320.00 10366.00 -10046.00 (VIOLATED)
    u_fabric_rst_sync/_0_/B               320.00 5943.45 -5623.45 (VIOLATED)
    rst_apb$_DFF_P_/D                     320.00 1593.64 -1273.64 (VIOLATED)

A stage ahead of the clock tree (``top_control_tree.tcl``, commit
b209265) now gives each such input a buffer at its pin and its loads, in
pairs by location, a buffer each, fed by repeaters every 100 um. On T39's
placement that took the slew misses from 134 to 125, none over 47 ps;
T41 built 31 buffers. The rest are left to the tree step's repair, and no
electrical check was run on T41.

Scan flop sizing
----------------

Several start groups of T39 began at an SDFHx1 driving 18 to 22 fF (157
to 177 ps from clock to QN at 240 to 288 ps of slew), because
``TOP_DONT_USE`` bars every scan flop from repair. T40 opened SDFHx2 to
SDFHx4 to repair. Its global placement then stalled in the first
timing-driven ``repair_design``, with no progress after more than 20
minutes at "Remaining 77020", where T39's whole global placement took
5 min 54 s, so T40 was stopped and the change taken back. T41 ran with the
old list.

Timing rounds
-------------

The following table gives the worst start groups of each run in the
fabric SDC, before the hold pass (slack in ps, endpoints in brackets).
T42's groups below -40 ps are ``rst_ring_io`` into the output
``ring_wdata_ready`` (-120.3 ps, 2 endpoints), which the last round
left for lack of time, and ``u_crl/head_q`` (-55.6 ps, 6); its TNS is
-889 ps.
The RTL changes that followed each run are listed in section 10 of the
specification; every signal common to two consecutive RTLs traces the
same in all twelve bench runs.

==========================================  ===============  ===============  ===============
Start group                                 T38              T39              T41
==========================================  ===============  ===============  ===============
``u_pct/u_alloc_queue/popped``              -171.9           -144.5 (1)       --
``u_crl/local_tag``                         -124.9           -137.7 (31)      --
``u_lb/owner_next``                         -56.2            -147.7 (64)      --
``u_ring/u_cresp_queue/head_valid``         --               -142.6 (83)      --
``u_ring/lresp_tag``, ``lresp_gen``         -89.1            -103.0 (4)       --
``u_pct/u_alloc_queue/entry_q[*][50]``      --               -100.2 (10)      --
``rst_rt``                                  --               -89.4 (63)       --
``u_lb/bank_free_q``                        -53.8            -65.4 (47)       --
``u_rt/seq_tag_q``                          --               --               -115.2
``u_rt/gen_tag_q``                          --               --               -87.8
``rst_ring_io`` into ``ring_wdata_ready``   --               --               -78.0
``u_ring/rdata_taken_q`` into read data     --               --               -72.8
``u_sched/alloc_first_tag``                 --               --               -66.7
==========================================  ===============  ===============  ===============

A dash means that the group was not among the run's worst or did not
exist. T41 has five groups below -40 ps, T39 had over a dozen, and T42
two. In each of
T41's five a register reaches a 256-entry lookup or a 128-bit output mux
through a chain of 10 to 17 buffers that the placement repair built,
about 22 ps a stage.

Figures
-------

The following table gives each run's figures at the end of the tree
step.

================================  ===================  ===================  ===================
Figure                            T39                  T41                  T42
================================  ===================  ===================  ===================
Flow SDC, setup                   -147.7 ps            -115.2 ps            -105.4 ps
Flow SDC, TNS                     -19,056 ps           -3,448 ps            -522 ps
Fabric SDC, setup                 -147.7 ps            -115.2 ps            -120.3 ps
Fabric SDC, TNS                   -19,056 ps           -3,992 ps            -889 ps
Partition fclk pins               199.3 to 200.4 ps    199.0 to 200.4 ps    224.6 to 301.8 ps
Top registers, fclk               450.0 to 538.6 ps    443.3 to 542.0 ps    457.2 to 573.6 ps
Partition registers (target)      496.9 ps             498.5 ps             540.0 ps
Balance buffers                   0                    0                    0
Hold, fabric, after hold pass     +10.0 ps             +10.0 ps             +10.0 ps
Hold, link, after hold pass       +10.0 ps             +10.0 ps             +10.0 ps
Hold, shift, after shift repair   not run              +10.1 ps             not run
Setup, shift                      --                   +601.7 ps            --
================================  ===================  ===================  ===================

T42's trunk reached ports 2 to 5 at about 301 ps and ports 0, 1, 6 and 7
at about 225 ps, against 200 ps on every port in T41 and the trunk's
budget of 230 ps; the cause has not been read. Its hold pass cost 68 ps
of fabric TNS (-889 to -957 ps) and nothing of WNS.

The link-mode hold figures leave out the PHY receive inputs, as the
pending row ``sfl_top:slack:hold/link/*`` states (-139.2 ps on T39,
-146.6 ps on T41 and -118.8 ps on T42 with them). Shift mode on T41 read -126.8 ps of hold at
``u_apb/req`` before ``make top-shift-hold``, which repaired it at no
setup cost.

Not run
-------

Global and detailed routing, the ECO, sign-off, the power grid's drop and
the clock slew and port skew checks were not run on any of these runs.
Detailed routing waits until the tree step's database is within about
5% of the period in setup; T42 reads -120.3 ps on two endpoints and
-55.6 ps next.
