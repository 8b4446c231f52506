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

The picture shows the routed top of run T53, built from the RTL of
record (commit 2c48c73) on the final die of 547.92 x 319.44 um, before
its ECO (no router violation, record top_30): the eight partition slots along the
south edge with the pass-through and crossbar wires on M6 over them, the
line-buffer banks as four face-to-face pairs in the SRAM row at the
north with the PCT on the west and the RT on the east, and the top's
logic in the register band between the row and the partitions.
`runs/sfl_top_place.png` shows run T53 (the RTL of record) after its
tree step (record top_30), and `runs/sfl_port_route.png` the partition of run
P20 after its ECO, which run P21 repeats.

## Status

The design is **not signed off**. Figures in this section come from the
runs named beside them (records in `runs/`). The RTL of record is that
of commit 2c48c73. It differs from the RTL of commit 57725aa only in the
top's PCT and RT (specification, sections 3.5 and 3.6): the PCT's copy
queue holds 16 words and the RT's write queue 32, both as rings, so that
no waiting snoop's read and no list read is held back under the
admission rule. Run P21 rebuilt the partition from the sources of run P20
(RTL of commit ab40f25, flow of commit f317fe6) on an empty build folder,
with the same figures (record port_15). No layout of the top on the RTL
of record has been signed off (record top_30): run T52, on commit
de9403c, was stopped at its tree step on the copy queue's write enables,
and run T53 built the RTL of record and routed it with no violation. The last routed top, run T47, is of
the RTL of commit 9832407 (record top_28), which lacks the line lookup
mend of commit 57725aa.

The RTL of both levels was frozen at commit ab40f25 (specification,
section 10). Later rounds on the top answered the worst start groups of
placed or tree-step runs (T38 to T43), keeping every port and register
cycle for cycle, and two rounds brought the line buffer, the APB
interface, the snoop output stage, the issue limiter and the open-line
flag to the specification, each change with a bench phase that fails
without it.

