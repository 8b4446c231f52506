Top runs T32 and T33: detailed route and sign-off
=================================================

Run T33 takes the top RTL of run T32 (commit 3720b04) through the flow of
commit 6df628a, which answers three of the causes of record top_17:

- The partitions' chain-end pins get their top pins on the north edge
  straight above the partition pins, on M3, as the PHY pins already do on
  the south edge. In T31 they stood in the north-west corner, up to
  580 um from the farthest partition.
- The tree step repairs setup with two passes before hold repair, and
  hold repair may cost setup (``-allow_setup_violations``). Without it,
  T32's hold repair stopped at -19.5 ps after 105 buffers on endpoints
  whose other paths missed setup.
- The partitions' views carry the arcs of their PHY pins to both fclk
  and lclk, since the clock mux is inside the partition. The arcs of the
  clock that a mode leaves unselected are now disabled in every
  functional SDC, sign-off modes included, in place of the flow-only
  false paths of T31 and T32. Signoff's exceptions, sdc and constrained
  checks pass with them on T32's netlist (early run).

The final report step also renames any net that shares a cell's name,
since Yosys refuses such a netlist (386 repeater nets in T32). The
partition views and GDS are those of run P13 after its ECO (fclk latency
523.5 ps).

Flow
----

All stages ran on six threads except the detailed route, on fourteen
with the machine to itself (``make top-route`` now pins that count).

=====================  ============  =========================================
Stage                  Time          Result
=====================  ============  =========================================
Synthesis              4 min         same RTL and script as T32; signoff
                                     counts 66,153 cells
Global placement       7 min         overflow 0.0991 after 427 iterations
Tree                   23.5 min      top registers 812.7 to 919.5 ps, mean
                                     872.3 ps; partition pins 344.7 to
                                     347.5 ps; hold +9.2 ps
Global route           20 min        no overflow, 2,151,027 um
Detailed route         1 h 33 min    1 violation left, 35.0 GB at the peak
Fill, report, GDS      9.5 min       merged GDS with P13's ECO partition
=====================  ============  =========================================

The tree step's setup repair took 9.5 minutes and its hold repair 3.3
minutes, which found 4,461 endpoints and inserted 5,379 buffers. It ended
at::

    worst slack max -513.28
    worst slack min 9.21
    tns max -402600.84

against T32's -656.8 ps, TNS -392,633 ps and hold -19.5 ps at the same
point. Global route used 26.6% of M2, 20.3% of M3, 24.3% of M4, 11.8% of
M5, 31.5% of M6 and 2.1% of M7.

Detailed route
--------------

T33's router passes counted::

    40,335  8,386  6,736  594  166  73  33  3  2  2  2  1  1 ...

The last violation stayed through every later pass. It is an M4 spacing
between the wire of ``u_pct/low_rdata[0]`` and the outline of the SRAM
``u_pct/u_sram_high/u_ram``, at (129.06, 284.83) um::

    violation type: Metal Spacing
        srcs: inst:u_pct/u_sram_high/u_ram net:u_pct/low_rdata\[0\]
        bbox = (129.0560, 284.8320) - (129.0800, 284.8800) on Layer M4

The fakeram's GDS is empty, so the spacing stands only against the
macro's LEF obstruction. The final report's drop estimate read 8.18 mV
at worst on VDD and 8.28 mV on VSS.

T32's detailed route
--------------------

T32's global route went through the detailed router on fourteen threads
before T33 was ready. Its passes counted 39,690 violations after the
first (25 minutes, 31.6 GB at the peak), 7,627 after the second and 6,639
after the third. It was stopped in its fourth pass to give the router to
T33, whose tree repairs hold and whose chain ends are near their
partitions, so T32 has no routed database.

Setup after T33's tree
----------------------

A session of its own read T33's ``4_cts.odb`` with the fabric-mode
sign-off SDC at SS, propagated clocks and placement parasitics: WNS
-564.6 ps, TNS -546,762 ps on 4,168 endpoints, hold -30.2 ps. The worst
endpoints by start point:

