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
