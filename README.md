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

The picture shows the top after placement (run T5, first top RTL): the eight partition
slots along the south edge, the line-buffer banks as four face-to-face
pairs in the band above them with the PCT and RT beside them, and the
pass-through registers in channels S1/S2 and S5/S6.

## Status

The design is **not signed off**, and the RTL is not frozen yet. Both
levels are synthesized at full size. The partition has its clock tree and
scan chains and routes globally without overflow; its detailed route had
not ended at this commit. The top reaches its own clock tree. Neither
level has a GDS or a full `signoff run` yet. The figures below come from
commit cfbaf06 (RTL) and the runs named in the table (records in `runs/`).

Targets against measured figures, each with the run that made it:

| Item | Target | Measured | Run |
|---|---|---|---|
| Partition cells (`EB_DEPTH` 5) | 22,000 planned, ceiling 44,000 | 27,067 | P1 |
| Top cells, own logic (signoff size check) | 16,000 planned, ceiling 48,000 | 57,587 (open) | synthesis of cfbaf06 |
| Partition setup WNS at SS, flow SDC | -50 ps or better | -46.7 ps at global route | P7 |
| Partition hold WNS | 0 or better | +10.0 ps at global route | P7 |
| Top setup WNS at SS after the tree, flow SDC | -50 ps or better | -508 ps (open) | T16 |
| Top hold WNS after the tree | 0 or better | -120 ps (open) | T16 |
| Partition outline, utilization | about 1:3, 58% | 57.24 x 169.83 um, 56.3% placed, 63% after the tree | P5, P7 |
| Skew within a partition | 80 ps | 64 ps | P6 |
| fclk / pclk insertion inside the partition | 330 / 350 ps | 441 / 428 ps (open) | P6 |
| fclk trunk to each partition pin | 230 ps | 248 to 250 ps (open) | T16 |
| fclk insertion at the top's registers | 595 ps | 600 to 786 ps (open) | T16 |
| Die | from the floorplan | 547.92 x 294.83 um | T5 |
| `port_flits_per_cycle` | 1.0 | 1.0 | `workload` |
| `cmds_per_cycle` | 0.5 | 0.5 | `workload` |
| `lb_beats_per_cycle` | 8.0 | 7.92 (open) | `workload` |
| `link_flits_per_cycle` | 1.0 | 1.0 | `linkrate` |
| `min_mux_phase_ps` | 450 | 500 | `modeswitch` in `make bench-phase` |
| Mutants, top / partition | 26 of 30, 14 of 20 in control | 29 / 26 of 30, 19 / 15 of 20 | `signoff --only mutants` |
| Coverage, lines and branches | 90% | top 99.3 / 98.2%, partition 98.4 / 98.3% | `signoff --only coverage` |
| Channels | at most 12 um | 10.01 um | `make own-channels` on a placed top |
| SLVT share | at most 25% of cells | partition 0.0%, top 14.0% | `make own-slvt` on placed netlists |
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
  synthesized netlists of both levels from random starts and from all
  ones (signoff's gatesim on the synthesized half; no final netlist exists
  yet). The partition's mutant margin is nil (26 of 30).
- Constraints by mode for both levels; the partition flow through global
  routing with scan chains stitched on the clock tree; the top flow through
  its own fclk H-tree; early sign-off (`signoff run --early`) passes at
  both levels.
- The project's own checks (`make own-checks`): flat timing across the
  hierarchy, clock insertion and skew, scan shift through every chain,
  partition outline, channel widths, SLVT share and the IR split, each
  shown failing on a bad input (in CI). They have run on placed data
  only, since no routed database exists yet.

Open (each miss stands in `signoff/pending` with its figure):

- Routing, GDS, views of the routed partition, the ECO stages and the
  full `signoff run` of both levels (`make signoff`), then the RTL freeze.
- Top: size 57,587 cells against 48,000 after three rounds of RTL work;
  global placement does not converge, global routing does not end; setup
  -508 ps and hold -120 ps after the tree.
- Clock insertion inside the partition (441 ps against 330) and on the
  top's trunk (249 ps against 230).
- `lb_beats_per_cycle` 7.92 against the locked 8.0.
- `min_mux_phase_ps`: signoff's bench cannot see inside the unit, so the
  figure comes from `make bench-phase` (500 ps), which stands in for the
  locked goal and is itself shown failing on an unsafe mux. This is a
  `tool:` row in `signoff/pending`.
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
