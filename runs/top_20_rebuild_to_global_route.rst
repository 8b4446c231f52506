Top run T35: the frozen RTL rebuilt to global route beside partition run P14
=============================================================================

Run T35 takes the frozen RTL (commit 299c4a6) and the flow of run T34
(record top_19) from an empty build folder, after the machine that held
T34's databases was replaced. Partition run P14 rebuilds the partition
from its sources at the same time, with the partition flow and thread
counts of runs P12 and P13 (record port_10).

So that the top could start before the partition was routed, T35's
partition views and its partition latency (``make top-port-views`` and
``make top-port-latency`` with ``PORT_ODB`` set to P14's
``4_cts.odb``) come from the partition's database after its tree, with
placement estimates in place of the routed extraction. T34 read them
from P13's routed database after its ECO. T35 is therefore not a repeat
of T34, and its slack is not comparable with T34's to the picosecond.
The partition's mean fclk insertion read from that database was
517.9 ps. Its value on P14's routed database was not measured.

Both runs shared the machine: P14's detailed route on six threads ran
beside T35's placement, tree step and global route on six.

Flow
----

=====================  ============  =========================================
Stage                  Time          Result
=====================  ============  =========================================
Synthesis              6 min 49 s    the RTL and script of T34
Global placement       11 min 28 s   finished at iteration 427, as T34
Tree                   1 h 30 min    see below
Last hold repair       --            31 buffers, hold +9.8 ps
Shift-mode hold        --            59 buffers, hold +10.1 ps
Global route           32 min        no overflow, 2,133,698 um
=====================  ============  =========================================

The tree step took two and a half times T34's 36 minutes. Its four
setup passes took 1,875 s (T34: 281 s) and its last two 1,540 s, from a
worse start and with the router of P14 on the same cores.

The tree step, with the flow SDC and the tree's clock-wire estimate
(``4_1_cts.log``)::

    before repair                           setup -767.5 ps  TNS -371,879 ps  hold -122.3 ps
    after 4 setup passes                    setup -347.2 ps  TNS -194,412 ps  hold -121.6 ps
    after hold within setup slack           setup -347.1 ps  TNS -194,600 ps  hold  -11.7 ps
    after hold at any cost                  setup -501.1 ps  TNS -195,320 ps  hold  +10.0 ps
    after repair_design and 2 setup passes  setup -322.0 ps  TNS -182,160 ps  hold   +0.9 ps

The top's 11,747 registers see fclk at 734.8 to 863.0 ps (mean
813.1 ps), the partition pins at 335.1 to 337.7 ps, and the trunk's
balance took 6 buffers. The shift-mode balance put 24 delay buffers on
the apb mux's scan input (fclk branch 1,076.0 ps, apb_clk branch
1,023.7 ps after them).

The last hold repair (``make top-hold-pass``, ``4_2_hold_pass.log``)::

    before the last hold repair             setup -301.3 ps  TNS -178,170 ps  hold -24.6 ps
    after hold within setup slack           setup -301.1 ps  TNS -178,572 ps  hold -24.6 ps  (3 buffers)
    after the last hold repair              setup -422.3 ps  TNS -179,194 ps  hold  +9.8 ps  (28 buffers)

Hold at any cost cost 121 ps of worst setup slack on its 28 buffers,
and 154 ps in the tree step's own round; TNS moved by under 1%, so a few
buffers land on the worst paths. The repair order does not yet keep hold
buffers off endpoints whose setup slack is already negative.

Shift-mode hold (``make top-shift-hold``, ``4_3_shift_hold.log``)::

    shift mode before repair                setup 496.5 ps  hold -139.9 ps  hold TNS -240,710.2 ps
    without the partition pins              setup 496.5 ps  hold -139.9 ps  hold TNS     -277.0 ps
    after repair                            setup 496.5 ps  hold  +10.1 ps  hold TNS        0.0 ps

As in T34, almost all of shift mode's hold TNS lies on the partitions'
input pins, which the step leaves unrepaired (record top_19).

Global route used 25.5% of M2, 19.4% of M3, 24.0% of M4, 11.4% of M5,
31.3% of M6 and 2.2% of M7 (17.45% in all), within a point of T34 on
every layer. Its antenna check found no violation.

Partition run P14
-----------------

P14's detailed router read 10,409, 1,327, 968, 117, 55, 45, 3, 3 and 0
violations after its nine passes, the counts of P12 and P13, on six
threads in 2 h 54 min (14 GB at its peak), and the flow wrote
``6_final.odb`` and its GDS at 14:50. Its ECO stage had started and not
ended when the session stopped, and its sign-off was not run.

What was not run
----------------

Neither run reached sign-off in this session. T35's detailed route was
not started: on the cores that were left it would not have ended, with
its GDS, before the session's end. P14's ECO had not ended when the
session stopped. T35's databases up to ``5_1_grt.odb``
stood in the build folder at the end.

The flow's ``make top-timing`` was run on ``5_1_grt.odb`` but its figures
are not used: it reads the sign-off SDC without the tree flag and so
times ideal clocks, which on a database with a built tree says nothing
about the tree's skew.
