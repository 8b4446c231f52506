Port run 21: the partition rebuilt on an empty build folder
===========================================================

Run P21 rebuilds the partition from the sources of run P20 (RTL of commit
ab40f25, flow unchanged since commit f317fe6) on an empty build folder,
because the databases of P20 were no longer on the machine. It ran with
``make port-synth`` to ``make port-eco``, every stage on six threads and
the detailed route on eight, beside short bench and mutant runs of the
top's RTL. The top's views of the partition (``make port-views``) and its fclk
latency (``make top-port-latency``) were then written from P21's ECO
database, one corner a session.

Stages
------

The stage times and results were:

=============================  ==================  ==================================
Stage                          Time                Result
=============================  ==================  ==================================
Synthesis                      1.0 min             25,955 cells (P20: 25,955)
Floorplan and placement        3.8 min
Tree and shift-mode hold       3.9 min
Global route                   4.3 min             no overflow
Detailed route                 19.0 min, 12.1 GB   0 violations
ECO, shift round               13.2 min            setup +814.1 ps, hold +6.6 to +20.0 ps (shift SDC)
ECO, flow-SDC round            38.5 min            setup -7.4 to +16.7 ps, hold +20.0 ps (flow SDC);
                                                   first route stopped on DRT-1231 at
                                                   ``u_tx_eb/g_entry[2].stored[98]/SE``, the retry
                                                   routed clean
=============================  ==================  ==================================

Every ECO figure equals P20's (record port_14), as does the fclk
insertion that the top's tree balances against (294.1 ps from the
partition pin on the ECO database).

Sign-off
--------

``make port-signoff PORT_VARIANT=eco PORT_SIGNOFF_ARGS=--record`` on
commit de9403c::

    PASS  slack        57 of 57 items passed, 410 s
    PASS  clocks       21 of 21 items passed, 1202 s
    PASS  gatesim      22 of 22 items passed, 1467 s
    PASS  mutants      2 of 2 items passed, 1568 s
    SIGNOFF PASS sfl_port: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

The recorded figures match P20's except for power, whose activity comes
from the top's bench, which has changed since:

=======================  ============  ============
Figure                   P20           P21
=======================  ============  ============
Setup, worst mode, SS    +16.2 ps      +16.2 ps
Hold, worst mode         +10.6 ps      +10.6 ps
Cell area                5,648.1 um2   5,648.1 um2
Wire length              230,441 um    230,440 um
Power                    7.53 mW       7.54 mW
=======================  ============  ============

``make views-port`` wrote the partition's hand-off views from P21's ECO
database and its sign-off run (4.5 minutes), and ``make mux-timing`` gave
the same table as on P20 (``runs/port_mux_timing.txt`` unchanged): 24 mux
flops and 2 gate enables timed in fabric and link mode at SS and FF.
