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

The picture shows the routed top of run T43 on the final die of
547.92 x 319.44 um, before its ECO: the eight partition slots along the
south edge with the pass-through and crossbar wires on M6 over them, the
line-buffer banks as four face-to-face pairs in the SRAM row at the
north with the PCT on the west and the RT on the east, and the top's
logic in the register band between the row and the partitions.
`runs/sfl_top_place.png` shows run T42 after its tree step (record
top_22), and `runs/sfl_port_route.png` the signed-off partition of run
P18 after its ECO.

## Status

The design is **not signed off**. Figures in this section come from the
runs named beside them (records in `runs/`). The RTL of record is that
of commit 48132ab. The function results are those of a local run of CI's
function lane on commit 00282a0 (all eight steps passed in 893 s), and
CI's layout lane passed all ten steps in 729 s on commit 4d56be9. Run
T43 was built from commit 48132ab up to its tree step and with the
global-route setting of commit dbf112e from there on.

The RTL of both levels was frozen at commit ab40f25 after a last round
of changes that answered run reports, review findings and failing bench
runs (specification, section 10). Five rounds for timing alone followed
on the top, each answering the worst start groups of a placed run (T38
to T42) and keeping every port and register cycle for cycle: every
signal common to two consecutive RTLs traces the same in all twelve
bench runs, and assertions hold each added copy equal to its register.

**Partition.** On the outline of 57.24 x 154.44 um the partition routes
in 979 s on eight threads with no violation. Its ECO runs a shift-mode
round and then a round in the flow SDC, which repairs setup and hold
where the sign-off SDCs hide paths from OpenSTA (clock gates with their
enable or SE held at 1). After both rounds the partition's full sign-off
run reads **SIGNOFF PASS**, 28 checks passed, setup +13.1 ps and hold
+11.8 ps in every mode and corner (run P18, record port_12). The
flow-SDC round's hold repair added 4,147 cells, which took the routed
density from 62.3% to 67.3%. `make port-clocks` on the routed database
reads fclk 266.7 to 308.1 ps, pclk 266.7 to 295.0 ps and lclk 280.9 ps
from the pin and 41.5 ps of skew, against 330, 330, 350 and 80 ps. Every
register of the clock multiplexer is timed by sign-off in fabric and link
mode at SS and FF (`make mux-timing`, `runs/port_mux_timing.txt`, worst
setup +587.6 ps and hold +20.0 ps). `make views-port` has written the
partition's hand-off views from the signed-off database and its sign-off
run.

**Top.** Run T43 is the first routed top on the RTL of record (record
top_23). At the tree step it read -68.3 ps in the flow SDC and -82.9 ps
in the fabric sign-off SDC (T42: -105.4 and -120.3 ps), with the trunk
at 199.0 to 200.2 ps and the top's registers at 432.9 to 515.0 ps, once
the balancing steps kept their first targets. Global routing ended with
no overflow once the clock nets' non-default rules were taken off, and
the detailed route left one M4 spacing violation at an SRAM's LEF
obstruction, the same as in T33. Sign-off of the routed database, before
any ECO, passes gatesim, equiv, rtl, lvs, drc, power, grid, crossings and
the function checks, and fails slack (setup -241.8 ps at SS, 549
endpoints, led by a hold cell ahead of a pass-through input buffer),
electrical (3,173 slew pins at SS), clock-pin slew at TT (137.4 ps on
121 pins) and IR drop (VSS 2.41%, VDD 2.04% against 1.5%). Every
port-skew item passes (T33: 125.6 ps against 50). The ECO, which now reads the final step's parasitics,
repairs the routed database to -48.3 ps in the flow SDC, but its
detailed route stopped on a pin with no access point (DRT-1231), for
which the top's ECO has no retry yet, after it had twice been killed
for memory beside the sign-off run.

Targets against measured figures, each with the run that made it:

