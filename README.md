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
partitions. `runs/sfl_top_place.png` shows run T38 after its tree step (record
top_21, on the partition outline of the first freeze): the top's cells in
the band between the SRAM row and the partitions, and
`runs/sfl_port_route.png` the routed partition of runs P12 and P13.

## Status

The design is **not signed off**. Figures in this section come from the
runs named beside them (records in `runs/`); the function results are
those of commit fbb0c6e (the RTL of ab40f25 with two more bench phases).

The RTL of both levels is **frozen again at commit ab40f25** after a last
round of changes (specification, section 10), each answering a run
report, a review finding or a failing bench run: every ring-stop input
into one register or a small fixed fan-out and no clock-gate enable,
`ring_cmd_tag` registered ahead of the response tracker, the allocation
queue's pushes off its clock-gate enables, a transmit stage per port
behind the line buffer's read crossbar, the partition's two setup misses
of run P13, `PORT_STATUS.IDLE` at lclk 1.25 ns, and the settled rules for
a port in error at the merge, own-tag combined responses and the stray
count, which an independent review of the change required (review
findings SR-7 to SR-15). The twelve bench runs pass at both levels, and
signoff's design, bench and coverage checks pass on this RTL.

The clock structure of both levels was rebuilt from the budgets and has
been judged at the tree step only, with placement estimates:

- Partition (record port_11, run P16 on this RTL): a pin buffer on each
  clock pin, the clock mux at its registers' centroid, SLVT clock cells,
  a trunk per mux output and launch-side useful skew. fclk reaches the
  registers at 254.6 to 304.5 ps from the pin, pclk at 266.0 to 304.5 ps
  and lclk at 306.4 ps, skew 49.9 ps (`make port-clocks` on the tree
  step's database), against 330, 330, 350 and 80 ps.
- Top (record top_21): clock gates cloned to groups of at most 24
  registers and sized to `ICGx2` SLVT, the fclk trunk in SLVT on M6 and
  M7, the tree in SLVT, and balance delay ahead of the gates. In run T38
  the trunk reaches the partition pins at about 200 ps and the top's
  registers at 521.0 ps, which meet the partitions' registers at 527.2 ps
  without a balance buffer, against 230 and 595 ps.
- The tree step in the flow SDC ends at setup -171.9 ps, TNS -3,539 ps
  and hold +10.0 ps in run T37, against -322.0 ps, -182,160 ps and
  +0.9 ps in run T35 on the first frozen RTL. Hold is now repaired only
  within setup slack; the step that let hold cost setup inserted nothing
  in T36 and T37 and is removed.

No layout of the new RTL has been routed or signed off, and none of the
routed figures below is of it: they are those of runs T33 (top) and P13
(partition) on the first frozen RTL, kept as the latest routed and
signed-off data.

The partition routes to GDS with no router violation (run P13, nine
passes), with exactly the violation counts of runs P11 and P12. Its full
`signoff run --record` (every check, every mode, SS, TT and FF) passes 25
checks, among them DRC, LVS (metal and vias traced to the cells' pins,
since asap7 has no LVS deck), equivalence, the RTL check, gate-level
simulation, mutants, IR drop, clocks, crossings and the SDC checks. Slack
is open on its pending rows: setup -7.2 ps at SS on 2 endpoints and shift
hold -8.9 ps at FF on 33. Record failed only because the pending row for
P10's old figures in `runs/signoff.csv` had nothing left under it once
the run wrote P13's, and that row is gone. The ECO stage
(`make port-eco`), run for the first time on this layout, repairs shift-mode hold at a 20 ps margin with 1,395
buffers, but its detailed route stopped twice on DRT-1231 at pins of
nets that it had not touched. The stage now runs again with those nets'
wires removed as well, up to five rounds, and its third round routed
clean with hold at its 20 ps margin in the ECO's session. A full
`signoff run --record` on the ECO's database (the sign-off data that
`make signoff` uses) passes the same 25 checks and meets hold in every
mode and corner (+2.2 ps), and leaves setup -7.1 ps at SS on the same 2
endpoints, the partition's one open sign-off item. Its utilization is now
63.0% against the 55 to 61% band, with the ECO's 1,395 hold buffers.

