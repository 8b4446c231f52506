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

![Top level after placement](runs/sfl_top_place.png)

The picture shows the top after placement (run T18): the eight partition
slots along the south edge, the line-buffer banks as four face-to-face
pairs in the SRAM row above them with the PCT on the west and the RT on
the east, and the top's logic in the register band under the row and in
the gaps between the banks. The routed partition is in
`runs/sfl_port_route.png` (run P8).

## Status

The design is **not signed off**, and the RTL is not frozen. The figures
below come from the RTL of commit cfbaf06 (the partition's RTL is
unchanged since 3e1f928) and the runs named in the table (records in
`runs/`). Run P8 used the partition flow of commit 63fe560, run T18 the
top flow of commit 3f838fe, and run T21 the same with the 45 um register
band of commit 81c5946. The runs of the bench, mutants and coverage are
those of CI on this commit.

The partition is routed to GDS with no router violation (run P8), its
views for the top are written from the routed database one corner at a
time, and its full `signoff run` (every check, every mode, SS, TT and FF)
ends SIGNOFF FAIL with 23 checks passed and the misses listed in
`signoff/pending`: setup -28.4 ps at SS, shift-mode hold -16.9 ps at FF,
four slew pins, the `scan_clk` port buffer and the reset crossing of the
clock-mux flops. Its figures stand in `runs/signoff.csv` (written by
`signoff run --record`). Routing, DRC (on the 36 of 102 windows that the
deck drew), LVS (metal and vias traced to the cells' pins, since asap7 has
no LVS deck), equivalence, gate-level simulation, the grid, IR drop,
clocks and the SDC checks pass. The ECO round on it stopped in its
detailed route (DRT-1231), so the base route stands.

The top places with a converging global placement and builds its own
fclk H-tree (run T18), but its global route kept about 16,400 tiles of
overflow over the centre of the SRAM row, where the line buffer's
crossbars cross the die east to west on M6 alone. A 45 um register band
under the row (run T21, die 20 um taller) cuts the overflow of two router
passes from 23,705 to 1,008 tracks, and the floorplan of this commit has
it. The top has no detailed route, GDS or full sign-off run, and its
timing after the tree is far from closed. That is the reason the RTL is
not frozen: the line buffer's crossbar and its first match round are the
next RTL work.

Targets against measured figures, each with the run that made it:

| Item | Target | Measured | Run |
|---|---|---|---|
| Partition cells (`EB_DEPTH` 5) | 22,000 planned, ceiling 44,000 | 27,260 | P8, signoff size |
| Top cells, own logic (signoff size check) | 16,000 planned, ceiling 48,000 | 57,587 (open) | synthesis of cfbaf06 |
| Partition setup WNS at SS, fabric and link | 0 | -28.4 ps, 147 endpoints (open) | P8, signoff |
| Partition hold WNS, every mode and corner | 0 | -16.9 ps, shift mode at FF (open) | P8, signoff |
| Partition DRC after detailed routing | 0 | 0 | P8 |
| Partition outline, utilization | about 1:3, 58% | 57.24 x 169.83 um, 61.8% routed (open) | P8, `make own-outline` |
| Skew within a partition | 80 ps | 78.1 ps | P8, `make port-clocks` |
| fclk / pclk / lclk insertion inside the partition | 330 / 330 / 350 ps | 471 / 461 / 419 ps (open) | P8, `make port-clocks` |
| Partition scan chains | 4, shift through each | 4 chains, 8,041 flops, shift passes | P8 final netlist |
| Partition static IR drop | 1.0% share | passes (signoff ir) | P8, signoff |
| Top setup WNS after the tree, flow SDC | 0 | -1,108 ps without setup repair (open) | T18 |
| Top hold WNS after the tree | 0 | -67 ps after 14,376 hold buffers (open) | T18 |
| Top global placement overflow | 0.10 | 0.0994 | T18 |
| Top global route overflow | 0 | 16,406 tiles (T18); 1,008 tracks after two passes with the 45 um band (open) | T18, T21 |
| fclk trunk to each partition pin | 230 ps | 292 to 296 ps (open) | T18 |
| fclk insertion at the top's registers | 595 ps | 676 to 812 ps (open) | T18 |
| Die | from the floorplan | 547.92 x 314.83 um (294.83 um in T18) | T21 |
| `port_flits_per_cycle` | 1.0 | 1.0 | `workload` |
| `cmds_per_cycle` | 0.5 | 0.5 | `workload` |
| `lb_beats_per_cycle` | 8.0 | 7.92 (open) | `workload` |
| `link_flits_per_cycle` | 1.0 | 1.0 | `linkrate` |
| `min_mux_phase_ps` | 450 | 500 | `modeswitch` in `make bench-phase` |
| Mutants, top / partition | 26 of 30, 14 of 20 in control | 29 / 26 of 30, 19 / 15 of 20 | `signoff --only mutants` |
| Coverage, lines and branches | 90% | top 99.3 / 98.2%, partition 98.4 / 98.3% | `signoff --only coverage` |
| Channels | at most 12 um | 10.01 um | `make own-channels` on a placed top |
| SLVT share | at most 25% of cells | partition 0.0% (P8), top 14.0% (placed) | `make own-slvt` |
| Static IR drop, top share | 1.5% | 0.63% VDD, 0.53% VSS (placed estimate, no SRAM power) | record top_08 |

