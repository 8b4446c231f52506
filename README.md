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

The picture shows the routed top of run T44 on the final die of
547.92 x 319.44 um, before its ECO (no router violation): the eight partition slots along the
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
of commit 32b866d. Run T44 was built from it with the flow of commit
0d074fd; its ECO fixes of commits c235ea6 and 1f3bcc3 have not yet run
to the end. A local run of CI (`.ci/run` on a fresh clone of commit
c8a2fa0) passed all 19 steps in 659 s.

The RTL of both levels was frozen at commit ab40f25 after a last round
of changes that answered run reports, review findings and failing bench
runs (specification, section 10). Six rounds for timing alone followed
on the top, each answering the worst start groups of a placed or tree-step
run (T38 to T43) and keeping every port and register cycle for cycle,
with assertions that hold each added copy equal to its register.

**Partition.** On the outline of 57.24 x 154.44 um the partition routes
with no violation. Its ECO runs a shift-mode round and then a round in
the flow SDC. After both rounds the partition's full sign-off run reads
**SIGNOFF PASS**, setup +13.1 ps and hold +11.8 ps in every mode and
corner (run P18, record port_12; signed off again on commit c235ea6, 27
checks passed). The flow-SDC round's hold repair added 4,147 cells, which
took the routed density from 62.3% to 67.3%. Every register of the clock
multiplexer is timed by sign-off in fabric and link mode at SS and FF
(`make mux-timing`, `runs/port_mux_timing.txt`). `make views-port` has
written the partition's hand-off views from that run.

**Top.** Run T44 (record top_25) fixed T43's misses at their causes: the
read-data select now comes from nine register copies, no hold repair
buffers an input port's net, clock-gate clones are split by a 30 um span,
the tree builder applies no non-default rule, the PCT's two SRAMs stand
0.54 um apart, and M8 and M9 carry strap pairs every 6.4 um with each
bump feeding every strap of its rail under its pad. At the tree step it
read -47.9 ps in the flow and fabric SDCs (T43: -68.3 and -82.9 ps);
global routing had no overflow, and the detailed route ended with **no
violation**. Sign-off of its final database, before the ECO, passes 23
checks, among them drc, lvs, gatesim, equiv, rtl, power, levels, sdc and
constrained; every routing, clock and IR item passes as well (clock-pin
slew and port skew in every mode, static drop VSS 1.42% and VDD 1.36%
against 1.5%), and those three checks fail only because their pending
rows, now removed, were still listed. It fails slack (setup -226.9 ps at
SS, 457 endpoints, TNS -12.8 ns; T43: -241.8 ps and -22.5 ns) and
electrical (2,764 slew pins at SS). At global route the same SDC read
-11.6 ps, so the estimates lie about 200 ps short of the extraction on
the worst paths, weak cells on long routed wires. The ECO of T43 routed
to the end for the first time (record top_24), but it had used HB delay
cells as wire buffers and made setup worse; fixed, the ECO of T44
stopped in detailed route on DRT-1231, and the retry failed on the pin
name's dollar sign (fixed since, not yet rerun).

Targets against measured figures, each with the run that made it:

