Top runs T21 and T22: register band height
==========================================

Record top_10 left the top's global route with overflow over the centre of
the SRAM row. The router's own report puts nearly all of it on the
horizontal layers, while the vertical ones stay almost empty (run T18, two
rip-up passes, adjustments of ``top_route_layers.tcl``)::

    M2             2338971        543595           23.24%             6 /  0 / 4216
    M4             2412127        513558           21.29%             8 /  0 / 13184
    M5             2768137        316834           11.45%             1 /  3 / 28
    M6             2819696       1175332           41.68%             7 /  0 / 6202
    M7             3932605         68533            1.74%             1 /  3 / 39
    Total         17493874       3138507           17.94%            24 / 14 / 23705

The line buffer's crossbar joins the bank pins in the row's gaps to the
partitions' north pins, and every bank reaches every port, so its wires
run east to west. Over the SRAMs and the partitions only M6 runs that way.
Under the row, the 25 um register band gives the crossbar M2, M4 and M6,
about 1,500 horizontal tracks, and the crossbar needs more than that at
the centre of the die.

Change
------

Runs T21 and T22 repeat T18's floorplan and placement with a taller
register band, 45 um and 65 um (``REGISTER_BAND`` on make's command
line). Everything else is as in T18: the same netlist, the routed
partition's views (run P8) and the same global-route adjustments. The die
grows from 294.83 um to 314.83 and 334.83 um in height.

Results
-------

The table compares the placements. The router's figure is the total of
tracks over capacity after its first two rip-up passes
(``global_route -congestion_iterations 2 -allow_congestion``).

====================================  ===========  ===========  ===========
Figure                                T18          T21          T22
====================================  ===========  ===========  ===========
Register band                         25 um        45 um        65 um
Die height                            294.83 um    314.83 um    334.83 um
Final overflow of global placement    0.0994       0.0999       0.0998
HPWL after global placement           1,515,610    1,495,267    1,538,748
Router overflow after two passes      23,705       1,008        743
Overflow on M4                        13,184       432          112
Overflow on M6                        6,202        302          48
====================================  ===========  ===========  ===========

In T21 the overflow that is left lies over the central gap of the SRAM
row (x 250 to 300 um, y 200 to 300 um) and in a few places of the
partition row near its south edge. In T22 the centre is clear and only
the south places remain. The 45 um band takes most of the gain for half
the area that the 65 um band adds, so the flow's floorplan moves to
45 um.

T21 then went on to its clock tree on the same settings as T18. The
tree step stopped in its hold repair, which ran out of buffers with the
worst endpoint at the RT SRAM's write data::

    [INFO RSZ-0046] Found 7780 endpoints with hold violations.
        final |       0 |   20218 |            0 |    +1.4% | -52.678 | -99488.688 | u_rt/u_sram/u_ram/wd_in[6]
    [ERROR RSZ-0060] Max buffer count reached.

T18 had 7,141 endpoints below the margin and took 14,376 buffers. The
partitions' registers see fclk at 757 ps in T21 against 733 ps in T18,
and the top is balanced to them, so the taller band lengthened the trunk
and the tree. Why so many more buffers went to the same number of
endpoints was not read.

Not done or not checked
-----------------------

- T21's tree did not finish, so no global route of the taller band has
  run beyond the two passes above, and no detailed route of the top has
  run.
- The south places of the partition row were not looked at.
- The timing of T21 and T22 at placement was not read.
- The bump feed points in ``signoff/sfl_top.toml`` were written by
  ``make top-bumps`` for the 294.83 um die and were not written again for
  the taller one.
