Runs
====

Port partition
--------------

The table lists the runs of ``sfl_port``. Slack is at SS with the 5%
derate and ideal clocks, in ps, fabric and link mode alike unless both
are given. Overflow is global placement's final figure up to P6 and
global routing's from P7 on. DRC is the detailed router's count at the
end, and P8 is the first routed run.

=====  ==========================  ===============  ============  ==========  ========  ========  ===========  ========================  ======
Run    Design                      Stage reached    WNS fab/link  TNS         Hold WNS  Overflow  DRC          Area, utilization         Record
=====  ==========================  ===============  ============  ==========  ========  ========  ===========  ========================  ======
P1     RTL, ``EB_DEPTH`` 5         synthesis        --            --          --        --        not routed   4,440 um2, 27,067 cells   port_01
P2     RTL, ``EB_DEPTH`` 6         synthesis        --            --          --        --        not routed   4,678 um2, 28,814 cells   port_01
P3     RTL, serial CRC             3_4 resized      -2299/-2299   -440,469    +18.8     0.0998    not routed   5,357 um2, 58.0%          port_03
P4     RTL copy, matrix CRC        3_5 placed       -1.6/-1.6     -18.0       +18.5     0.0993    not routed   5,200 um2, 56.3%          port_03
P5     RTL 00ffbbc, matrix CRC     3_5 placed       -1.6/-1.6     -18.0       +18.5     0.0993    not routed   5,200 um2, 56.3%          port_03
P6     RTL 2610b88, chains, tree   4_cts            -37.6/-37.6   -2,954.0    +3.5      --        not routed   5,781 um2, 63%            port_05
P7     P6, routed                  5_2 stopped      -46.7 (flow)  -4,285.7    +10.0     0         1,038        5,794 um2, 63%            port_06
P8     P6 place, HB hold, layers   6_final          -28.4/-28.4   -1,610      -16.9     0         0            5,710 um2, 61.8%          port_07
P10    Mux clear, shift, skew      6_final          -46.0/-46.0   -1,950      -6.2      0         0            5,666 um2, 61.3%          port_08
P11    Fixed pins, ``enable_f``    6_final          -7.2/-7.2     -10.6       -8.9      0         0            5,672 um2, 61.4%          port_09
P12    P11 rebuilt from sources    6_final          -7.2/-7.2     --          -8.9      0         0            5,672 um2, 61.4%          port_10
P13    P12 rebuilt                 6_final          -7.2/-7.2     -10.6       -8.9      0         0            5,672 um2, 61.4%          port_10
P13    ECO, shift-mode hold        6_final (eco)    -7.1/-7.1     -11.2       +2.2      0         0            5,814 um2, 63.0%          port_10
P14    P13 rebuilt                 6_final          --            --          --        0         0            --                        top_20
P15    port_11 clock structure     4_cts            +1.2/+1.2     --          +30.9     --        not routed   5,351 um2, 57.9%          port_11
P16    RTL 1227f59 (P-r3), new     4_cts            --            --          --        --        not routed   25,983 cells              top_21
P17    ab40f25, final outline      6_final (eco)    +1.6/+1.6     0           +0.7      0         0            5,179 um2, 62.3%          port_12
P18    P17, encoding, raised buf   6_final (eco)    -7.4/-7.4     -17.4       -3.1      0         0            28,976 cells, 62.3%       port_12
P18    ECO, shift and flow rounds  6_final (eco)    +13.1/+13.1   0           +11.8     0         0            33,123 cells, 67.3%       port_12
P19    P18 rebuilt from sources    6_final (eco)    -73.8 shift   --          +11.9     0         0            33,032 cells              port_13
P20    scan_en tree, leaf span     6_final (eco)    +16.2/+16.2   0           +10.6     0         0            33,303 cells              port_14
P21    P20 rebuilt from sources    6_final (eco)    +16.2/+16.2   0           +10.6     0         0            33,303 cells              port_15
=====  ==========================  ===============  ============  ==========  ========  ========  ===========  ========================  ======