| Item | Target | Measured | Run |
|---|---|---|---|
| Partition cells (`EB_DEPTH` 5) | 27,000 planned, ceiling 40,500 | 25,955 synthesized | P18, signoff size |
| Top cells, own logic | 60,000 planned, ceiling 90,000 | 63,282 synthesized (buffers and ties aside); signoff's size check passes | T42 (Yosys), T43 (signoff) |
| Whole block, placed cells | about 192,000 (requirements) | 355,633: 90,649 in the top at its tree step and 33,123 in each partition, taps and fill aside (specification, section 6.4) | T43, P18 |
| Partition setup WNS at SS, fabric and link | 0 | +13.1 ps (met) | P18 after its ECO, signoff |
| Partition hold WNS, every mode and corner | 0 | +11.8 ps (met) | P18 after its ECO, signoff |
| Partition DRC after detailed routing | 0 | 0 | P17, P18 |
| Partition outline, utilization | 58% placed | 57.7% placed (62.3% routed, reported) | P18, `make own-outline` |
| Skew within a partition | 80 ps | 41.5 ps (`make port-clocks`), 70.3 ps (signoff) | P18 after its ECO |
| fclk / pclk / lclk insertion inside the partition | 330 / 330 / 350 ps | 308.1 / 295.0 / 280.9 ps | P18 after its ECO, `make port-clocks` |
| Partition clock slew at TT | 60 ps | 53.4 ps (met) | P18 after its ECO, signoff |
| Partition scan chains | 4, shift through each | 4 chains, shift passes | P10 final netlist |
| Partition static IR drop | 1.0% share | 0.39% (met) | P18 after its ECO, signoff |
| Clock-mux registers timed, fabric and link, SS and FF | every one | 24 flops and 2 gate enables, setup +587.6 ps, hold +20.0 ps | P18, `make mux-timing` |
| Top scan chains | `scan_in[35:0]` to `scan_out[35:0]`, shift through each | 36 of 36 shift (76,214 flops) on the first frozen RTL; not run on T43 | T33, `make own-shift` |
| Top setup at the tree, flow SDC, estimated wires | 0 | -68.3 ps, TNS -1,262 ps | T43 |
| Top setup at the tree, fabric sign-off SDC | 0 | -82.9 ps, TNS -2,640 ps | T43 |
| Top hold at the tree, fabric / link / shift sign-off SDC | 0 | +10.0 / +10.0 / +10.0 ps; link without the PHY receive inputs (`tool:` row) | T43, `make top-hold-pass`, `make top-shift-hold` |
| Top global route overflow | 0 | 0 | T43 |
| Top router violations | 0 | 1, M4 spacing at an SRAM's LEF obstruction (open) | T43 |
| Top DRC deck | clean | passes on 352 of 1,760 windows, the SRAMs as their LEF pins | T43, signoff |
| Top LVS, gate-level simulation, equivalence | pass | pass | T43, signoff |
| Top setup WNS at SS, routed | 0 | -241.8 ps, 549 endpoints, TNS -22.5 ns, before the ECO (open) | T43, signoff |
| Top hold WNS, routed, fabric / shift | 0 | -44.3 ps at FF / -76.0 ps at TT, before the ECO (open) | T43, signoff |
| Top slew pins at SS, routed | 0 | 3,173 before the ECO (open) | T43, signoff |
| Top port skew, routed | 50 ps | every port-skew item passes | T43, signoff |
| Top clock-pin slew at TT, routed | 60 ps | 137.4 ps on 121 of 13,541 pins (open) | T43, signoff |
| fclk trunk to each partition pin | 230 ps | 199.0 to 200.2 ps at the tree step, estimated | T43 |
| fclk insertion at the top's registers | 595 ps | 432.9 to 515.0 ps at the tree step, estimated | T43 |
| Die | from the floorplan | 547.92 x 319.44 um | T39 to T43 |
| `port_flits_per_cycle` | 1.0 | 1.0 | `workload` |
| `cmds_per_cycle` | 0.5 | 0.5 | `workload` |
| `lb_beats_per_cycle` | 8.0 | 7.94 (open) | `workload` |
| `link_flits_per_cycle` | 1.0 | 1.0 | `linkrate` |
| `min_mux_phase_ps` | 450 | 500 at every port, both switch directions | `modeswitch` in `make bench-phase` |
| Mutants, top / partition | 26 of 30, 14 of 20 in control | 30 / 29 of 30, 19 / 20 of 20 in control | CI's function lane on 00282a0 |
| Coverage, lines and branches | 90% | top 99.57 / 99.04%, partition 98.96 / 98.97% | CI's function lane on 00282a0 |
| Channels | at most 12 um | 10.01 um | T33, `make own-channels` |
| SLVT share | at most 25% of cells | top 16.2% (T33); partition: clock cells only | `make own-slvt` |
| Static IR drop, top share | 1.5% | VSS 2.41%, VDD 2.04% (open) | T43, signoff |
| Static IR drop, both levels | 2.5% | 3.06% on the first frozen RTL (open); not run on T43 | T33 with P13, `make own-ir` |
| CI time | about 20 minutes | 886 s and 1,008 s in two lanes (1,455 s serial); function lane 893 s, layout lane 729 s | local `make ci` on 5acc2ce and 9708d13, lanes on 00282a0 and 4d56be9 |

