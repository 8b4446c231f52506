# Causeway-SFL

Causeway-SFL is the eight-port broadcast snoop fabric link unit of an SMP
server processor, built in ASAP7 for 1.0 GHz. It joins one socket's on-die
coherence ring to eight off-socket links. Eight copies of one hardened port
partition (`sfl_port`, instances `u_port0` to `u_port7`) stand in a row on
the SerDes edge under one top level (`sfl_top`), which holds the slot
scheduler, the combined-response logic, the pending-command table, the
response tracker, the line buffers (eleven SRAMs in all), the ring-stop,
the APB4 registers and the memory-controller pass-through. Each port
carries one 256-bit flit per cycle each way and runs either locked to the
fabric clock (`fabric` mode) or on its PHY's word clock (`link` mode); scan
shift is the third mode. All three are to close at SS and FF on one routed
database.

![Top level after detailed routing](runs/sfl_top_route.png)

The picture shows the routed top of run T33: the eight partition slots
along the south edge, the line-buffer banks as four face-to-face pairs in
the SRAM row above them with the PCT on the west and the RT on the east,
the top's logic in the 65 um register band under the row, and the
crossbar and pass-through wires on M6 and M7 over the row and the
partitions, on the first frozen RTL and the taller die of that time.
`runs/sfl_top_place.png` shows run T42 after its tree step (record top_22,
on the final die of 547.92 x 319.44 um): the top's cells in the band
between the SRAM row and the partitions, and `runs/sfl_port_route.png`
the signed-off partition of run P18 after its ECO.

## Status