Closed so far:

- Specification, interface, review table and integration notes (`doc/`).
- Murphi models of the messages and of the combined-response pipeline
  (`make model`, outside CI): both pass, and each variant with one of the
  second review's fixes switched off fails.
- RTL of every unit at full size; the partition at `EB_DEPTH` 5.
- The self-checking testbench: eleven runs, all passing in about 30 s,
  with mutants and coverage above their bars at both levels (in CI). It
  judges outputs only once every reset has acted, and passes on the
  synthesized netlists of both levels and on the partition's routed
  netlist (signoff's gatesim in run P8). The partition's mutant margin
  is nil (26 of 30).
- Constraints by mode for both levels; early sign-off (`signoff run
  --early`) passes at both levels.
- The partition's layout to GDS (`make port-route`), with scan chains
  stitched on the clock tree, its views for the top, and its full
  sign-off run (run P8, from the placement of run P6 with the tree and
  route settings of this commit; the `scan_clk` buffer added since has
  not run through a whole flow).
- The top's global placement converges, and its tree is built with chains
  stitched by clock leaf (run T18).
- The project's own checks (`make own-checks`), each shown failing on a
  bad input (in CI). On the routed partition (P8): clock insertion and
  skew (insertion fails), scan shift through every chain (passes),
  outline (fails at 61.8%) and SLVT share (passes). Flat timing across
  the hierarchy, the four-state check on final netlists and the IR split
  need a routed top and have not run on final data.

Open (each miss stands in `signoff/pending` with its figure):

- Top: global route overflow over the SRAM row (smaller with the 45 um
  band of run T21, not yet zero), then detailed routing,
  GDS and the full `signoff run`; setup and hold after the tree; size
  57,587 cells against 48,000 after three rounds of RTL work; the trunk
  and insertion targets.
- Partition: the sign-off misses of run P8 listed above, the insertion
  targets (471 ps against 330) and the utilization after routing.
- The RTL freeze, which waits for the top's routing.
- `lb_beats_per_cycle` 7.92 against the locked 8.0.
- `min_mux_phase_ps`: signoff's design check refuses the bind that the
  phase monitor needs, so the figure comes from `make bench-phase`
  (500 ps), which stands in for the locked goal and is itself shown
  failing on an unsafe mux. This is a `tool:` row in `signoff/pending`.
- A port in error at the merge is not covered by the RETRY rule (open
  point in the specification, section 9).

## Using the repository

The test command, which CI runs, is:

    make ci

It runs `signoff run --only lock,design,bench,coverage` on both levels
(with the locked goals at the top) and the mutants of both levels, the
clock-mux phase build and its self-test, the four-state check and its
self-test, the partition's flow through global placement with its own
checks and bad-input test, early sign-off of both levels (the partition's
placed database, the top's synthesized netlist), the floorplan and
scan-target check with its bad-input test, and the own sign-off scripts
on their bad inputs. It closes with a line `ci: N passed, N failed`.

Other entry points:

| Command | What it does |
|---|---|
| `make bench` | the top-level testbench on the RTL (Verilator), eleven runs |
| `make cases` | regenerates `tests/cases/` from the Python reference model |
| `make bench-phase` | the same bench with the clock-mux phase monitor bound |
| `make model` | both Murphi models with rumur (outside CI, about 5 minutes) |
| `make port-place`, `make top-place` | each level through placement |
| `make port-timing`, `make top-timing` | placed timing per mode at SS |
| `make port-cts`, `port-grt`, `port-route`, `port-eco`, `port-views` | the partition from its tree to GDS, ECO and the views for the top |
| `make top-cts`, `top-grt`, `top-final`, `top-eco` | the top from its tree to GDS and ECO |
| `make signoff` | both levels from the sources to GDS, `signoff run` on each, then `make own-checks` (hours) |
| `make own-checks` | the project's own sign-off scripts and their bad-input tests |
| `make xcheck` | four-state Icarus simulation after reset |

Build output goes to `build/`, which may be a link to a cache folder.

## Tools

The project needs the installed tools below, used where they lie:

- `signoff`, the project's sign-off command (`signoff help`); only its
  SIGNOFF PASS counts as signed off.
- OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`) with the asap7 platform.
- Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout.
- rumur (Debian package, installed by `make model` when missing).