Runs P3 and P4 share the outline of 57.24 x 169.83 um and the flow of
``flow/sfl_port``. From P6 on, slack is with the built tree and propagated
clocks, and hold is at SS. Shift mode has +805 ps (P3) and +803 ps (P4) of setup
slack. Records port_02 and port_04 cover the flow's own faults and the CI
checks on the database of run P3.

Run P8 gives sign-off's figures on the routed layout: setup at SS in
fabric and link mode, and the worst hold of every mode and corner (shift
mode at FF). Its hold repair used the HB delay cells, and its global
routing derated each layer on its own (record port_07).

Run P10 starts again from synthesis with the synchronized clock-mux
clear. Its tree step repairs shift-mode hold and the ``scan_en`` tree in a
session of its own, matches the two mux gate branches and delays the
transmit buffer's entry gates (record port_08). Its figures are
sign-off's, as for P8, from a run of the timing, layout and crossings
checks.

Run P11 holds the pins of P10 fixed, registers ``fab_enable`` at the
partition's input and keeps synchronizer first stages off the ends of
scan segments (record port_09). Its figures are sign-off's, from a full
run on the routed database.

Run P12 rebuilds P11's RTL and flow from the sources on an empty build
folder (record port_10). Its slack is sign-off's, from a full run that
had not ended when its machine was replaced, and its TNS was not read.

Run P13 rebuilds P12 once more, with the same router counts at every
pass (record port_10), and is the first on which the ECO stage ran. Its
figures are sign-off's, from full runs on the base route and on the
ECO's database.

Run P15 builds the tree of record port_11 on a copy of P-base's placement
of the first frozen RTL; its slack is setup and hold at SS after the tree
with placement estimates. Run P16 takes the RTL of commit 1227f59 (the
same partition RTL as commit ab40f25) with that clock structure from
synthesis to its tree step, on the outline of 57.24 x 169.83 um: fclk
254.6 to 304.5 ps, pclk 266.0 to 304.5 ps and lclk 306.4 ps from the pin,
skew 49.9 ps (``make port-clocks`` on ``4_cts.odb``, placement
estimates), and 55.0% utilization after the tree (52.6% at placement,
which led to the outline of 57.24 x 154.44 um). An earlier build of the
same RTL with the old clock flow (P16-r2) gave T37 its views (mean fclk
insertion 447.0 ps).

Top level
---------

The table lists the runs of ``sfl_top``, with the same conventions. TNS
counts every clock group of fabric mode. Runs T1 to T4 use a stand-in
view of the partition (45 x 135 um), and T5 on the abstract of the placed
partition of run P4. Area is the standard cells' (placement area for T5),
without partitions and SRAMs.

