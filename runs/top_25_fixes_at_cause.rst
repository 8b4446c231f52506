Top run T44: the misses of T43 fixed at their causes
====================================================

Run T44 takes the top RTL of commit 32b866d from synthesis, with the
flow of commit 0d074fd, on the die of 547.92 x 319.44 um and with the
partition views and GDS of run P18 after its ECO. Every stage ran on six
threads except the detailed routes, which ran on fourteen.

Changes since T43
-----------------

Each change answers a miss that sign-off read on T43's routed database
(record top_23) or that its router left.

=====================================================  ==========================================================
T43 miss                                               Change
=====================================================  ==========================================================
``u_ring/rdata_taken_q`` into ``ring_rdata_beat``,     Nine copies of the register, one per 16 bits of the
-82.9 ps at the tree step (seven chained buffers)      select, each held equal to it by an assertion (RTL)
Setup -241.8 ps at SS behind ``hold69633``, an HB4     Every hold repair (tree step, hold passes, shift-hold
ahead of the port buffer of ``mc_in_data[161]``,       step, ECO) holds the input ports' nets, so that a hold
placed by the shift-hold step                          cell goes behind the port buffer
Clock-pin slew 137.4 ps at TT on 121 pins below a      Clock-gate clones are also split by a span of 30 um
line-buffer gate clone over 80 x 60 um
GRT-0273 rounds on the tree's clock-net rules          The tree builder applies no rule (``-apply_ndr none``);
                                                       only the trunk's 34 nets keep theirs
M4 spacing at ``u_pct/u_sram_high`` (T33 and T43)      The two PCT SRAMs stand 0.54 um apart: ``rd_out[0]``
                                                       lies 48 nm above the macro's lower edge
Static drop 2.41% (VSS) and 2.04% (VDD) over the       M8 and M9 strap pairs of 1.9 um every 6.4 um in place
whole SRAM row and register band                       of 1.6 um every 25 um, and each bump feeds every strap
                                                       of its rail under its 16 um pad
=====================================================  ==========================================================

The bumps stay where they were, 77 for VDD and 60 for VSS on their 50 um
grids, and now feed 525 and 378 points (T43: 231 and 180). The drop maps
of T43 are ``runs/top_ir_vdd_t43.png`` and ``runs/top_ir_vss_t43.png``,
written by ``scripts/ir_map.py`` from sign-off's ``ir/NET.voltage.csv`` in
4 um tiles, white at no drop and black at 20 mV. Over the limit of
10.5 mV they have 46 tiles (VDD) and 869 (VSS), in the register band and
the SRAM row.

Tree step
---------

The tree step's repair reads, in the flow SDC::

    [INFO FLW-0966] before repair: setup WNS -363.8 ps, TNS -215184 ps, hold WNS -71.3 ps
    [INFO FLW-0966] after setup repair: setup WNS -97.5 ps, TNS -5614 ps, hold WNS -71.3 ps
    [INFO FLW-0966] after hold repair within setup slack: setup WNS -97.5 ps, TNS -5730 ps, hold WNS 10.0 ps
    [INFO FLW-0966] after the last repair: setup WNS -47.9 ps, TNS -257 ps, hold WNS 8.2 ps

The hold passes and the shift-mode hold step then read::

    [INFO FLW-0966] fabric mode before hold repair: setup WNS -47.9 ps, TNS -984 ps, hold WNS -1.9 ps
    [INFO RSZ-0032] Inserted 164 hold buffers.
    [INFO FLW-0966] fabric mode after hold repair: setup WNS -47.9 ps, TNS -984 ps, hold WNS 10.0 ps
    [INFO FLW-0966] link mode without the PHY receive inputs: setup WNS -47.9 ps, TNS -984 ps, hold WNS 10.0 ps
    [INFO FLW-0970] shift mode before repair: setup WNS 582.7 ps, hold WNS -145.3 ps, hold TNS -290.8 ps
    [INFO RSZ-0032] Inserted 500 hold buffers.
    [INFO FLW-0970] shift mode after repair: setup WNS 582.7 ps, hold WNS 9.9 ps, hold TNS 0.0 ps

The following table compares the tree step with T43's.

