Top run T43: the RTL of record routed and signed off without its ECO
====================================================================

Run T43 takes the top RTL of commit 48132ab from synthesis on the die of
547.92 x 319.44 um, with the partition views of run P18 after both of
its ECO rounds (``port_latency.tcl`` 276.3 ps) and P18's final GDS. Every
stage ran on six threads except the detailed route, which ran on
fourteen.

Changes since T42
-----------------

The RTL change is one register. ``ring_wdata_ready`` was
``wdata_ready``, which also enables the 139 bits of the write-data input
register, and T42 read -120.3 ps from ``rst_ring_io`` through it to the
port. The port is now driven by a register of its own, loaded with the
value that ``wdata_ready`` takes in the next cycle, and an assertion holds
the two equal. All twelve bench runs pass with assertions on, and the
assertion fails on a copy whose register reads the current count.

T42's trunk reached ports 2 to 5 at about 301 ps. The cause was the
balancing in ``top_post_cts.tcl``. The tap and leaf targets were taken
again after every round, so each delay buffer raised the target for the
next round. The four taps went from 459.0 ps to about 495 ps and the
leaf target from 509.5 to 535.8 ps. The top's registers then came out at
a mean of 521.8 ps against the partitions' 476.5 ps, and the partition
side got a balance buffer. Both targets now stay at their first
measurement (commit 48132ab).

=====================================  ===================  ===================
Figure                                 T42                  T43
=====================================  ===================  ===================
Tap rounds                             4                    1
Leaf delay buffers                     1,558                872
Leaf target                            509.5 to 535.8 ps    474.3 ps
Top registers, mean                    521.8 ps             468.9 ps
Partition registers                    476.5 ps             475.9 ps
Balance buffers                        1 (partition side)   0
Partition fclk pins                    224.6 to 301.8 ps    199.0 to 200.2 ps
Top registers, fclk                    457.2 to 573.6 ps    432.9 to 515.0 ps
=====================================  ===================  ===================

Tree step
---------

The tree step's own repair reads, in the flow SDC::

    [INFO FLW-0966] before repair: setup WNS -365.9 ps, TNS -276064 ps, hold WNS -75.2 ps
    [INFO FLW-0966] after setup repair: setup WNS -94.9 ps, TNS -8609 ps, hold WNS -75.2 ps
    [INFO FLW-0966] after hold repair within setup slack: setup WNS -94.9 ps, TNS -8609 ps, hold WNS 10.0 ps
    [INFO FLW-0966] after the last repair: setup WNS -68.3 ps, TNS -1262 ps, hold WNS 10.0 ps

The hold pass and the shift-mode hold step then read::

    [INFO FLW-0966] fabric mode before hold repair: setup WNS -82.9 ps, TNS -2640 ps, hold WNS -10.0 ps
    [INFO FLW-0966] fabric mode after hold repair: setup WNS -82.9 ps, TNS -2640 ps, hold WNS 10.0 ps
    [INFO FLW-0966] link mode without the PHY receive inputs: setup WNS -82.9 ps, TNS -2640 ps, hold WNS 10.0 ps
    [INFO FLW-0970] shift mode before repair: setup WNS 578.8 ps, hold WNS -135.6 ps, hold TNS -193.0 ps
    [INFO FLW-0970] shift mode after repair: setup WNS 578.8 ps, hold WNS 10.0 ps, hold TNS 0.0 ps

The worst start groups in the fabric sign-off SDC at the tree step are
listed in the following table (slack in ps).

==============================================  ==========  ==================================
Start group                                     Slack       End
==============================================  ==========  ==================================
``u_ring/rdata_taken_q``                        -82.9       ``ring_rdata_beat[2]``
``u_lb/request_q[*][0]``                        -68.3       ``u_lb/bank_addr_n_q[3][2]``
``u_lb/write_after_q[*]``                       -58.0       ``u_lb/picked_q[4][3]``
==============================================  ==========  ==================================