Closed so far:

- Specification, interface, review table and integration notes (`doc/`),
  with the constraints of both levels by mode, every exception with its
  reason, the flow SDCs' differences (integration notes, section 7), the
  pass-through bus, the clock multiplexer's sign-off timing and the
  checks left to the chip (integration notes, sections 1.1, 2.1 and 9).
- Murphi models of the messages and of the combined-response pipeline
  (`make model`, outside CI).
- RTL of every unit at full size; the partition at `EB_DEPTH` 5.
- The self-checking testbench: twelve runs, all passing on the RTL of
  record, with mutants and coverage above their bars at both levels. A
  run now fails when a case file is missing or empty, or when it ends
  short of its script (`make bench-selftest-missing`). Two mutants
  survive as before: the line buffer's write-wait count during reset
  (`top_lb.sv`), which changes no output because every activation
  reloads the count, and a partition staging clock gate's test enable
  held at 0, which acts only while `scan_en` is high.
- The clock-mux switch test: every port switched both ways under
  traffic on the other seven, narrowest high and low phase 500 ps at
  every port and direction against 450 (specification, section 8.4).
- The partition: SIGNOFF PASS on the final outline from the sources,
  with its ECO rounds, clock targets and outline check met (run P18),
  and its hand-off views written from that run (`make views-port`).
- The top routed on the RTL of record with no global-route overflow, and
  sign-off's gatesim, equiv, rtl, lvs, drc, power, grid, crossings,
  sdc, constrained and port-skew checks passing on it (run T43).
- CI in two lanes side by side, 886 to 1,008 s on this machine.

Open (each miss stands in `signoff/pending` with its figure):

- Top timing: setup -241.8 ps and hold -76.0 ps (shift, TT) on the routed
  database before its ECO, and 3,173 slew pins (T43). The ECO repairs the
  routed database to -48.3 ps in the flow SDC, but its detailed route
  stopped on DRT-1231, which the top's ECO does not yet retry as the
  partition's does. The worst tree-step group,
  `u_ring/rdata_taken_q` into the ring-stop's read data (-82.9 ps), waits
  for an RTL copy of its register per 16 bits.
- One router violation at the top, an M4 spacing to the LEF obstruction
  of `u_pct/u_sram_high`, as in T33; its cause at the SRAM's pin edge has
  not been fixed.
- The top's static drop: VSS 2.41% and VDD 2.04% against 1.5% (T43),
  worst at x = 186 um over the PCT's SRAMs but 10 to 17 mV over the whole
  SRAM row and register band, so the mesh itself must change; the grid is
  unchanged since T33.