The top now routes to GDS (run T33, record top_18). Its detailed route
converged from 40,335 violations after the first pass to one after the
twelfth, an M4 spacing against an SRAM's LEF obstruction that the
router could not clear in the remaining passes (1 h 33 min on fourteen
threads, 35 GB). A full sign-off run on this database (every check, in
two `--only` runs on this RTL) ended SIGNOFF FAIL with 17 checks passed
on the layout and five on the function. Routing, clocks, LVS and levels
failed there: the first two now have rows in `signoff/pending`, LVS
failed only on a stale row for T26's shorts, now removed, and levels
read the partition's previous run, whose setup row came after it (run
again on the same database: SIGNOFF OPEN, 25 checks passed). Run again
with these rows, LVS passes and routing and levels read OPEN; the
repeat of the clocks check had not ended when the session stopped. The run
passes DRC on the deck's 374 windows, LVS by metal tracing, equivalence and the RTL check
against the layout, gate-level simulation of all eleven runs, crossings,
structure, grid, macros, placement, power and parasitics. Its misses
stand in `signoff/pending`: setup -540.6 ps at SS in fabric and link
mode (4,150 endpoints), led by the ring-stop's ready inputs into clock
gates that see their leaf's early edge; hold -163.6 ps in fabric mode,
-244.5 ps on the PHY receive inputs in link mode and -422.7 ps in shift
mode, where the apb_clk branch meets the delayed fclk branch; 2,931
slew pins, the worst of them on the unbuffered `scan_mode` and fabric
reset nets; and static drop of 3.34% on VDD and 2.73% on VSS against the top's
1.5% share. The flow's tree step now repairs setup in two passes and
hold with setup allowed to suffer (hold +9.2 ps in the flow's SDC), the
partitions' chain ends have their pins above each partition, and both
the flow and sign-off SDCs disable the partition views' PHY arcs of the
clock that a mode leaves unselected.

Targets against measured figures, each with the run that made it:

| Item | Target | Measured | Run |
|---|---|---|---|
| Partition cells (`EB_DEPTH` 5) | 27,000 planned, ceiling 40,500 | 25,983 | P16, synthesis of ab40f25's partition |
| Top cells, own logic | 60,000 planned, ceiling 90,000 | 62,465 synthesized (signoff's size check not yet run on this RTL); 59,083 routed on the first frozen RTL | T37, Yosys; T33, signoff |
| Partition setup WNS at SS, fabric and link | 0 | -7.1 ps, 2 endpoints (open) | P13 after its ECO, signoff |
| Partition hold WNS, every mode and corner | 0 | +2.2 ps (met); -8.9 ps at FF in shift mode before the ECO | P13 after its ECO, signoff |
| Partition DRC after detailed routing | 0 | 0 after nine passes | P13 |
| Partition outline, utilization | 58% placed | 57.24 x 154.44 um for this RTL, 57.7% at global placement; 57.24 x 169.83 um and 63.0% after the ECO on the first frozen RTL (open) | CI `floorplan-check`; P13, `make own-outline` |
| Skew within a partition | 80 ps | 49.9 ps at the tree step, placement estimates; 83.6 ps routed on the first frozen RTL (open) | P16, P13 after its ECO, `make port-clocks` |
| fclk / pclk / lclk insertion inside the partition | 330 / 330 / 350 ps | 305 / 305 / 306 ps at the tree step, placement estimates; 489 / 461 / 461 ps routed on the first frozen RTL (open) | P16, P13 after its ECO, `make port-clocks` |
| Partition scan chains | 4, shift through each | 4 chains, shift passes | P10 final netlist |
| Partition static IR drop | 1.0% share | passes (signoff ir) | P11, signoff |
| Top scan chains | `scan_in[35:0]` to `scan_out[35:0]`, shift through each | 36 of 36 shift (76,214 flops) | T33, `make own-shift` |
| Top setup WNS at SS, fabric and link mode | 0 | -540.6 ps, 4,150 of 29,140 endpoints (open); -643.3 ps flat | T33, signoff and `make own-flat-timing` |
| Top hold WNS, fabric / link / shift mode | 0 | -163.6 / -244.5 / -422.7 ps at SS (open) | T33, signoff |
| Top setup after the tree, flow SDC, estimated wires | 0 | -171.9 ps, TNS -3,539 ps (open); fabric sign-off SDC: -171.9 ps on one endpoint, `u_pct/u_alloc_queue/popped` | T37, T38 |
| Top hold WNS after the tree, fabric / link sign-off SDC | 0 | +10.0 / +10.0 ps at a 10 ps margin, no setup cost; link without the PHY receive inputs (`tool:` row) | T38, `make top-hold-pass` |
| Top global placement overflow | 0.10 | 0.0991 after 427 iterations | T33 |
| Top global route overflow | 0 | 0 in 20 minutes, 2,151,027 um | T33 |
| Top DRC after detailed routing | 0 | 1 router violation at an SRAM's LEF obstruction (open); signoff's drc passes | T33 |
| fclk trunk to each partition pin | 230 ps | 199.1 to 200.4 ps at the tree step, estimated; 344.7 to 347.5 ps routed on the first frozen RTL | T38; T33 |
| fclk insertion at the top's registers | 595 ps | 466.7 to 572.1 ps (mean 508.7), meeting the partitions' 527.2 ps with no balance buffer, estimated; 813 to 920 ps routed on the first frozen RTL | T38; T33 |
| Die | from the floorplan | 547.92 x 319.44 um for this RTL; 547.92 x 334.83 um in T33 | specification 6.2; T33 |
| `port_flits_per_cycle` | 1.0 | 1.0 | `workload` |
| `cmds_per_cycle` | 0.5 | 0.5 | `workload` |
| `lb_beats_per_cycle` | 8.0 | 7.94 (open) | `workload` on commit ab40f25 |
| `link_flits_per_cycle` | 1.0 | 1.0 | `linkrate` |
| `min_mux_phase_ps` | 450 | 500 | `modeswitch` in `make bench-phase` |
| Mutants, top / partition | 26 of 30, 14 of 20 in control | 30 / 29 of 30, 19 / 20 of 20 in control | `signoff --only mutants` on fbb0c6e |
| Coverage, lines and branches | 90% | top 99.6 / 99.0%, partition 99.0 / 99.0% | `signoff --only coverage` in a local `make ci` on df97adf |
| Channels | at most 12 um | 10.01 um | T33, `make own-channels` on the routed top |
| SLVT share | at most 25% of cells | partition 0.0% (P13 ECO), top 16.2% (T33) | `make own-slvt` on final netlists |
| Static IR drop, top share | 1.5% | VDD 3.34%, VSS 2.73% (open) | T33, signoff |
| Static IR drop, both levels | 2.5% | 3.06% on VSS at u_port0 (open) | T33 with P13, `make own-ir` |

Closed so far:

- Specification, interface, review table and integration notes (`doc/`).
- Murphi models of the messages and of the combined-response pipeline
  (`make model`, outside CI): both pass, and each variant with one of the
  second review's fixes switched off fails.
- RTL of every unit at full size; the partition at `EB_DEPTH` 5.
- The self-checking testbench: twelve runs in about 25 s, all passing on
  the RTL of commit ab40f25, with mutants and coverage above their bars
  at both levels (signoff `--only mutants` and `--only
  lock,design,bench,coverage` on commit fbb0c6e): mutants 30 of 30 at the
  top (19 of 20 in control) and 29 of 30 in the partition (20 of 20),
  coverage of lines and branches 99.6 / 99.0% at the top and 99.0 /
  99.0% in the partition (a local `make ci` on commit df97adf, the same
  RTL). The bench judges outputs only once every reset has acted, and
  checks every own combined response against exactly the ports that were
  sent the command and are up at its merge. It passed on the synthesized
  and routed netlists of earlier RTL (signoff's gatesim in runs P12 and
  T26), not yet on this RTL. Phases of `tagreuse` and `drain` kill the
  two mutants that survived the round (the PCT's `open_q` set with its
  condition held at 1, and the partition's pclk reset request without
  `reset_p`); both kills rest on timing details (tag 00 at the head of
  an empty allocation queue, the write pointer away from 0 at the mode
  switch). Two survivors remain: the line buffer's write-wait count
  during reset (`top_lb.sv` line 878), which changes no output because
  every activation reloads the count, and a partition staging clock
  gate's test enable held at 0, which acts only while `scan_en` is high.
- Constraints by mode for both levels; early sign-off (`signoff run
  --early`) passes at both levels.
- The partition's layout to GDS (`make port-route`) with fixed pins,
  scan chains stitched on the clock tree, shift-mode setup and hold
  repaired after the tree, its views for the top, and its full sign-off
  run on this RTL, rebuilt from the sources twice with the same result
  (runs P12 and P13), and the ECO stage, whose routed database meets
  hold in every mode and corner at sign-off (run P13).
- The top's layout to GDS with its partitions and SRAMs (run T33): a
  detailed route with one router violation left, the merged GDS, and a
  sign-off run of every check in every mode, whose DRC, LVS by metal
  tracing, equivalence, RTL check and gate-level simulation pass (record
  top_18).
- The top's synthesis keeps the RTL's register names and encodings, so
  that signoff's rtl check passes on a layout of this RTL (T32's global
  route, records top_16 and top_17).
- Retiming of the top's longest logic paths without a change at any
  port (eight commits, each new register but one tied to the expression
  it replaces by an assertion), with bench cases that catch the two
  mutants it let survive (record top_17). The line buffer's copy of
  OWN_TAGS, loaded with the APB register under a copy of the same reset,
  has no assertion against that register, which sits in another module.
- The project's own checks (`make own-checks`), each shown failing on a
  bad input (in CI), run on the final data of runs T33 and P13 (ECO):
  12 of 16 pass. The scan shift passes through all 36 top chains (76,214
  flops) and the partition's 4 chains, the four-state check passes,
  channels are 10.01 um at most and SLVT 16.2% of the top's cells and
  0.0% of the partition's. Flat timing (-643.3 ps setup, hold misses in
  every mode), the clock check (fclk insertion up to 1,082.7 ps from the
  block pin), the partition outline (63.0%) and the IR split (3.06% on
  VSS over both levels, against 2.5%) fail, as listed under Open.
  Earlier: channels (pass, T26) and the scan shift through every chain
  of the routed top (36 of 36 top chains and 4 of 4 partition chains,
  T26 with P10's partition).

Open (each miss stands in `signoff/pending` with its figure):

- No layout of the RTL of commit ab40f25 has been routed or signed off.
  Both levels have been judged at the tree step only (records port_11
  and top_21), and the partition outline of 57.24 x 154.44 um has been
  placed only in CI's global placement. The pending rows of the top and
  the partition still carry the routed figures of runs T33 and P13 on
  the first frozen RTL.
- Top at the tree step (T38, fabric and link sign-off SDC at SS): setup
  -171.9 ps on `u_pct/u_alloc_queue/popped`, -124.9 ps on 29 endpoints
  from `u_crl/local_tag`, -110.3 ps from the pass-through's second stage
  and under -90 ps elsewhere; shift-mode hold -114.8 ps from
  `u_apb/req` into its synchronizer and -52 to -58 ps at the APB outputs
  before `make top-shift-hold`; the leaf balance's 1,681 delay buffers.
- Link-mode hold on the PHY receive inputs: signoff times them from lclk
  at the block pin, because lclk reaches registers only inside the
  partitions and the mean arrival that sets the reference leaves the
  partitions out (confirmed on T38: `at_mean_arrival lclk0` gives
  `-clock lclk0`). This is a `tool:` row; the partition's own sign-off
  of the same ports and the flat timing stand in, and the top's hold
  pass leaves these inputs out.
- Top, routed on the first frozen RTL (run T33): the `scan_mode` and
  reset nets without a buffer tree before the tree step (2,931 slew
  pins), static drop 3.34% against the top's 1.5% share (3.06% over
  both levels against 2.5%), port skew 125.6 ps against 50 and clock
  slew at TT, the one router violation at an SRAM's LEF obstruction.
  The power grid has not been changed.
- Partition, routed on the first frozen RTL (run P13): setup -7.1 ps at
  SS on 2 endpoints (both paths shortened in the RTL since), insertion
  and skew (met at the tree step of P16, placement estimates), and 63.0%
  after the ECO.
- A combined response lost after its merge, to a link reset or mode write
  of the port or to a failed port of a pass-through socket, leaves copies
  that the unit cannot correct. The specification, section 2.5, states
  the limit and the recovery (review findings SR-11 and SR-12).
- `lb_beats_per_cycle` 7.94 against the locked 8.0, after three attempts
  (`signoff/pending` gives each and the cause of the idle bank-cycles).
- `min_mux_phase_ps`: signoff's design check refuses the bind that the
  phase monitor needs, so the figure comes from `make bench-phase`
  (500 ps), which stands in for the locked goal and is itself shown
  failing on an unsafe mux. This is a `tool:` row in `signoff/pending`,
  tried again on signoff 1.6d.
- The testbench never loses a line beat in the middle of a line in link
  mode, and gate-level simulation has not been run on the RTL of commit
  ab40f25.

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
on their bad inputs. It closes with a line `ci: N passed, N failed`.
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