``rdata_taken_q`` selects between the two offers of the read-data queue
for all 139 bits of the ring-stop's read data. Placement repair drove
that select through a chain of seven buffers (163 ps from QN to the last
one), and the tree step's repair did not rebuild it. The RTL fix, a copy
of the register for every 16 bits, was not made, because it would have
cost another tree step before routing. T43 went on to routing at
-82.9 ps against the gate of about -50 ps.

Global route
------------

The first global route was stopped after 41 minutes. After its 20
iterations it still had overflow, and the router then dropped the
non-default rule of one congested clock net and started its iterations
again (GRT-0273), a round of about 17 minutes for each such net. Three
trials of three iterations each on the tree step's database placed the
overflow, as the following table shows.

=====================================  ===========  ===========  ===========
Overflow after 3 iterations            As built     Clock M4-M7  No clock rules
=====================================  ===========  ===========  ===========
M2                                     100          198          0
M4                                     7            8            20
M6                                     434          94           546
M7                                     318          0            451
Total                                  860          300          1,017
=====================================  ===========  ===========  ===========

In every trial the overflow lay in M6 over the partitions, on the nets
of the pass-through and ``u_mc`` repeaters (five nets for four tracks
along one row), and in M6 at the centre of the SRAM row on the line
buffer's read data, not on the clock nets. ``top_route_layers.tcl`` now
takes the non-default rules off every clock net before the router
(914 nets). The second global route then ended with no overflow after 11
iterations, 2,233,759 um of wire, in 822 s with pin access.

Detailed route
--------------

The detailed route ran on fourteen threads in 70 minutes, at 30.8 GB at
its peak. Its passes read 42,414, 9,591, 8,296, 810, 73 and then 1 violation
from the fifth pass to the thirtieth::

    violation type: Metal Spacing
        srcs: inst:u_pct/u_sram_high/u_ram net:u_pct/low_rdata\[0\]
        bbox = (129.0560, 269.4720) - (129.0800, 269.5200) on Layer M4

This is the M4 spacing to the SRAM's LEF obstruction that run T33 left
at the same pin. The final step took 9 minutes. The database was then
timed on the final step's extraction in two plain OpenSTA sessions, and
setup read -234.8 ps in the fabric SDC and -236.7 ps in the flow SDC,
close to sign-off's -241.8 ps below.

Sign-off of the routed database
-------------------------------

``signoff run`` on T43's final database (``-D variant=t43``, with the
partition of P18 after its ECO), without the ECO stage, took 77 minutes
on eight jobs and ended in SIGNOFF FAIL, 22 checks passed. Its results
are given in the following table, and its console lines are kept in
``runs/top_23_signoff.txt``. It measured 190.2 mW on the workload run.