- Clock-pin slew at TT on the routed top: 137.4 ps against 60 on 121
  pins below the line buffer's split clock gates (T43).
- The partition's ECO round in the flow SDC adds 4,147 cells, most of
  them hold cells on scan paths under its 20 ps margin, and the routed
  density rises to 67.3% (57.7% placed, which the outline check judges).
- Link-mode hold on the PHY receive inputs: signoff times them from lclk
  at the block pin, because lclk reaches registers only inside the
  partitions (a `tool:` row); the partition's own sign-off of the same
  ports and the flat timing stand in, and the top's hold pass leaves
  these inputs out.
- A combined response lost after its merge, to a link reset or mode write
  of the port or to a failed port of a pass-through socket, leaves copies
  that the unit cannot correct (specification, section 2.5).
- `lb_beats_per_cycle` 7.94 against the locked 8.0, after three attempts.
- `min_mux_phase_ps`: signoff's design check refuses the bind that the
  phase monitor needs, so `make bench-phase` (500 ps) stands in (a
  `tool:` row, tried again on commit 7aa3a27).
- `make own-checks` (flat timing, the clock check, scan shift, the IR
  split) and `make views-top` have not been run on T43, and the top's
  views therefore come from no routed database yet.
- The testbench never loses a line beat in the middle of a line in link
  mode. Three of the top's four scan chains end 158 to 348 um from their
  pins, since the main clock branch has no flop nearer.
- Opening SDFHx2 to SDFHx4 to the top's repair stalled global placement
  (run T40), so the top's scan flops stay at SDFHx1.


## Using the repository

The test command, which CI runs, is:

    make ci

It runs `signoff run --only lock,design,bench,coverage` on both levels
and the mutants of both levels, the
clock-mux phase build and its self-test, the bench's test on missing
case files, the four-state check and its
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
| `make top-cts`, `top-hold-pass`, `top-shift-hold`, `top-grt`, `top-route`, `top-final`, `top-eco` | the top from its tree to GDS and ECO; the hold pass repairs hold in the fabric and link sign-off SDCs within setup slack, and the shift-hold step repairs shift-mode hold in a session of its own, partition input pins left out; no hold repair buffers an input port's net |
| `make top-eco-route` | the top ECO's detailed route again from its checkpoint `6_0_eco_placed.odb`, with the nets beside changed cells rerouted and a retry for each pin that stops the router with DRT-1231 |
| `make top-repair-trial` | the tree step's repair (`flow/scripts/top_tree_repair.tcl`) run again on its balanced and stitched database, with the settings given on the command line |
| `make top-route-trial` | one detailed-route pass of the top, for layout and sign-off checks on a database that still has violations |
| `make port-pins` | holds a view of the placed partition to the fixed pin places |
| `make signoff` | both levels from the sources to GDS, `signoff run` on each, then `make own-checks` (hours) |
| `make own-checks` | the project's own sign-off scripts and their bad-input tests |
| `make views` | the hand-off views of both levels (GDS, LEF, Liberty, netlist, SPEF, SDC) from the ECO variant and its sign-off runs, in `build/views/`; also the last step of `make signoff` |
| `make xcheck` | four-state Icarus simulation after reset |
| `make mux-timing` | every clock-mux register's slack at SS and FF in fabric and link mode, from the partition's sign-off run, into `runs/port_mux_timing.txt` |
| `make bench-selftest-missing` | the bench run without its case files and with one emptied, both of which must fail |

Build output goes to `build/`, which may be a link to a cache folder.

## Tools

The project needs the installed tools below, used where they lie:

- `signoff`, the project's sign-off command (`signoff help`); only its
  SIGNOFF PASS counts as signed off.
- OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`) with the asap7 platform.
- Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout.
- rumur (Debian package, installed by `make model` when missing).
