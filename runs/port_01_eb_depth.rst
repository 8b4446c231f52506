Port run 01: elastic-buffer depth from the first synthesis count
================================================================

The port partition was synthesized twice from the same RTL, once with
``EB_DEPTH`` 5 and once with 6, by ``make port-count``. The override reaches
only the top module of that synthesis (``-GEB_DEPTH`` to read_slang through
``SFL_EB_DEPTH``). Both runs used the flow's settings: hierarchical Yosys at
the slow corner, LVT and RVT cells, clock gates inferred for groups of eight
flops or more, and DFFHQx4 barred.

The report lines (``synth_stat.txt``, design hierarchy) were::

    EB_DEPTH 5: 27067 cells, 4.44E+03 um2
    EB_DEPTH 6: 28814 cells, 4678.27 um2

The counts are compared below with the planned 22,000 cells.

====================  ==========  ==========
Figure                EB_DEPTH 5  EB_DEPTH 6
====================  ==========  ==========
Cells                 27,067      28,814
Cell area (um2)       4,440       4,678
Flip-flops            8,038       8,552
Buffers (BUFx2)       1,086       1,386
Over the plan         +23%        +31%
====================  ==========  ==========

Depth 5 comes nearer the plan, so ``EB_DEPTH`` stays at 5, which is also the
RTL's present default. Each entry adds 257 flops to each buffer, about
1,750 cells per step.

The count is still 23% over the planned 22,000. Most of the excess is
structural for ASAP7: every DFFHQN has only an inverted output, which
brings about 2,500 inverters, and ABC adds about 1,100 buffers. The planned
size is therefore corrected to about 27,000 cells, and nothing is padded or
cut. The locked ceiling of 44,000 cells is not approached.

A first count with SLVT among the synthesis libraries gave 27,062 cells with
33% SLVT, over the 25% limit, so SLVT was taken out of synthesis. Both
counts above have no SLVT cell.

Outline
-------

The partition's outline follows from the count at depth 5. The swap to
scan flops adds 0.073 um2 to each of the 8,041 flops (586 um2), and
placement adds port buffers, repair buffers and taps, about 5% more, so
about 5,300 um2 is placed. At 58% that needs 9,140 um2 of core, which at
1:3 is 55.2 x 165.6 um. On the site grid (0.054 x 0.27 um) the core is
1,020 sites by 621 rows.

The outline that the flow uses is given below.

=====================  ======================
Item                   Value
=====================  ======================
Core                   55.08 x 167.67 um
Core area              9,235 um2
Pin band, every side   1.08 um
Die                    57.24 x 169.83 um
Height / width         2.97
Placed utilization     56.3% to 58.0%
=====================  ======================

The placed utilization is the check's figure (cells and taps over the
core) from runs 03, with and without the CRC change.