**Partition.** On the outline of 57.24 x 154.44 um the partition routes
with no violation, and its ECO runs a shift-mode round and then a round
in the flow SDC. Run P20 (record port_14) rebuilt it with a buffer tree
for `scan_en` ahead of placement's repair, in place of the serial chain
of 173 buffers that had missed shift-mode setup in run P19, and with
clock-gate leaf clusters kept within 18 um, since a P19 leaf of 25
registers over 25 um read 77.6 ps of clock slew at TT. Its sign-off passes every check (SIGNOFF PASS, 27 checks passed), and so
does that of its rebuild P21 on commit de9403c (record port_15): setup
+16.2 ps and hold +10.6 ps over every mode and corner, and 45.4 ps of
clock-pin slew at TT against 60.
Every register of the clock multiplexer is timed by sign-off in fabric
and link mode at SS and FF (`make mux-timing`, `runs/port_mux_timing.txt`,
from P21's sign-off). `make views-port` writes the partition's hand-off
views from P21's ECO database and its sign-off run, and the top's own
views of the partition (`make port-views`) come from the same database.

**Top.** Run T53 (record top_30) builds the RTL of record on P21's views.
Its tree step reads -90.9 ps in the flow SDC and -90.8 ps in the fabric
sign-off SDC (132 endpoints, the worst the scheduler's transmit command
register), its hold passes leave +10.0 ps in every mode, its global
route ends with no overflow after 13 extra iterations, and its detailed
route with no violation after 14 passes (100 minutes). Its final
database and GDS were written. Before the ECO's repair, the ECO's session
read -236.9 ps of setup and -23.9 ps of hold in the flow SDC, with 1,234
slew and 7 capacitance violations; the ECO did not end in the session, and
no sign-off, own checks or hand-off views have been run on T53. Run T51 (record
top_29) built the RTL of commit 57725aa on P20's views. Its tree step
read -86.2 ps in the flow SDC and in the fabric sign-off SDC (45
endpoints, the worst the RT's generation lookup for the next
allocation), its hold passes left +10.0 ps in every mode, and its global
route ended with no overflow after 12 extra iterations; its databases
were lost with the build folder before its detailed route. Run T47 (records top_27 and top_28) built the RTL of commit
9832407, before the PCT and RT changes. With the trunk's non-default rule
held back until the detailed route, its global route ended with no
overflow, and its detailed route with no violation after 14 passes.
Sign-off of its final database, before the top's ECO, had not ended when
the session closed: lock, design, size, placement, structure, equiv, rtl,
gatesim, crossings, grid, macros, power, parasitics, corners and lvs
passed, and its STA reports read -139.4 ps of setup at SS, hold misses
up to -40.7 ps in fabric and -97.2 ps in shift mode, and about 2,910
slew pins at SS. The table's routed figures name T47 and, where they
name T44, an earlier RTL of record (commit 32b866d, record top_25).

Targets against measured figures, each with the run that made it:

| Item | Target | Measured | Run |
|---|---|---|---|
| Partition cells (`EB_DEPTH` 5) | 27,000 planned, ceiling 40,500 | 25,955 synthesized | P20, signoff size |
| Top cells, own logic | 60,000 planned, ceiling 90,000 | 85,604 in synthesis (Yosys count, buffers included); 115,235 after the tree step, taps aside (T51: 108,376) | T53 |
| Whole block, placed cells | about 192,000 (requirements) | 381,659: 115,235 in the top at its tree step and 33,303 in each partition, taps and fill aside (specification, section 6.4) | T53, P21 |
| Partition setup WNS at SS, every mode | 0 | +16.2 ps (met) | P20 after its ECO, signoff |
| Partition hold WNS, every mode and corner | 0 | +10.6 ps (met) | P20 after its ECO, signoff |
| Partition DRC after detailed routing | 0 | 0 | P20 |
| Partition outline, utilization | 58% placed | 57.7% placed (62.3% routed, reported) | P18, `make own-outline` |
| Skew within a partition | 80 ps | 41.5 ps (`make port-clocks`), 70.3 ps (signoff) | P18 after its ECO |
| fclk / pclk / lclk insertion inside the partition | 330 / 330 / 350 ps | 308.1 / 295.0 / 280.9 ps | P18 after its ECO, `make port-clocks` |
| Partition clock slew at TT | 60 ps | 45.4 ps (P19: 77.6 ps on 12 pins) | P20 after its ECO, signoff |
| Partition scan chains | 4, shift through each | 4 chains, shift passes | P10 final netlist |
| Partition static IR drop | 1.0% share | passes | P20 after its ECO, signoff |
| Clock-mux registers timed, fabric and link, SS and FF | every one | 24 flops and 2 gate enables, flops' setup +589.3 ps and hold +20.6 ps, enables' setup +506.8 ps | P20, `make mux-timing` |
| Top scan chains | `scan_in[35:0]` to `scan_out[35:0]`, shift through each | 36 of 36 shift (76,364 flops) | T44, `make own-shift` |
| Top setup at the tree, flow SDC, estimated wires | 0 | -90.9 ps, TNS -3,063 ps, 132 endpoints (T51: -86.2 ps) | T53 |
| Top setup at the tree, fabric sign-off SDC | 0 | -90.8 ps, TNS -3,338 ps | T53, `make top-hold-pass` |
| Top hold at the tree, fabric / link / shift sign-off SDC | 0 | +10.0 / +10.0 / +10.0 ps; link without the PHY receive inputs (`tool:` row) | T53, `make top-hold-pass`, `make top-shift-hold` |
| Top global route overflow | 0 | 0, after 13 extra iterations (2,431,230 um) | T53 |
| Top router violations | 0 | 0, after 14 passes (T47: 0 after 14) | T53 |
| Top DRC deck | clean | passes on sampled windows, the SRAMs as their LEF pins | T44, signoff (previous RTL) |
| Top LVS, gate-level simulation, equivalence | pass | pass; also placement, structure, rtl, crossings, grid, macros, power, parasitics and corners | T47, signoff (run not ended, record top_28) |
| Top setup WNS at SS, routed | 0 | -139.4 ps, 760 endpoints, TNS -26.1 ns, before the ECO (open) | T47, signoff's STA reports (run not ended) |
| Top hold WNS, routed, fabric / shift | 0 | -40.7 ps at FF / -97.2 ps at FF, before the ECO (open) | T47, signoff's STA reports (run not ended) |
| Top slew pins at SS, routed | 0 | about 2,910 before the ECO (open) | T47, signoff's STA reports (run not ended) |
| Top port skew, routed | 50 ps | every port-skew item passes | T44, signoff (previous RTL) |
| Top clock-pin slew at TT, routed | 60 ps | every clock-slew item passes | T44, signoff (previous RTL) |
| fclk trunk to each partition pin | 230 ps | 199.1 to 200.2 ps at T53's tree step; 185.0 to 189.2 ps routed and flat on T44 | T53, T44 `make own-clock` |
| fclk insertion at the top's registers | 595 ps | 455.7 to 516.8 ps at T53's tree step, mean 482.9 ps; 515.7 ps routed and flat on T44 | T53, T44 `make own-clock` |
| Channels | at most 12 um | 10.01 um | T44, `make own-channels` (same floorplan) |
| Static IR drop, top share | 1.5% | VSS 1.42%, VDD 1.36% (met) | T44, signoff (previous RTL, same grid) |
| Static IR drop, both levels | 2.5% | 1.477% (met) | T44 with P18, `make own-ir` |
| Die | from the floorplan | 547.92 x 319.44 um | T39 to T47 |
| `port_flits_per_cycle` | 1.0 | 1.0 | `workload` |
| `cmds_per_cycle` | 0.5 | 0.5 | `workload` |
| `lb_beats_per_cycle` | 8.0 | 7.9150 at the lowest (open): 7.9883 in `workload`; over 12 seeds each, 7.9150 to 7.9335 at the rated load in `tagreuse` (every line port to port) and 7.9733 to 7.9832 on the balanced load in `burst`; 7.9390 and 7.9515 on `burst`'s fixed balanced loads | `workload`, `burst`, `tagreuse` on 2c48c73 |
| `link_flits_per_cycle` | 1.0 | 1.0 | `linkrate` |
| `min_mux_phase_ps` | 450 | 500 at every port, both switch directions | `modeswitch` in `make bench-phase` on 9832407 |
| Mutants, top / partition | 26 of 30, 14 of 20 in control | top 30 of 30, 18 of 20 in control (on 2c48c73); partition 29 of 30, 20 of 20 (on 00282a0) | `signoff run --only mutants` |
| Coverage, lines and branches | 90% | top 99.62 / 99.15% (on 2c48c73); partition 98.96 / 98.97% (on 00282a0) | `signoff run --only coverage` |
| SLVT share | at most 25% of cells | top 21.5% (T44), partition 1.4% (P18) | `make own-slvt` |
| CI time | about 20 minutes | 1,133 s for all 23 steps in two lanes, at low priority beside a six-thread tree step (659 s alone on c8a2fa0, before the unit benches) | local `.ci/run` on a fresh clone of 2c48c73 |

Closed so far:

- Specification, interface, review table and integration notes (`doc/`),
  with the constraints of both levels by mode, every exception with its
  reason, the flow SDCs' differences, the pass-through bus, the clock
  multiplexer's sign-off timing, the top's grid and bump feed points and
  the checks left to the chip. The partition's functional exceptions
  stand in one file that its SDC and the flat timing both source.
- Murphi models of the messages and of the combined-response pipeline
  (`make model`, outside CI).
- RTL of every unit at full size; the partition at `EB_DEPTH` 5.
- The self-checking testbench: twelve runs, all passing on the RTL of
  record, with mutants and coverage above their bars. Two top mutants
  survive, which reasoning says no output can show: one in the logic of
  a port's tracked-line count at its reset (record top_26), and one that
  keeps the PCT's registered open-line flag out of reset, whose only
  reader is gated by the lookup's valid, itself reset (on 2c48c73). One
  partition mutant survives, a staging clock gate's test enable held at
  0.
- Unit benches of `top_apb` and of the top's fixed latencies, each with a
  wrong-value run that must fail (`make unit-apb`, `make unit-top`).
- The clock-mux switch test: narrowest phase 500 ps at every port and
  direction against 450 (specification, section 8.4).
- CI in two lanes side by side, 659 s on this machine with nothing
  beside it (c8a2fa0).

Open (each miss stands in `signoff/pending` with its figure):

- Top sign-off on the RTL of record (commit 2c48c73): run T53 routed it
  with no router violation, but no ECO, sign-off, hand-off views or own
  checks have been run on it. The four serious defects
  mended in commits 35151ac and 57725aa, and the mends of commits
  7ff7a24 to 2c48c73 (snoop reads and list reads never held back), hold
  at the pins in the bench, but no layout that carries them all has been
  routed or signed off. The last routed top is T47,
  on the RTL of commit 9832407 (record top_28), whose sign-off run
  (every layout check but drc, which ran beside it) had not ended: the
  checks that had ended passed, and the slack and slew figures above
  come from its STA reports.
- Top setup: -139.4 ps at SS routed on T47 (before the ECO), led by the
  line buffer's ring-stop writer and the APB address into the own-tag
  range registers; -90.9 ps at T53's tree step in the flow SDC, led by
  the scheduler's transmit command registers, the line buffer's clock-gate
  enables behind `rst_lb`, the ring-stop's read-data queue and the snoop
  offer on `ring_snp_addr`.
- The top's ECO last ran to the end on T43 (record top_24); on T44 its
  route stopped on a pin without access (record top_25), and it has not
  been run on T47. Its own timing has no parasitics for the nets that it
  adds (EST-0027).
- The partition's ECO round in the flow SDC adds about 4,000 cells, and
  the routed density rises to about 67% (57.7% placed, which the outline
  check judges).
- Link-mode hold on the PHY receive inputs (a `tool:` row); the
  partition's own sign-off and the flat timing stand in.
- Flat timing across both levels now applies the partition's lockup-latch
  disable as the partition's SDC does. It has not been run on a
  layout of the RTL of record; on T44 it failed in every mode (record
  top_25), with the lockup latches then timed in fabric and link mode.
- A combined response lost after its merge leaves copies that the unit
  cannot correct (specification, section 2.5).
- `lb_beats_per_cycle` 7.9150 at the lowest against the locked 8.0, at
  the rated load of `tagreuse` (12 seeds, every line port to port), where
  the unit falls about 20 lines behind the load in 4,000 cycles. The
  eight banks have no spare access at 8.0 beats a cycle (specification,
  section 3.6). A count of idle bank-cycles at that load puts 88% of the
  loss on the bank arbitration's pick rounds and 12% on readers that offer
  only their current line; a third pick round recovers about half of it
  but lengthens the grant path, and is not in the RTL (the pending row
  gives the figures). The line buffer has no interlock for a tag that
  comes back while its line is still being read, only an assertion: a
  variant with slower reads, tried outside the tree, broke it at the rated
  load, so the unit relies on the rule that a tag comes back only after
  its line has left. A port's
  tracked line that lost a beat is released eight cycles after a newer
  line starts, a bound that rests on the partition's staging order and is
  held by a bench assertion.
- The RT's bound of six cycles on a list read's wait (specification,
  section 3.6) holds in every bench run, 12 seeds of the rated load among
  them, and the RTL asserts it, but it rests on how the readers' line
  starts fall and is not proved for every input within the admission
  rule. The PCT's copy queue (at most 12 words of 16) and the RT's write
  queue (at most 29 of 32) are sized by derivation, and their overflow is
  asserted.
- `min_mux_phase_ps`: signoff refuses the phase monitor's bind, so
  `make bench-phase` (500 ps) stands in (a `tool:` row).
- `make views-top` has not been run, since no signed-off or ECO database
  of the top exists.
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
self-test, the unit benches of `top_apb` and of the top with their
wrong-value tests, the partition's flow through global placement with its own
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
| `make unit-apb`, `make unit-top` | the unit benches of `top_apb` and of the top's fixed latencies. `unit-apb-bad` and `unit-top-bad` run each with a wrong expected value, which must fail |

Build output goes to `build/`, which may be a link to a cache folder.

## Tools

The project needs the installed tools below, used where they lie:

- `signoff`, the project's sign-off command (`signoff help`); only its
  SIGNOFF PASS counts as signed off.
- OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`) with the asap7 platform.
- Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout.
- rumur (Debian package, installed by `make model` when missing).