=====================================  ===================  ===================
Figure                                 T43                  T44
=====================================  ===================  ===================
Setup, flow SDC                        -68.3 ps, -1,262 ps  -47.9 ps, -257 ps
Setup, fabric sign-off SDC             -82.9 ps, -2,640 ps  -47.9 ps, -984 ps
Clock gates split / clones             45 / 182             61 / 392
Leaf delay buffers                     872                  1,040
Top registers, fclk                    432.9 to 515.0 ps    430.2 to 493.7 ps
Top registers, mean                    468.9 ps             463.6 ps
Partition fclk pins                    199.0 to 200.2 ps    199.0 to 200.2 ps
Shift-mode hold buffers                290                  500
Cells, taps aside                      90,649               91,735
=====================================  ===================  ===================

The shift-mode step now puts its buffers behind the port buffers. It took
500 buffers, where T43's took 290, some of them ahead of port buffers.
Why it needs more was not read.

Global route
------------

With only the trunk's rules left, global routing ended with no overflow
after 10 extra iterations, 2,240,082 um of wire, in 591 s for the whole
step (T43: 11 iterations, 2,233,759 um, 822 s). No GRT-0273 round came.
The fabric sign-off SDC on global-route parasitics, in a plain session
at both corners, reads -11.6 ps of setup (TNS -21.8 ps). Hold reads
-79.3 ps, on ring-stop write-data inputs such as ``ring_wdata_data[95]``
into ``u_ring/wdata_in_q[106]``, and -16.7 ps on shift paths of
``u_apb``; the routed ECO repairs hold on extracted parasitics.

Detailed route
--------------

The detailed route ran on fourteen threads in 70 minutes, at 36.4 GB at
its peak, and ended with **no violation**. Its passes read 43,872, 9,948,
7,972, 658, 107, 32, 25, 25, 4, 4, 4 and then 0 (T43: 42,414 after the
first, and one from the fifth pass to the thirtieth). The M4 spacing at
the PCT's SRAMs, which T33 and T43 both left, did not come back with the
two SRAMs 0.54 um apart.

ECO
---

The ECO's repair, with the top's cell list now applied, read the routed
database at -226.9 ps of setup and -23.0 ps of hold in the flow SDC on the
final step's parasitics, and repaired it as follows::

    [INFO RSZ-0034] Found 876 slew violations.
    [INFO RSZ-0038] Inserted 1039 buffers in 873 nets.
    [INFO RSZ-0046] Found 1010 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 964 hold buffers.
    final | 0 | 607 | 3 | 7 | 60 | +0.0% | -66.029 | -813.5 | -622.6 | 38 | u_pct/line_alloc_remote_q$_DFF_P_/D
    [INFO FLW-0950] ECO: 2013 cells added, 5620 nets to route again (3607 with wires taken off)
    [INFO FLW-0985] ECO route: 2678 cells added, resized or moved; 8071 unchanged cells beside them; 12767 of their nets routed again

The slack that the ECO reports is optimistic: its setup repair warns
that it has no estimated parasitics (EST-0027), so the nets that it adds
or changes are timed without wires while the others keep the SPEF. The
routed database's worst slew before the ECO was 768.9 ps at
``u_mc/stage1_data[145]/D``, behind a shift-mode hold cell on the wire
from the port buffer to the register.

Its route passed through 70,367 and 7,043 violations and then stopped
after about 25 minutes on a pin with no access point, the D pin of a
register; whether a changed cell stands beside it was not read::

    [ERROR DRT-1231] Pin u_rt/head_tag_q\[0\]\[7\]$_DFFE_PP_/D does not have access point

The retry then failed at once. The make loop passed the pin's name in a
variable, and the shell expanded its dollar sign, so the route script
found no such pin. The names now go through a file at both levels
(commit 1f3bcc3). Another retry would have taken about an hour before
sign-off could start, so T44's final database was signed off without its
ECO.

Sign-off of the final database
------------------------------

``signoff run`` on T44's final database (``-D variant=t44 -D
synth_variant=t44 -D port_variant=eco``, commit 8c3a396, twelve jobs,
``--record``) took 81 minutes and ended in SIGNOFF FAIL with 23 checks
passed. The partition had been signed off again on commit c235ea6 (SIGNOFF
PASS, 27 checks), and the top's levels check passes on it. It measured
191.1 mW on the workload run.