=========================================  =========  =========
Start group                                Endpoints  Worst, ps
=========================================  =========  =========
``ring_rdata_ready`` (input)               577        -564.6
``ring_cmd_tag`` (input)                   11         -527.1
``ring_snp_ready`` (input)                 104        -335.4
``u_sched/alloc_push``                     23         -325.7
``ring_wdata_valid`` (input)               308        -288.1
``ring_lresp_tag`` (input)                 4          -274.2
SRAM read data (``rd_out``)                866        -268.2
``ring_cresp_ready`` (input)               28         -265.2
``scan_in`` (input)                        35         -243.0
=========================================  =========  =========

The worst path shows two of top_17's causes at once. ``ring_rdata_ready``
arrives 500 ps after the port registers' mean clock arrival (919.6 ps),
passes two HB4 hold cells (268 ps) that hold repair put on it, since its
minimum delay is 0 against registers clocked later than that mean, and
ends at the enable of the read-data queue's clock gate, whose clock pin
sees fclk at 646.6 ps, 273 ps before the port registers::

    919.6  clock network delay (propagated)
    500.0  input external delay
    127.9  hold68503/Y (HB4xp67_ASAP7_75t_R)
    139.1  u_ring/hold68504/Y (HB4xp67_ASAP7_75t_R)
    ...    six load buffers on the queue's write enable
   2127.2  data arrival time
   1562.6  data required time (clock gate at 646.6 ps)
   -564.6  slack

The ring-stop's ready inputs and the clock gates' early edge are
therefore the next changes: the delay that balances the top's leaves to
the partitions' 870 ps belongs ahead of the clock gates rather than
under them, and ready inputs that fan out to hundreds of endpoints need
a register or a shallower use in the RTL.

Sign-off
--------

``signoff run signoff/sfl_top.toml`` ran every check on T33 in two runs
of this RTL and bench: the function checks (``--only
lock,design,bench,coverage,goals,mutants``, one thread, while the route
ran) and all the others on the routed database (``-D variant=t33 -D
synth_variant=t33 -D port_variant=eco --record``, twelve threads, 1 h
23 min, of which the timing audits of the SDC took most). Its lines::

    PASS  lock, design, bench (24 of 24), coverage (3 of 3), mutants
    OPEN  goals        3 of 5 items passed
    PASS  placement, structure, crossings, equiv, gatesim (22 of 22), rtl,
          grid, power, parasitics, corners, macros, exceptions,
          constrained, sdc
    PASS  drc          3 of 3 items passed, 2275 s
            note: the deck ran on 374 of the die's 1870 windows
    OPEN  size         59083 cells (at most 48000)
    OPEN  electrical   1 of 19 items passed
            fail slew/fabric/SS: 2931 pins over; worst u_fclk_mux/u_select/A 12.44 ns
    OPEN  slack        34 of 54 items passed
            fail setup/fabric/SS: -0.54058 ns, ring_rdata_ready to
                 u_ring/u_rdata_queue/_2203_/ENA; 4150 of 29140 endpoints miss
            fail hold/fabric/SS: -0.16361 ns; 512 of 29097 endpoints miss
            fail hold/link/SS: -0.24454 ns, phy5_rx_data[148] to u_port5/phy_rx_data[148]
    OPEN  ir           drop/VDD 3.3436 % (at most 1.5), drop/VSS 2.7301 %
    FAIL  routing      rules/Metal_Spacing/M4: 1, u_pct/u_sram_high/u_ram and u_pct/low_rdata[0]
    FAIL  clocks       12 of 21 items passed
            fail port_skew/fabric/SS/fclk: 0.1256 ns (at most 0.05)
            fail slew/fabric/TT: 130.97 ps (at most 60); 74 of 11880 pins over
    FAIL  lvs          7 of 8 items passed
            fail pending/shorts: nothing fails under the pending row
    FAIL  levels       sfl_port: signoff_port_eco/report.json says FAIL
    SIGNOFF FAIL sfl_top (not signed off): 17 passed