======  =======================  =====================  ===============  ========  ========  ========  ==========  ========================  ======
Run     Design                   Stage reached          WNS fab/link     TNS       Hold WNS  Overflow  DRC         Area                      Record
======  =======================  =====================  ===============  ========  ========  ========  ==========  ========================  ======
T1      RTL, stand-in partition  synthesis              -431 (no wires)  --        --        --        not routed  11,050 um2, 99,632 cells  top_01
T2      T1, stages fenced        3_3 failed (GPL-0307)  --               --        --        0.276     not routed  --                        top_02
T3      T1, stages placed        3_5 placed             -842/-842        -925,848  -5.6      0.194     not routed  --                        top_02
T4      T3, partial blockages    3_5 failed (DPL-0036)  --               --        --        --        not routed  --                        top_02
T5      T1, partition abstract   3_5 placed             -732/-732        -885,922  +12.1     0.194     not routed  15,847 um2                top_03
T6-T10  T5, early sign-off       --                     --               --        --        --        --          --                        top_04
T11     later RTL                synthesis              --               --        --        --        not routed  10,200 um2, 85,561 cells  top_01
T12     RTL of the first round   3_5 placed             -472/-722        -762,498  +12.1     0.192     not routed  11,501 um2                top_05
T13     RTL of the second round  3_5 placed             -462/-722        -228,544  +11.9     0.195     not routed  11,477 um2                top_05
T14     T13 placement, own tree  4_1 tree, repair cut   -1134 (flow)     -237,131  --        0.194     not routed  --                        top_06
T15     RTL cfbaf06              4 tree, repaired       -504 (flow)      -441,960  -161      0.194     not routed  10,183 um2                top_06
T16     T15, leaf balance        4 tree, repaired       -508 (flow)      -475,982  -120      0.194     not routed  10,183 um2                top_06
T17     T16, 25 um band          4 tree, repair abort   -1124 (flow)     --        --        0.0999    not routed  10,101 um2                top_09
T18     T17, 30 um bank gaps     5_1 global route       -1108 (flow)     -1514687  -67       0.0994    not routed  10,101 um2                top_10
T19     T18, gap keep-out        3_5 placed             --               --        --        0.151     not routed  10,101 um2                top_09
T20     T18, 60 um street        3_5 placed             --               --        --        0.0989    not routed  10,101 um2                top_09
T21     T18, 45 um band          4_1 tree, RSZ-0060     --               --        -52.7     0.0999    not routed  10,101 um2                top_11
T22     T18, 65 um band          3_5 placed             --               --        --        0.0998    not routed  10,101 um2                top_11
T23     T21 place, HB hold       5_2 route, 1st pass    -1200 (flow)     -1595097  -88.0     0.0999    125,593     10,101 um2                top_13
T24     T23, SRAM clock buffers  4_1 tree               -1200 (flow)     -1554908  -72.8     0.0999    not routed  10,101 um2                top_13
T25     RTL of record top_12     synthesis              +80.5 (synth)    0         --        --        not routed  57,464 cells              top_12
T26     1dc3f18, 65 um band      5_2 route, one pass    -1293 (flow)     -1327142  -15.1     0.0988    42,897      10,530 um2                top_14
T27     RTL, register copies     3_5 placed             -652/-801        -485,604  +11.9     0.0998    not routed  10,059 um2, 57,983 cells  top_15
T28     T27, free banks, masks   3_5 placed             -653/-801        -498,111  +12.0     0.0997    not routed  10,094 um2, 58,244 cells  top_15
T29     T28, tail entry written  3_5 placed             -655/-801        -346,961  +11.9     0.0989    not routed  10,066 um2, 58,022 cells  top_15
T30     1736142, pin strips      5_2 route, 1st pass    -1238 (flow)     -1159548  -26.2     0.0993    lost        58,181 cells              top_16
T31     T30, names kept          5_2 route, 1st pass    -772 (flow)      -1298594  +2.7      0.0987    killed      10,621 um2, 64,925 cells  top_17
T32     retimed RTL, repeaters   5_2 route, stopped     -657 (flow)      -392633   -19.5     0.0989    stopped     10,781 um2, 66,193 cells  top_18
T33     T32 RTL, flow 6df628a    6_final, GDS           -541/-541        -534,800  -422.7    0.0991    1           13,550 um2, 59,083 cells  top_18
T34     299c4a6, repair order    5_2 route, 30 passes   -316 (flow)      -194,343  -49.8     0         1 (lost)    --                        top_19
T35     T34 rebuilt, P14 views   5_1 global route       -422 (flow)      -179,194  +9.8      0         not routed  --                        top_20
T36     299c4a6, new clock tree  4 tree, repaired       -296 (flow)      -125,409  +2.6      --        not routed  --                        top_21
T37     18a8742, P16-r2 views    4 tree, repaired       -172 (flow)      -3,539    +10.0     --        not routed  62,465 cells (Yosys)      top_21
T38     T37 place, P16 views     4 tree, hold pass      -172 (flow)      -3,896    +10.0     --        not routed  --                        top_21
T39     40ea1f3, final outline   4 tree, hold pass      -148 (flow)      -19,056   +10.0     --        not routed  69,643 cells (Yosys)      top_22
T40     c6990ce, SDFH sizing     3_3 stopped            --               --        --        --        not routed  --                        top_22
T41     8ad6ffd, control tree    4 tree, shift hold     -115 (flow)      -3,448    +10.0     --        not routed  63,272 cells (own logic)  top_22
T42     a5d49a6                  4 tree, hold pass      -105 (flow)      -522      +10.0     --        not routed  63,282 cells (own logic)  top_22
T43     48132ab                  6_final, GDS           -242/-242        -22,510   -118.8    0         1           90,649 cells at the tree  top_23
T44     32b866d, flow 0d074fd    6_final, GDS           -227/-227        -12,810   -117.1    0         0           91,735 cells at the tree  top_25
T45     35151ac, flow 3a33b94    5_2 route, 3rd pass    -61 (fabric)     -653      +10.0     0         stopped     93,163 cells at the tree  top_26
T47     9832407, flow 7cdc344    6_final, GDS           -139/-139        -26,097   -40.7     0         0           94,449 cells at the tree  top_28
T48     de6beba, flow 2244d82    4 tree, stopped        -461 (flow)      -58,358   --        --        not routed  79,423 cells (Yosys)      top_29
T49     8fa5e6d, flow c86e683    4 tree, stopped        -444 (placed)    --        --        --        not routed  79,800 cells (Yosys)      top_29
T50     2b5f9b6, flow c86e683    4 tree, stopped        -444 (placed)    --        --        --        not routed  80,300 cells (Yosys)      top_29
T51     57725aa, flow c86e683    5_1 global route       -86 (flow)       -938      +10.0     0         not routed  108,376 cells at tree     top_29
T52     de9403c, flow c86e683    4 tree, stopped        -606 (placed)    --        --        --        not routed  87,222 cells synthesized  top_30
T53     2c48c73, flow c86e683    6_final, GDS           -91 (flow)       -3,063    +10.0     0         0            115,235 cells at tree     top_30
======  =======================  =====================  ===============  ========  ========  ========  ==========  ========================  ======

