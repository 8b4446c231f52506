Runs
====

Port partition
--------------

The table lists the runs of ``sfl_port``. Slack is at SS with the 5%
derate and ideal clocks, in ps, fabric and link mode alike unless both
are given. Overflow is global placement's final figure, and no run has
been routed yet.

=====  ==========================  ===============  ============  ==========  ========  ========  ===========  ========================  ======
Run    Design                      Stage reached    WNS fab/link  TNS         Hold WNS  Overflow  DRC          Area, utilization         Record
=====  ==========================  ===============  ============  ==========  ========  ========  ===========  ========================  ======
P1     RTL, ``EB_DEPTH`` 5         synthesis        --            --          --        --        not routed   4,440 um2, 27,067 cells   port_01
P2     RTL, ``EB_DEPTH`` 6         synthesis        --            --          --        --        not routed   4,678 um2, 28,814 cells   port_01
P3     RTL, serial CRC             3_4 resized      -2299/-2299   -440,469    +18.8     0.0998    not routed   5,357 um2, 58.0%          port_03
P4     RTL copy, matrix CRC        3_5 placed       -1.6/-1.6     -18.0       +18.5     0.0993    not routed   5,200 um2, 56.3%          port_03
=====  ==========================  ===============  ============  ==========  ========  ========  ===========  ========================  ======

Runs P3 and P4 share the outline of 57.24 x 169.83 um and the flow of
``flow/sfl_port``. Shift mode has +805 ps (P3) and +803 ps (P4) of setup
slack. Records port_02 and port_04 cover the flow's own faults and the CI
checks on the database of run P3.