=====================  ========================================================
Check                  Result
=====================  ========================================================
lock, design, bench    pass
coverage, mutants      pass
size                   pass (cells inside the partitions not counted)
gatesim                pass, 24 of 24 items
equiv, rtl             pass
structure, crossings   pass
placement, macros      pass
grid, power            pass
lvs                    pass (metal and vias traced to the cells' pins)
drc                    pass (352 of the die's 1,760 windows, the fakerams as
                       their LEF pins)
parasitics, corners    pass
sdc, constrained       pass
clocks                 open, 18 of 21 items (port skew passes, clock-pin slew
                       at TT fails)
routing                open, 4 of 5 items (the M4 spacing above)
goals                  open (``lb_beats_per_cycle``, and the mux phase that
                       the bench cannot measure without its bind)
levels                 fail (the partition's PASS run predates the change
                       of ``top_ring.sv`` and ``sfl_top.sv``)
record                 fail (``runs/signoff.csv`` holds run T33's top
                       figures)
slack                  open, 39 of 54 items
electrical             open, 1 of 19 items
ir                     open, 0 of 2 items
=====================  ========================================================

The slack items that fail are listed in the following table (ps, worst
endpoint, endpoints that miss).

==========================  =======================  ==================================================  =====================
Item                        Slack                    Worst path                                          Misses
==========================  =======================  ==================================================  =====================
setup, fabric and link, SS  -241.8                   ``mc_in_data[161]`` to ``u_mc/stage1_data[161]``    549
output setup, SS            -54.0                    ``u_ring/rdata_taken_q`` to ``ring_rdata_beat[2]``  65
hold, fabric, SS / TT / FF  -8.6 / -30.6 / -44.3     scan inputs in ``u_lb``                             4 / 20 / 274
hold, link, SS / TT / FF    -98.1 / -109.3 / -118.8  PHY receive inputs                                  2,060 / 2,076 / 2,330
hold, shift, SS / TT        -22.8 / -76.0            ``ring_cmd_tag[5]``, ``u_apb/req_wdata[2]``         22 / 162
==========================  =======================  ==================================================  =====================

The worst setup path starts at a hold cell (HB4xp67) that the tree
step's hold repair put ahead of the port buffer of ``mc_in_data[161]``.
It drives the 33 fF wire to the port buffer with 777 ps of slew and takes
391 ps. Most of the other groups below -50 ps are weak cells on long
routed wires (``u_sched/_11496_``, an INVx1 at 26.5 fF and 252 ps, on
the path from ``u_sched/presp_q`` at -150.2 ps), which placement
estimates had not shown. Electrical fails on 3,173 slew pins at SS (worst
``input1016/A``, 786 ps, on the same input) and four capacitance pins,
all hold cells.

Every port-skew item of the clocks check passes, where run T33 read
125.6 ps at SS against 50. Clock-pin slew at TT reads 137.4 ps against
60 at ``u_lb/tx_data_n_q[0][126]``, on 121 of 13,541 pins in every mode,
on leaves below the line buffer's split clock gates. The tree step's
estimates had not shown it, and the cause has not been read further.

The static drop reads 2.41% on VSS at ``clk_sram_2`` (186.1, 311.0 um)
and 2.04% on VDD at ``u_pct/wire56818`` (186.2, 240.0 um), against the
top's 1.5%. Both lie in one column at x = 186 um, over the PCT's SRAMs,
with the bumps of commit 751b685 (T33: 3.34% and 2.73%).

ECO
---

The first ECO timed the routed database without parasitics, because it
extracted them and never read a SPEF back, and read +59.1 ps of setup. It
then stopped in global routing with GRT-0116. ``top_eco.tcl`` now reads
the final step's SPEF and lets the incremental global route keep
congestion for the detailed router. The second ECO read the routed
database at -236.7 ps in the flow SDC and repaired it as follows::

    [INFO RSZ-0034] Found 886 slew violations.
    [INFO RSZ-0039] Resized 259 instances.
    [INFO RSZ-0046] Found 670 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 644 hold buffers.
    final | 0 | 472 | 0 | 2 | 30 | +0.0% | -48.333 | -1389.4 | -182.3 | 11 | u_lb/bank_addr_n_q\[3\]\[2\]$_DFF_P_/D
    [INFO FLW-0950] ECO: 1621 cells added, 3292 nets to route again (1671 with wires taken off)

Its detailed route was killed for memory at 27.4 GB, while the sign-off
run above was using 20 GB. The ECO now writes a checkpoint ahead of its
router and runs it on the route's fourteen threads. The third ECO, with
the machine to itself, repeated the same repair, and its router took the
whole die up again: the first pass stood at 60% with 18,448 violations
after 9 minutes, at 34.1 GB, when it stopped on a pin with no access
point::

    [ERROR DRT-1231] Pin u_lb/wt_rot_q\[0\]\[5\]$_DFFE_PP_/SE does not have access point

The partition's ECO meets the same error and runs again with the named
pins' nets rerouted as well (``make port-eco``). The top's ECO has no
such loop yet.

Not run
-------

No ECO of the top has reached the end of its detailed route, so no ECO
database has been signed off. The partition's sign-off run that the top's
levels check needs was started again on the current commit and stopped,
to leave the memory to the ECO. ``make own-checks`` was not run on T43. Sign-off's clocks, routing,
sdc, constrained, exceptions, levels and goals checks are given below
where the run reached them.

A map of the worst drop in 40 um tiles shows 10 to 17 mV over the whole
SRAM row and register band from x = 120 to 440 um and 10 to 14 mV over
the partitions' row, so the drop is the mesh's and not a local gap. Each
bump feeds its M9 strap at three points under its pad, as before.