Runs T12 and T13 use the partition abstract of T5. Link mode had the
same fclk slack as fabric mode up to T5, and from T12 on its worst paths
are the PHY inputs, timed against the partition view's fclk arcs. Those
add TNS that is not real (record top_03).

Runs T14 and T15 build the top's own clock tree and use partition views
written from the partition's database after its tree. Their slack comes
from the flow's SDC (fabric budgets, ``scan_en`` free) with propagated
clocks: T14 from the repair's own table before repair, T15 and T16 at
the end of the tree step, after 40 setup iterations and 16,056 and
17,733 hold buffers. Area for T15 is the standard
cells' at the start of placement. Global routing of T14 did not end (record top_07).

Runs T17 to T20 use the same netlist and views with the floorplan of
record top_09 (25 um register band). T17's tree step aborted in setup
repair. T18's slack is from the end of the tree step, with no setup
repair and 14,376 hold buffers, and its global route kept overflow over
the centre of the SRAM row (record top_10). Runs T21 and T22 raise the
register band to 45 um and 65 um (record top_11). T21's hold is the
worst endpoint when its hold repair ran out of buffers.

Runs T23 and T24 build the tree again on T21's placement with hold repair
allowed the HB delay cells, and T24 gives each SRAM clock a buffer of its
own. T23's global route ends with no overflow, and its DRC figure is the
detailed router's count after its first pass, when the run was stopped
(record top_13). Run T25 is a synthesis only, of the RTL that registers
the line buffer's offers and picks its first matching round a cycle ahead
(record top_12). Its slack is OpenSTA's on the synthesized netlist with
ideal clocks and the partitions' outputs taken at their pins, and its
cells are signoff's size check.