The design is **not signed off**. Figures in this section come from the
runs named beside them (records in `runs/`). The RTL of record is that
of commit a5d49a6 (with ce9e3a5's rewrite of one index for Icarus); the
function results are those of a local `make ci` on commit 9708d13, which
passed all 18 steps in 1,008 s.

The RTL of both levels was frozen at commit ab40f25 after a last round
of changes that answered run reports, review findings and failing bench
runs (specification, section 10). Four rounds for timing alone followed
on the top, each answering the worst start groups of a placed run (T38,
T39, T41) and keeping every port and register cycle for cycle: every
signal common to two consecutive RTLs traces the same in all twelve
bench runs, and assertions hold each added copy equal to its register.

**Partition.** On the outline of 57.24 x 154.44 um the partition routes
in 979 s on eight threads with no violation (run P17, record port_12),
where the taller outline took 2 h 54 min on six. Run P18 rebuilds it with
the RTL's state encoding kept, so that signoff's `rtl` check passes, and
with a buffer for the registers raised one tree level, so that clock slew
at TT reads 53.2 ps against 60. Its ECO now runs a shift-mode round and
then a round in the flow SDC, which repairs setup and hold where the
sign-off SDCs hide paths from OpenSTA (clock gates with their enable or
SE held at 1). After both rounds the
partition's full sign-off run on the ECO's database reads **SIGNOFF
PASS**, 28 checks passed, setup +13.1 ps and hold +11.8 ps in every mode
and corner (run P18, record port_12). The flow-SDC round's hold repair
added 4,147 cells, which took the routed density from 62.3% to 67.3%.
`make port-clocks` on the routed database reads fclk 266.7 to 308.1 ps,
pclk 266.7 to 295.0 ps and lclk 280.9 ps from the pin and 41.5 ps of
skew, against 330, 330, 350 and 80 ps. The outline check holds the placed
database at 57.7% (band 55 to 61%) and reports 62.3% routed.

**Top.** The top has been judged at the tree step only, on the final
outline (runs T39 to T42, record top_22), and not routed on this RTL.
T42, on the RTL of record, reads setup -105.4 ps and TNS -522 ps in the
flow SDC, and -120.3 ps in the fabric sign-off SDC on two endpoints
(`rst_ring_io` into the output `ring_wdata_ready`) with -55.6 ps next
(T41: -115.2 ps with five groups below -40 ps; T39: -147.7 ps and over a
dozen; T38: -171.9 ps). T42's trunk reached four partition pins at about
301 ps, against 200 ps in T41 and a budget of 230 ps, for a cause not yet
read, so the clock figures here are T41's: the trunk reaches the
partition pins at 199.0 to 200.4 ps, and the top's registers at 443.3 to
542.0 ps (mean 485.4 ps), balanced to the partitions' registers at
498.5 ps with no balance buffer. The hold pass reaches +10.0 ps in fabric
and link mode at no setup cost, and `make top-shift-hold` repairs
shift-mode hold from -126.8 to +10.1 ps (setup +601.7 ps). A stage ahead
of the tree now buffers `scan_mode`, which reached the partitions and the
clock-mux selects on one bare net (10.4 ns of slew on T39's placement),
and every scan chain ends at its main branch's flop nearest the
`scan_out` pin. The bump feed points are centred on the die's height.
The routed figures of the top below are those of run T33 on the first
frozen RTL, the latest routed data.

Targets against measured figures, each with the run that made it:

| Item | Target | Measured | Run |
|---|---|---|---|
| Partition cells (`EB_DEPTH` 5) | 27,000 planned, ceiling 40,500 | 25,955 synthesized | P18, signoff size |
| Top cells, own logic | 60,000 planned, ceiling 90,000 | 63,272 synthesized (buffers and ties aside); signoff's size check not run on this RTL | T41, Yosys |
| Partition setup WNS at SS, fabric and link | 0 | +13.1 ps (met) | P18 after its ECO, signoff |
| Partition hold WNS, every mode and corner | 0 | +11.8 ps (met) | P18 after its ECO, signoff |
| Partition DRC after detailed routing | 0 | 0 | P17, P18 |
| Partition outline, utilization | 58% placed | 57.7% placed (62.3% routed, reported) | P18, `make own-outline` |
| Skew within a partition | 80 ps | 41.5 ps (`make port-clocks`), 70.3 ps (signoff) | P18 after its ECO |
| fclk / pclk / lclk insertion inside the partition | 330 / 330 / 350 ps | 308.1 / 295.0 / 280.9 ps | P18 after its ECO, `make port-clocks` |
| Partition clock slew at TT | 60 ps | 53.4 ps (met) | P18 after its ECO, signoff |
| Partition scan chains | 4, shift through each | 4 chains, shift passes | P10 final netlist |
| Partition static IR drop | 1.0% share | 0.39% (met) | P18 after its ECO, signoff |
| Top scan chains | `scan_in[35:0]` to `scan_out[35:0]`, shift through each | 36 of 36 shift (76,214 flops) on the first frozen RTL | T33, `make own-shift` |
| Top setup at the tree, flow SDC, estimated wires | 0 | -105.4 ps, TNS -522 ps (open) | T42 |
| Top setup at the tree, fabric sign-off SDC | 0 | -120.3 ps on 2 endpoints, -55.6 ps next, TNS -889 ps (open) | T42 |
| Top hold at the tree, fabric / link / shift sign-off SDC | 0 | +10.0 / +10.0 / +10.1 ps; link without the PHY receive inputs (`tool:` row) | T41 and T42 (fabric, link), T41 (shift); `make top-hold-pass`, `make top-shift-hold` |
| Top setup WNS at SS, routed | 0 | -540.6 ps on the first frozen RTL (open) | T33, signoff |
| Top global route overflow | 0 | 0 on the first frozen RTL | T33 |
| Top DRC after detailed routing | 0 | 1 router violation at an SRAM's LEF obstruction on the first frozen RTL (open) | T33 |
| fclk trunk to each partition pin | 230 ps | 199.0 to 200.4 ps at the tree step, estimated; 224.6 to 301.8 ps in T42 (open) | T41, T42 |
| fclk insertion at the top's registers | 595 ps | 443.3 to 542.0 ps, estimated | T41 |
| Die | from the floorplan | 547.92 x 319.44 um | T39 to T42 |
| `port_flits_per_cycle` | 1.0 | 1.0 | `workload` |
| `cmds_per_cycle` | 0.5 | 0.5 | `workload` |
| `lb_beats_per_cycle` | 8.0 | 7.94 (open) | `workload` |
| `link_flits_per_cycle` | 1.0 | 1.0 | `linkrate` |
| `min_mux_phase_ps` | 450 | 500 | `modeswitch` in `make bench-phase` |
| Mutants, top / partition | 26 of 30, 14 of 20 in control | 30 / 29 of 30, 19 / 20 of 20 in control | `make ci` on 9708d13 |
| Coverage, lines and branches | 90% | top 99.57 / 99.04%, partition 98.96 / 98.97% | `make ci` on 9708d13 |
| Channels | at most 12 um | 10.01 um | T33, `make own-channels` |
| SLVT share | at most 25% of cells | top 16.2% (T33); partition: clock cells only | `make own-slvt` |
| Static IR drop, top share | 1.5% | VDD 3.34%, VSS 2.73% on the first frozen RTL and the old bumps (open) | T33, signoff |
| Static IR drop, both levels | 2.5% | 3.06% on the first frozen RTL (open) | T33 with P13, `make own-ir` |
| CI time | about 20 minutes | 886 s and 1,008 s in two lanes (1,455 s serial) | local `make ci` on 5acc2ce and 9708d13 |

Closed so far:

- Specification, interface, review table and integration notes (`doc/`),
  with the constraints of both levels by mode, every exception with its
  reason, and the flow SDCs' differences (integration notes, section 7).
- Murphi models of the messages and of the combined-response pipeline
  (`make model`, outside CI).
- RTL of every unit at full size; the partition at `EB_DEPTH` 5.
- The self-checking testbench: twelve runs, all passing on the RTL of
  record, with mutants and coverage above their bars at both levels.
  Two mutants survive as before: the line buffer's write-wait count
  during reset (`top_lb.sv`), which changes no output because every
  activation reloads the count, and a partition staging clock gate's test
  enable held at 0, which acts only while `scan_en` is high.
- The partition: SIGNOFF PASS on the final outline from the sources,
  with its ECO rounds, clock targets and outline check met (run P18).
- `make views`: the hand-off views of both levels from the signed-off
  databases (integration notes, section 6). Run only on placed
  databases with `VIEW_ESTIMATES=1` so far.
- CI in two lanes side by side, 886 to 1,008 s on this machine.

Open (each miss stands in `signoff/pending` with its figure):

- The top is not routed on the RTL of record: setup at the tree step is
  -120.3 ps (T42), and routing waits until it is within about 5% of the
  period. The output `ring_wdata_ready` is formed from `rst_ring_io`
  through logic, and several other ring-stop outputs leave through a mux
  rather than from a register; T42's trunk to four partition pins is
  over its budget.
  Its routed, sign-off, grid, clock-slew and port-skew figures are those
  of run T33 on the first frozen RTL and the old bumps.
- The partition's ECO round in the flow SDC adds 4,147 cells, most of
  them hold cells on scan paths under its 20 ps margin, and the routed
  density rises to 67.3% (57.7% placed, which the outline check judges).
- Link-mode hold on the PHY receive inputs: signoff times them from lclk
  at the block pin, because lclk reaches registers only inside the
  partitions (a `tool:` row); the partition's own sign-off of the same
  ports and the flat timing stand in, and the top's hold pass leaves
  these inputs out.
- The power grid: the bump rows are now centred on the die, but the drop
  has not been measured on a layout since; the grid itself is unchanged.
- A combined response lost after its merge, to a link reset or mode write
  of the port or to a failed port of a pass-through socket, leaves copies
  that the unit cannot correct (specification, section 2.5).
- `lb_beats_per_cycle` 7.94 against the locked 8.0, after three attempts.
- `min_mux_phase_ps`: signoff's design check refuses the bind that the
  phase monitor needs, so `make bench-phase` (500 ps) stands in (a
  `tool:` row).
- The testbench never loses a line beat in the middle of a line in link
  mode, and gate-level simulation of the top has not been run on this
  RTL. Three of the top's four scan chains end 164 to 343 um from their
  pins, since the main clock branch has no flop nearer.
- Opening SDFHx2 to SDFHx4 to the top's repair stalled global placement
  (run T40), so the top's scan flops stay at SDFHx1.


## Using the repository

The test command, which CI runs, is:

    make ci

It runs `signoff run --only lock,design,bench,coverage` on both levels
and the mutants of both levels, the
clock-mux phase build and its self-test, the four-state check and its
self-test, the partition's flow through global placement with its own
checks, its pin places and their bad-input tests, early sign-off of both levels (the partition's
placed database, the top's synthesized netlist), the floorplan and
scan-target check with its bad-input test, and the own sign-off scripts
on their bad inputs, in two lanes side by side, with each step's time.
It closes with a line `ci: N passed, N failed, T s`.
The top's goals check is left to the full sign-off run (`make signoff`),
since one of its goals, the outline's area, is measured only on a layout;
the throughput goals of the `workload` run are checked there with it.

Other entry points:

| Command | What it does |
|---|---|
| `make bench` | the top-level testbench on the RTL (Verilator), twelve runs |
| `make cases` | regenerates `tests/cases/` from the Python reference model |
| `make bench-phase` | the same bench with the clock-mux phase monitor bound |
| `make model` | both Murphi models with rumur (outside CI, about 5 minutes on four threads) |
| `make port-place`, `make top-place` | each level through placement |
| `make port-timing`, `make top-timing` | placed timing per mode at SS |
| `make port-cts`, `port-grt`, `port-route`, `port-eco`, `port-views` | the partition from its tree to GDS, ECO and the views for the top |
| `make top-cts`, `top-hold-pass`, `top-shift-hold`, `top-grt`, `top-route`, `top-final`, `top-eco` | the top from its tree to GDS and ECO; the hold pass repairs hold in the fabric and link sign-off SDCs within setup slack, and the shift-hold step repairs shift-mode hold in a session of its own, partition input pins left out |
| `make top-repair-trial` | the tree step's repair (`flow/scripts/top_tree_repair.tcl`) run again on its balanced and stitched database, with the settings given on the command line |
| `make top-route-trial` | one detailed-route pass of the top, for layout and sign-off checks on a database that still has violations |
| `make port-pins` | holds a view of the placed partition to the fixed pin places |
| `make signoff` | both levels from the sources to GDS, `signoff run` on each, then `make own-checks` (hours) |
| `make own-checks` | the project's own sign-off scripts and their bad-input tests |
| `make views` | the hand-off views of both levels (GDS, LEF, Liberty, netlist, SPEF, SDC) from the ECO variant and its sign-off runs, in `build/views/`; also the last step of `make signoff` |
| `make xcheck` | four-state Icarus simulation after reset |

Build output goes to `build/`, which may be a link to a cache folder.

## Tools

The project needs the installed tools below, used where they lie:

- `signoff`, the project's sign-off command (`signoff help`); only its
  SIGNOFF PASS counts as signed off.
- OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`) with the asap7 platform.
- Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout.
- rumur (Debian package, installed by `make model` when missing).
