Port run 03: serial CRC-32 chain at placement
=============================================

The first placement of the real RTL missed fclk by more than two periods
in both functional modes. The worst paths end at the stage-1 register of
the receive CRC check and at the stage-7 register of the transmit CRC
generation, each through 49 XOR and XNOR cells in a row::

    Startpoint: select_link$_DFFE_PN0P_
    Endpoint: u_rx/cresp_s1[0]$_SDFF_PP0_
                            3240.4   data arrival time
                           -2299.3   slack (VIOLATED)

``crc32`` in ``sfl_port_pkg`` runs the LFSR one payload bit at a time.
Unrolled, each state bit feeds the next step, so the 224 steps become a
chain that neither Yosys nor ABC rebalances. The timing repair after
placement ran for over 1,000 iterations without moving the slack, and the
run was stopped at the resized database.

The same function written as a parallel matrix (each CRC bit the XOR of
the payload bits under a constant mask, with the masks computed by a
constant function from the serial form at elaboration) was tried on a copy
of the RTL in the build folder. The two forms agreed on 200 random
payloads in Verilator. Synthesis and placement of that copy gave the
figures below, at SS with the 5% derate, ideal clocks and the setup repair
of ``port_place.tcl``.

=======================  ================  ===============
Figure                   Serial CRC (3_4)  Matrix CRC (3_5)
=======================  ================  ===============
Synthesized cells        27,067            27,100
Placed cells             32,057            30,406
Placed cell area (um2)   5,357             5,200
Utilization              58.0%             56.3%
Fabric setup WNS (ps)    -2,299            -1.6
Fabric setup TNS (ps)    -440,469          -18.0
Link setup WNS (ps)      -2,299            -1.6
Shift setup WNS (ps)     +805              +803
Hold WNS, ideal (ps)     +18.8             +18.5
=======================  ================  ===============

The matrix form is a change of ``sfl_port_pkg.sv``, which the RTL owner
makes. With it the worst path runs from the transmit buffer's synchronized
read pointer through the room compare (330 ps), the packer's slot select
and the CRC generation to ``u_tx/flit_data``, 1.6 ps short of 1.0 ns.

Not checked here: the routed timing, the tree's latency and skew, and the
receive path with real PHY arrival times.