LVS failed only on T26's stale row for shorts, which is gone. The
routing and clock misses now have rows of their own in
``signoff/pending``. The levels check read the partition's ECO run of
the previous session, whose verdict was FAIL because its setup row came
after that run. The partition's full run was repeated on the same
database with this session's bench (``--record``, twelve threads, 12
minutes): SIGNOFF OPEN, 25 checks passed, slack open on its two setup
endpoints (-7.1 ps). The top's levels check then read OPEN ("listed at
the block's level"). A repeat of routing, clocks, LVS and levels with
the new rows (six threads) passed LVS (7 of 7) and read routing OPEN;
its clocks check, waiting on the SDC audits of fabric and link mode,
had not ended when the session stopped, so the clocks row is not yet
confirmed by a run. Shift-mode hold reads -422.7 ps at SS
and -301.8 ps at FF on ``u_apb/req`` into ``u_apb/u_req_sync/capture``:
in shift both clock branches run from scan_clk, and the apb_clk branch
reaches its registers at 167 ps while the fclk branch, delayed to the
partitions, reaches the synchronizer at 514 ps (FF).

Own checks
----------

``make own-checks`` ran on T33's database and signoff folder with P13's
ECO run for the partition. Flat timing across both netlists with their
extracted parasitics, one sta session a mode and corner::

    fabric SS setup WNS -643.3 ps (TNS -412719.6), hold WNS -163.6 ps
    fabric FF setup WNS -161.8 ps (TNS -3395.3),   hold WNS -165.4 ps
    link SS   setup WNS -643.3 ps (TNS -431588.5), hold WNS -301.1 ps
    link FF   setup WNS -429.4 ps (TNS -16251.2),  hold WNS -223.7 ps
    shift SS  setup WNS 362.7 ps,                  hold WNS -422.7 ps
    shift FF  setup WNS 543.4 ps,                  hold WNS -302.5 ps

Flat setup at SS is 103 ps worse than through the partition views
(-540.6 ps), and link-mode hold 57 ps worse. The clock check, flat at
SS, missed every budget: fclk insertion from the block pin up to
1,082.7 ps against 595, and lclk insertion inside u_port4 432.7 ps
against 350.

The other own checks on the same data::

    OWN CHECK PASS shift: sfl_port 4 of 4 chains shift as traced, 8042 flops, 2211 cycles
    OWN CHECK PASS shift: sfl_top 36 of 36 chains shift as traced, 76214 flops, 3170 cycles
    OWN CHECK PASS channels: widest channel 10.01 um, u_port0 to u_port7 (at most 12 um)
    OWN CHECK PASS slvt: sfl_port 0.0% SLVT of 33197 cells (at most 25%)
    OWN CHECK PASS slvt: sfl_top 16.2% SLVT of 87084 cells (at most 25%)
    OWN CHECK FAIL outline: sfl_port 57.24 x 169.83 um, height/width 2.97, utilization 63.0%
    OWN CHECK FAIL ir: 3.063% worst rail drop over both levels, VSS at u_port0 (at most 2.5%)

The four-state check passed as well, and every check failed on its bad
input. In all, 12 of the 16 targets passed.

Not done or not checked
-----------------------

- No ECO on T33's routed database: the one router violation, the hold
  misses of link and shift mode and the setup misses stand as routed.
- The flow repairs hold in its own SDC, which has neither link mode's
  lclk budgets on the PHY inputs nor shift mode's scan_clk branches, so
  those hold misses get no repair at all.
- The drop at the north band (``clk_sram_2``) was not traced to a strap
  gap, and the ``scan_mode`` and fabric reset nets still have no buffer
  tree.
- The clock-gate edge and the ring-stop's ready inputs, the leaders of
  setup, wait for a flow or RTL change; none was tried on T33.
- T32's partial route was not read beyond its violation counts.