| Item | Target | Measured | Run |
|---|---|---|---|
| Partition cells (`EB_DEPTH` 5) | 27,000 planned, ceiling 40,500 | 25,955 synthesized | P18, signoff size |
| Top cells, own logic | 60,000 planned, ceiling 90,000 | 63,282 synthesized (buffers and ties aside); signoff's size check passes | T42 (Yosys), T43 (signoff) |
| Whole block, placed cells | about 192,000 (requirements) | 356,719: 91,735 in the top at its tree step and 33,123 in each partition, taps and fill aside (specification, section 6.4) | T44, P18 |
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
| Top scan chains | `scan_in[35:0]` to `scan_out[35:0]`, shift through each | 36 of 36 shift (76,364 flops) | T44, `make own-shift` |
| Top setup at the tree, flow SDC, estimated wires | 0 | -47.9 ps, TNS -257 ps | T44 |
| Top setup at the tree, fabric sign-off SDC | 0 | -47.9 ps, TNS -984 ps; -11.6 ps on global-route parasitics | T44 |
| Top hold at the tree, fabric / link / shift sign-off SDC | 0 | +10.0 / +10.0 / +9.9 ps; link without the PHY receive inputs (`tool:` row) | T44, `make top-hold-pass`, `make top-shift-hold` |
| Top global route overflow | 0 | 0 | T44 |
| Top router violations | 0 | 0 (met) | T44 |
| Top DRC deck | clean | passes on sampled windows, the SRAMs as their LEF pins | T44, signoff |
| Top LVS, gate-level simulation, equivalence | pass | pass | T44, signoff |
| Top setup WNS at SS, routed | 0 | -226.9 ps, 457 endpoints, TNS -12.8 ns, before the ECO (open); flat -253.5 ps | T44, signoff, `make own-flat-timing` |
| Top hold WNS, routed, fabric / shift | 0 | -25.1 ps at FF / -60.0 ps at TT, before the ECO (open) | T44, signoff |
| Top slew pins at SS, routed | 0 | 2,764 before the ECO (open) | T44, signoff |
| Top port skew, routed | 50 ps | every port-skew item passes | T44, signoff |
| Top clock-pin slew at TT, routed | 60 ps | every clock-slew item passes (met) | T44, signoff |
| fclk trunk to each partition pin | 230 ps | 185.0 to 189.2 ps, routed, flat | T44, `make own-clock` |
| fclk insertion at the top's registers | 595 ps | 515.7 ps from the block pin, routed, flat | T44, `make own-clock` |
| Die | from the floorplan | 547.92 x 319.44 um | T39 to T43 |
| `port_flits_per_cycle` | 1.0 | 1.0 | `workload` |
| `cmds_per_cycle` | 0.5 | 0.5 | `workload` |
| `lb_beats_per_cycle` | 8.0 | 7.94 (open) | `workload` |
| `link_flits_per_cycle` | 1.0 | 1.0 | `linkrate` |
| `min_mux_phase_ps` | 450 | 500 at every port, both switch directions | `modeswitch` in `make bench-phase` |
| Mutants, top / partition | 26 of 30, 14 of 20 in control | 30 / 29 of 30, 19 / 20 of 20 in control | CI's function lane on 00282a0 |
| Coverage, lines and branches | 90% | top 99.57 / 99.04%, partition 98.96 / 98.97% | CI's function lane on 00282a0 |
| Channels | at most 12 um | 10.01 um | T44, `make own-channels` |
| SLVT share | at most 25% of cells | top 21.5%, partition 1.4% | T44, P18, `make own-slvt` |
| Static IR drop, top share | 1.5% | VSS 1.42%, VDD 1.36% (met) | T44, signoff |
| Static IR drop, both levels | 2.5% | 1.477% (met) | T44 with P18, `make own-ir` |
| CI time | about 20 minutes | 659 s for all 19 steps in two lanes | local `.ci/run` on c8a2fa0 |

Closed so far:

- Specification, interface, review table and integration notes (`doc/`),
  with the constraints of both levels by mode, every exception with its
  reason, the flow SDCs' differences, the pass-through bus, the clock
  multiplexer's sign-off timing, the top's grid and bump feed points and
  the checks left to the chip.
- Murphi models of the messages and of the combined-response pipeline
  (`make model`, outside CI).
- RTL of every unit at full size; the partition at `EB_DEPTH` 5.
- The self-checking testbench: twelve runs, all passing on the RTL of
  record, with mutants and coverage above their bars at both levels. The
  burst run now stalls the read-data channel under own reads. Two mutants
  survive as before (the line buffer's write-wait count during reset,
  and a partition staging clock gate's test enable held at 0).
- The clock-mux switch test: narrowest phase 500 ps at every port and
  direction against 450 (specification, section 8.4).
- The partition: SIGNOFF PASS (run P18), its views written.
- The top routed with no violation, and sign-off's routing, clocks (port
  skew and clock-pin slew), IR, drc, lvs, gatesim, equiv, rtl, power,
  levels, sdc and constrained items all passing on it (run T44); the
  flat clock, scan-shift, outline, channel, SLVT and two-level IR checks
  pass on the same data.
- CI in two lanes side by side, 659 s on this machine.

Open (each miss stands in `signoff/pending` with its figure):

- Top setup: -226.9 ps at SS on T44's routed database before its ECO,
  weak cells on long routed wires that the estimates did not show
  (-11.6 ps at global route); flat timing reads -253.5 ps in fabric mode
  and fails in link and shift mode, whose paths were not read.
- Top hold: -25.1 ps (fabric, FF) and -60.0 ps (shift, TT), and 2,764
  slew pins at SS, for the ECO to repair.
- The top's ECO: fixed for its cell list and for its retry's pin names,
  but not yet run to the end on T44; its own timing has no parasitics
  for the nets that it adds (EST-0027), so its slack is optimistic.
- The partition's ECO round in the flow SDC adds 4,147 cells, and the
  routed density rises to 67.3% (57.7% placed, which the outline check
  judges).
- Link-mode hold on the PHY receive inputs (a `tool:` row); the
  partition's own sign-off and the flat timing stand in.
- A combined response lost after its merge leaves copies that the unit
  cannot correct (specification, section 2.5).
- `lb_beats_per_cycle` 7.94 against the locked 8.0, after three attempts.
- `min_mux_phase_ps`: signoff refuses the phase monitor's bind, so
  `make bench-phase` (500 ps) stands in (a `tool:` row).
- `make views-top` has not been run, since no ECO database of T44 exists.
- The testbench never loses a line beat in the middle of a line in link
  mode. Three of the top's four scan chains end 160 to 347 um from their
  pins. The top's scan flops stay at SDFHx1.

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