Run T26 takes the RTL of T25 with the routed partition of run P10 from
synthesis, on a 65 um register band with a placement density of 0.38 and
global-route reductions of 0.40, 0.25, 0.15 and 0.05 on M2 to M5 (record
top_14). Its slack is the tree step's, with propagated clocks and no
setup repair, and its DRC figure the detailed router's count after one
pass.

Runs T27 to T29 place the RTL that gives the top's high-fanout control
registers copies of their own (record top_15), on the floorplan and
partition views of run T26. Their slack is OpenSTA's at placement with
estimated parasitics and ideal clocks. The fabric WNS of each is a
partition's unstitched ``scan_out`` path, and the worst other path is
-594.7 ps in T27, -570.4 ps in T28 and -450.1 ps in T29. Area is the
standard cells' at the floorplan, and cells are signoff's size check.

Run T30 takes the RTL of T29 from synthesis with register arrays mapped
one element a word and a 10 um strip of low density above each
partition (record top_16). Its slack is a fabric-mode session on
``4_cts.odb`` with propagated clocks and no setup repair. Its first
detailed-route pass had 14,734 violations at 40% when the machine that
ran it was replaced and its databases were lost.

Runs T31 and T32 read slack on the tree step's database before timing
repair (``make top-repair-trial``), hold at the end of the tree step,
and cells as Yosys counts them (record top_17). T31 keeps the RTL's
register names and state encodings in synthesis, and its first
detailed-route pass was killed by the kernel for memory at 80% with
27,008 violations. T32 takes the retimed RTL with repeaters on long
output-port wires and the 10% ``scan_out`` budget outside shift, which
signoff's sdc check refused and which is back at 50%.

Run T32 went through detailed routing until its fourth pass (6,639
violations after the third), when it was stopped to give the router to
T33 (record top_18). Run T33 is the first routed top: its figures are
sign-off's on the routed database (setup at SS in fabric and link mode,
TNS of fabric mode at SS, the worst hold of every mode and corner, which
is shift mode's), its DRC figure is the router's count at the end, and
its area and cells are signoff's placement and size checks.

Run T34 takes the frozen RTL with the tree step's new repair order, the
shift-mode clock branch balance and the last hold and shift-hold steps
(record top_19). Its slack and hold are the flow SDC's at the end of the
tree step, before the last hold pass (+10.0 ps after it); overflow is
global routing's. Its detailed route held one violation from about the
twentieth pass, and its databases were lost with its machine before the
GDS. Run T35 rebuilds it to global route with partition views from the
tree-stage database of partition run P14 (record top_20); its slack is
the flow SDC's after the last hold pass. P14 rebuilds P13 to
``6_final.odb`` with the same router counts; it was not signed off.

Run T43 is the first routed top on the RTL of record. Its slack, TNS
and hold are sign-off's on the final database before any ECO (setup at
SS in fabric and link mode, fabric TNS at SS, and the worst hold of every
mode and corner, link mode's PHY receive inputs at FF). Its DRC figure is
the detailed router's count at the end, its overflow that of the global
route after the clock nets' rules were taken off, and its cells are the
tree step's, taps aside (record top_23).

Run T44 takes the read-data select copies and the flow's fixes at the
causes of T43's misses (record top_25). Its figures are sign-off's on the
final database, whose ECO stopped on DRT-1231 and was not signed off
(setup at SS in fabric and link mode, fabric TNS at SS, the worst hold of
every mode and corner, link mode's PHY receive inputs at FF). Its DRC
figure is the detailed router's count at the end, and its cells are the
tree step's, taps aside. Record top_24 gives T43's ECO, routed in full
and not signed off.

Runs T36 to T38 judge the top's new clock structure and the last RTL
round at the tree step (record top_21). T36 takes the first frozen RTL,
T37 the RTL of commit 18a8742 and T38 reuses T37's placement with P16's
views. Their slack and TNS are the flow SDC's at the end of the tree
step, their hold the tree step's (T38: after ``make top-hold-pass`` in
the fabric and link sign-off SDCs), and T37's cells are Yosys's count of
the top's own logic, buffers and ties aside.
