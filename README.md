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

The design is **not signed off**. This is the trial netlist: both levels
are synthesized at full size and placed; nothing is routed yet. The
figures below come from commit 3ac1233 and the runs named in the table
(records in `runs/`).

Targets against measured figures, each with the run that made it:

| Item | Target | Measured | Run |
|---|---|---|---|
| Partition cells (`EB_DEPTH` 5) | 22,000 planned, ceiling 44,000 | 27,067 | P1 |
| Top cells, own logic | 16,000 planned, ceiling 32,000 (48,000 synthesized) | 62,651 (open) | T13 |
| Partition placed setup WNS at SS, fabric / link | -50 ps or better | -1.6 / -1.6 ps | P5 |
| Top placed setup WNS at SS, fabric / link | -50 ps or better | -462 / -722 ps (open) | T13 |
| Partition outline, utilization | about 1:3, 58% | 57.24 x 169.83 um, 56.3% | P5 |
| Die | from the floorplan | 547.92 x 294.83 um | T5 |
| `port_flits_per_cycle` | 1.0 | 1.0 | `workload` |
| `cmds_per_cycle` | 0.5 | 0.5 | `workload` |
| `lb_beats_per_cycle` | 8.0 | 7.89 (open) | `workload` |
| `link_flits_per_cycle` | 1.0 | 1.0 | `linkrate` |
| `min_mux_phase_ps` | 450 | 500 | `modeswitch` in `make bench-phase` |
| Channels | at most 12 um | 10 um | T5 |
| SLVT share | at most 25% of cells | 0% (synthesis uses LVT and RVT) | P1 |

Closed so far:

- Specification, interface, review table and integration notes (`doc/`).
- Murphi models of the messages and of the combined-response pipeline
  (`make model`, outside CI): both pass, and each variant with one of the
  second review's fixes switched off fails.
- RTL of every unit at full size; the partition at `EB_DEPTH` 5.
- Constraints by mode for both levels; the flow through placement for both
  levels; early sign-off (`signoff run --early`) passes at both levels.

Open (each miss stands in `signoff/pending`, `tb/pending` or the table
above):

- Size of the top's own logic: 62,651 cells against the 48,000 ceiling.
- Placed timing of the top: fclk WNS -462 ps in fabric mode, -722 ps in
  link mode, against -50 ps. Link mode still times the PHY inputs through
  a partition view written from the fabric constraints.
- `lb_beats_per_cycle` 7.89 against the locked 8.0.
- `min_mux_phase_ps`: signoff's bench cannot see inside the unit, so the
  figure comes from `make bench-phase` (500 ps), which stands in for the
  locked goal and is itself shown failing on an unsafe mux. This is a
  `tool:` row in `signoff/pending`.
- Mutants: 23 of 30 caught over all modules (85% needed); the control
  draw passes with 16 of 20.
- A port in error at the merge is not covered by the RETRY rule (open
  point in the specification, section 9).
- Not started: clock trees, scan stitching, routing, GDS, the full
  `signoff run` at both levels, the hand-off views, IR drop and the RTL
  freeze.

## Using the repository

The test command, which CI runs, is:

    make ci

It runs `signoff run --only lock,design,bench` on both levels (with the
locked goals and the mutants at the top), the clock-mux phase build and
its self-test, the four-state check and its self-test, the partition's
flow through global placement with its own checks and bad-input test,
early sign-off of both levels (the partition's placed database, the top's
synthesized netlist), and the floorplan and scan-target check with its
bad-input test. It closes with a line `ci: N passed, N failed`.

Other entry points:

| Command | What it does |
|---|---|
| `make bench` | the top-level testbench on the RTL (Verilator), eleven runs |
| `make cases` | regenerates `tests/cases/` from the Python reference model |
| `make bench-phase` | the same bench with the clock-mux phase monitor bound |
| `make model` | both Murphi models with rumur (outside CI, about 5 minutes) |
| `make port-place`, `make top-place` | each level through placement |
| `make port-timing`, `make top-timing` | placed timing per mode at SS |
| `make xcheck` | four-state Icarus simulation after reset |

Build output goes to `build/`, which may be a link to a cache folder.

## Tools

The project needs the installed tools below, used where they lie:

- `signoff`, the project's sign-off command (`signoff help`); only its
  SIGNOFF PASS counts as signed off.
- OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`) with the asap7 platform.
- Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout.
- rumur (Debian package, installed by `make model` when missing).