=====================  ========================================================
Check                  Result
=====================  ========================================================
lock, design, bench    pass
coverage, mutants      pass
size, placement        pass
structure, crossings   pass
equiv, rtl, gatesim    pass (gatesim 24 of 24 items)
grid, power, macros    pass
lvs, drc               pass (drc on sampled windows, the SRAMs as their LEF pins)
parasitics, corners    pass
sdc, constrained       pass
exceptions, levels     pass
routing                all 5 items pass; fails only because the pending row
                       for T43's router violation is still listed
clocks                 all 21 items pass (clock-pin slew at TT and port skew
                       in every mode); fails only on the pending row
ir                     both rails pass: VSS 1.42%, VDD 1.36% against 1.5%
                       (T43: 2.41% and 2.04%); fails only on the pending row
slack                  open, 39 of 54 items
electrical             open, 1 of 19 items
goals                  open (``lb_beats_per_cycle``, and the mux phase that
                       the bench cannot measure without its bind)
=====================  ========================================================

The three rows that sign-off asks to remove are removed from
``signoff/pending`` after this run. The drop maps after the change are
``runs/top_ir_vdd_t44.png`` and ``runs/top_ir_vss_t44.png`` (``scripts/ir_map.py``,
same scale as T43's): no 4 um tile is over 10.5 mV on either rail, and the
worst is 9.55 mV (VDD) and 9.94 mV (VSS).

The slack items that fail are listed in the following table (ps, worst
endpoint, endpoints that miss).

==========================  =======================  =======================================================  =====================
Item                        Slack                    Worst path                                               Misses
==========================  =======================  =======================================================  =====================
setup, fabric and link, SS  -226.9                   ``u_sched/lq_read_q[3][2]`` to ``u_sched/late_count[2]``  457
output setup, SS            -42.1                    ``u_ring/rdata_taken_copy[8]`` to ``ring_rdata_data[125]`` 20
hold, fabric, SS / TT / FF  -14.1 / -15.5 / -25.1    ``ring_wdata_data[95]``, ``u_ring/wdata_in_q`` to SI      12 / 28 / 183
hold, link, SS / TT / FF    -95.1 / -107.4 / -117.1  PHY receive inputs (``tool:`` row)                       2,068 / 2,084 / 2,239
hold, shift, SS / TT        -28.9 / -60.0            ``ring_wdata_data[95]``, ``u_apb/req_wdata[6]``          41 / 146
==========================  =======================  =======================================================  =====================

The worst setup path is a chain of weak cells on long routed wires: the
SDFHx1 ``lq_read_q[3][2]`` drives 25.1 fF with 317 ps of slew, and an
INVx1, an OR5x1 and two AND5x1 behind it each drive 18 to 30 fF. At
global route the fabric SDC read -11.6 ps on global-route parasitics, so
the estimates that the tree step's repair works on are about 200 ps short
of the extraction on such paths. Comparing estimated and extracted
capacitance net by net is the next step; it was not done. Electrical
fails on 2,764 slew pins at SS (T43: 3,173). The worst, 768.9 ps at
``u_mc/stage1_data[145]/D``, is behind ``hold69382``, a shift-mode hold
cell that now stands behind the port buffer but drives the 31.3 fF wire
to the register.

Own checks on the same data
---------------------------

``make own-clock`` (flat, SS) passes in fabric and link mode: fclk 515.7 ps
and pclk 484.5 ps from the block pin against 595, the trunk 185.0 to
189.2 ps to the partition pins against 230, 66.0 ps between fclk and pclk
sinks against 100, 41.4 ps of skew in each partition and lclk 274.8 to
288.3 ps against 350. ``make own-shift`` shifts all 4 partition chains and
all 36 of the block's (76,364 flops). ``make own-outline``,
``own-channels`` (10.01 um) and ``own-slvt`` (top 21.5%, partition 1.4%)
pass, and ``make own-ir`` reads 1.477% over both levels against 2.5%
(VDD at ``u_port5``). ``make own-flat-timing`` fails in every mode: fabric
SS setup -253.5 ps, link SS setup -407.7 ps and hold -133.8 ps, shift FF
hold -86.6 ps. The link-mode paths, among them scan lockups into the
clock mux's select synchroniser inside the partitions, were not read.
``make views-top`` was not run, since the database is not the ECO's.
