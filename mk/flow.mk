# ----------------------------------------------------------------------------
# mk/flow.mk                                Port partition flow targets
# ----------------------------------------------------------------------------
FLOW_HOME ?= /opt/orfs/flow

PORT_WORK    = $(abspath $(BUILD)/sfl_port)
PORT_CONFIG  = $(CURDIR)/flow/sfl_port/config.mk
PORT_THREADS = 6
PORT_VARIANT = base
PORT_RESULTS = $(PORT_WORK)/results/asap7/sfl_port/$(PORT_VARIANT)

# The platform's config overwrites DONT_USE_CELLS, so it is given here on
# the command line. DFFHQx4 has no scan twin and is kept out of mapping.
# SLVT cells serve the clock alone, placed by name in the tree step.
PORT_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* *_ASAP7_75t_SL

PORT_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(PORT_CONFIG) FLOW_HOME=$(FLOW_HOME) WORK_HOME=$(PORT_WORK) \
	FLOW_VARIANT=$(PORT_VARIANT) NUM_CORES=$(PORT_THREADS) \
	DONT_USE_CELLS='$(PORT_DONT_USE)' $(PORT_FLOW_ARGS)

PORT_OPENROAD = openroad -no_init -no_splash -threads $(PORT_THREADS) -exit

# ============================================================================
# Flow stages
# ============================================================================
port-synth:
	$(PORT_ORFS) synth

port-floorplan:
	$(PORT_ORFS) floorplan

port-place:
	$(PORT_ORFS) place

# ============================================================================
# Clock tree, routing and GDS
# ============================================================================
# port-grt stops at global routing, where congestion and timing are judged
# before the long detailed route. port-route runs on to 6_final.odb and
# 6_final.gds.

# The tree step ends with shift-mode repair in a session of its own, which
# takes 4_1_cts.odb and gives the 4_cts.odb that global routing reads. The
# hold margin covers the 7.5 ps by which the ECO session read shift-mode
# hold better than sign-off did at FF (run P8). On the tree of run P10,
# 18 endpoints lay under 14 ps and 1,311 under 20 ps, most of them scan
# inputs of the PHY registers along the south pins, where 20 ps of margin
# overflowed global routing.
PORT_SHIFT_HOLD_MARGIN  = 14
PORT_SHIFT_SETUP_MARGIN = 400
PORT_SHIFT_HOLD_LOG     = $(PORT_WORK)/logs/asap7/sfl_port/$(PORT_VARIANT)/4_2_shift_hold.log

port-cts:
	$(PORT_ORFS) cts
	FLOW_HOME=$(FLOW_HOME) SFL_HOLD_ODB=$(PORT_RESULTS)/4_1_cts.odb \
	  SFL_HOLD_SDC=constraints/sfl_port_shift.sdc SFL_HOLD_OUT=$(PORT_RESULTS)/4_2_shift_hold.odb \
	  SFL_SHIFT_HOLD_MARGIN=$(PORT_SHIFT_HOLD_MARGIN) SFL_SHIFT_SETUP_MARGIN=$(PORT_SHIFT_SETUP_MARGIN) \
	  DONT_USE_CELLS='$(PORT_DONT_USE)' \
	  $(PORT_OPENROAD) flow/scripts/port_shift_hold.tcl > $(PORT_SHIFT_HOLD_LOG) 2>&1 \
	  || { tail -20 $(PORT_SHIFT_HOLD_LOG); exit 1; }
	grep '^SHIFT HOLD' $(PORT_SHIFT_HOLD_LOG)
	cp $(PORT_RESULTS)/4_2_shift_hold.odb $(PORT_RESULTS)/4_cts.odb

port-grt:
	$(PORT_ORFS) grt

# The detailed route is the partition's longest stage (2 h 54 min on six
# threads in P13); it runs on its own pinned thread count.
PORT_ROUTE_THREADS = 8

port-route:
	$(PORT_ORFS) NUM_CORES=$(PORT_ROUTE_THREADS) finish

# ============================================================================
# Clock targets after the tree
# ============================================================================
# Insertion and skew at SS with the derate, in fabric and link mode, on the
# routed database with its extraction unless PORT_CLOCK_ODB names another.
PORT_CLOCK_ODB  = $(PORT_RESULTS)/6_final.odb
PORT_CLOCK_SPEF = $(basename $(PORT_CLOCK_ODB)).spef
PORT_CLOCK_ENV  = FLOW_HOME=$(FLOW_HOME) SFL_CHECK_ODB=$(PORT_CLOCK_ODB) SFL_CHECK_SPEF=$(PORT_CLOCK_SPEF)

port-clocks:
	status=0; for mode in fabric link; do \
	  $(PORT_CLOCK_ENV) SFL_CHECK_SDC=constraints/sfl_port_$$mode.sdc \
	  $(PORT_OPENROAD) flow/scripts/port_clock_check.tcl > $(PORT_WORK)/reports/clocks_$$mode.txt 2>&1 \
	  || status=1; grep -E '^(CLOCK|SKEW|FAIL)' $(PORT_WORK)/reports/clocks_$$mode.txt; \
	done; exit $$status

# Limits cut to a tenth must make the same check fail.
port-clocks-bad:
	! $(PORT_CLOCK_ENV) SFL_CHECK_SDC=constraints/sfl_port_fabric.sdc SFL_CLOCK_LIMIT_SCALE=0.1 \
	  $(PORT_OPENROAD) flow/scripts/port_clock_check.tcl > $(BUILD)/clock_check_bad.log 2>&1
	grep -q 'CLOCK CHECK FAIL' $(BUILD)/clock_check_bad.log
	grep '^FAIL ' $(BUILD)/clock_check_bad.log

# ============================================================================
# ECO on the routed database
# ============================================================================
# Hold and slew repair on 6_final.odb with its extracted parasitics, in the
# sign-off mode PORT_ECO_MODE, routed incrementally into the variant eco,
# which the flow's final steps finish. Sign-off then reads it with
# -D variant=eco.
PORT_ECO_DIR  = $(PORT_WORK)/results/asap7/sfl_port/eco

# Shift mode is repaired, because the flow repairs hold only with every
# register on its functional clock branch. Sign-off of run P8 found 259
# shift-mode hold misses at FF and 3 in fabric mode, on the same paths.
# A round in the flow SDC follows on the shift round's result: it repairs
# setup within PORT_ECO_SETUP_MARGIN and then hold. Run P18 missed setup by
# 7.4 ps in fabric mode after the shift round, and hold by 3.1 ps in shift
# mode at FF between elastic-buffer entries and their read register. Neither
# sign-off SDC shows those paths to OpenSTA, which passes no clock edge
# through a clock gate whose enable or SE is held at 1: the fabric SDC holds
# the mux gates' enables (a fabric-mode round read +39.1 ps of setup where
# sign-off read -7.4), and the shift SDC the gates' SE. The flow SDC leaves
# both free.
PORT_ECO_MODES        = shift flow
PORT_ECO_SETUP_MARGIN = 15

# The ECO session holds both corners and read shift-mode hold 7.5 ps better
# than sign-off's one-corner session at FF (-9.4 against -16.9 ps, run P8),
# so its hold margin is 20 ps.
PORT_ECO_HOLD_MARGIN = 20

# A round that stops on DRT-1231 is run again with the named pins' nets
# rerouted as well, at most five times, and never twice for the same pin.
# The names go through a file, since they can hold a dollar sign.
# The first round reads the routed database, each later one the result of
# the round before.
port-eco:
	mkdir -p $(PORT_ECO_DIR) $(PORT_WORK)/logs/asap7/sfl_port/eco
	source=$(PORT_RESULTS); \
	for mode in $(PORT_ECO_MODES); do \
	  $(MAKE) --no-print-directory port-eco-round PORT_ECO_MODE=$$mode PORT_ECO_SOURCE=$$source || exit 1; \
	  source=$(PORT_ECO_DIR); \
	done

PORT_ECO_MODE   = shift
PORT_ECO_SOURCE = $(PORT_RESULTS)
PORT_ECO_LOG    = $(PORT_WORK)/logs/asap7/sfl_port/eco/6_0_eco_$(PORT_ECO_MODE).log

port-eco-round:
	cp $(PORT_ECO_SOURCE)/6_final.odb $(PORT_ECO_DIR)/6_0_eco_source.odb
	cp $(PORT_ECO_SOURCE)/6_final.spef $(PORT_ECO_DIR)/6_0_eco_source.spef
	: > $(PORT_ECO_DIR)/access_pins.txt; for round in 1 2 3 4 5; do \
	  FLOW_HOME=$(FLOW_HOME) SFL_ECO_ODB=$(PORT_ECO_DIR)/6_0_eco_source.odb \
	    SFL_ECO_SPEF=$(PORT_ECO_DIR)/6_0_eco_source.spef SFL_ECO_DIR=$(PORT_ECO_DIR) \
	    SFL_ECO_SDC=constraints/sfl_port_$(PORT_ECO_MODE).sdc SFL_ECO_ACCESS_PINS_FILE=$(PORT_ECO_DIR)/access_pins.txt \
	    SFL_ECO_SETUP_MARGIN=$(if $(filter shift,$(PORT_ECO_MODE)),,$(PORT_ECO_SETUP_MARGIN)) \
	    HOLD_SLACK_MARGIN=$(PORT_ECO_HOLD_MARGIN) \
	    DONT_USE_CELLS='$(PORT_DONT_USE)' \
	    FILL_CELLS='$(foreach vt,L R SL,$(addsuffix $(vt),$(PORT_FILL_CELLS)))' \
	    $(PORT_OPENROAD) flow/scripts/port_eco.tcl > $(PORT_ECO_LOG) 2>&1; \
	  grep -q '^ECO after' $(PORT_ECO_LOG) && break; \
	  new=$$(sed -n 's/.*\[ERROR DRT-1231\] Pin \(.*\) does not have.*/\1/p' $(PORT_ECO_LOG)); \
	  test -n "$$new" || break; \
	  if grep -qxF -- "$$new" $(PORT_ECO_DIR)/access_pins.txt; then echo "ECO: DRT-1231 again at $$new"; break; fi; \
	  echo "ECO round $$round stopped on DRT-1231 at $$new"; \
	  printf '%s\n' "$$new" >> $(PORT_ECO_DIR)/access_pins.txt; \
	done
	grep '^ECO' $(PORT_ECO_LOG)
	grep -q '^ECO after' $(PORT_ECO_LOG)
	$(MAKE) --no-print-directory PORT_VARIANT=eco port-eco-finish

port-eco-finish:
	$(PORT_ORFS) do-6_report do-gds

PORT_FILL_CELLS = FILLERxp5_ASAP7_75t_ FILLER_ASAP7_75t_ DECAPx1_ASAP7_75t_ DECAPx2_ASAP7_75t_ \
	DECAPx4_ASAP7_75t_ DECAPx6_ASAP7_75t_ DECAPx10_ASAP7_75t_

# ============================================================================
# Views for the top
# ============================================================================
port-views: top-port-views

# ============================================================================
# Sign-off of the partition
# ============================================================================
PORT_SIGNOFF_ARGS =

port-signoff:
	signoff run signoff/sfl_port.toml -D build=$(BUILD) -D variant=$(PORT_VARIANT) \
	  --out $(BUILD)/signoff_port -j $(PORT_THREADS) $(PORT_SIGNOFF_ARGS)

# ============================================================================
# Elastic-buffer depth count
# ============================================================================
# Synthesis alone at EB_DEPTH 5 and 6, each in its own variant. The override
# reaches only the top module of this synthesis, never an instance.
port-count:
	for depth in 5 6; do \
	  $(MAKE) --no-print-directory port-synth PORT_VARIANT=count$$depth \
	    PORT_FLOW_ARGS=SFL_EB_DEPTH=$$depth || exit 1; \
	done
	for depth in 5 6; do \
	  awk -v depth=$$depth '/design hierarchy/ {on = 1} on && $$3 == "sfl_port" \
	    {print "EB_DEPTH " depth ": " $$1 " cells, " $$2 " um2"; exit}' \
	    $(PORT_WORK)/reports/asap7/sfl_port/count$$depth/synth_stat.txt; \
	done

# ============================================================================
# CI: through global placement, then the flow's own checks
# ============================================================================
PORT_CHECK_SDC    = flow fabric link shift
PORT_CLOCK_PORTS  = fclk lclk scan_clk
PORT_CHECK_ENV    = FLOW_HOME=$(FLOW_HOME) SFL_CLOCK_PORTS='$(PORT_CLOCK_PORTS)'

port-gpl:
	$(PORT_ORFS) $(PORT_RESULTS)/3_3_place_gp.odb
	for mode in $(PORT_CHECK_SDC); do \
	  $(PORT_CHECK_ENV) SFL_CHECK_ODB=$(PORT_RESULTS)/3_3_place_gp.odb \
	  SFL_CHECK_SDC=constraints/sfl_port_$$mode.sdc \
	  $(PORT_OPENROAD) flow/scripts/gpl_checks.tcl || exit 1; \
	done

# A constraint that matches nothing must fail the same check.
port-gpl-bad:
	! $(PORT_CHECK_ENV) SFL_CHECK_ODB=$(PORT_RESULTS)/3_3_place_gp.odb \
	  SFL_CHECK_SDC=tests/cases/sfl_port_unmatched.sdc \
	  $(PORT_OPENROAD) flow/scripts/gpl_checks.tcl > $(BUILD)/gpl_check_bad.log 2>&1
	grep -q 'GPL CHECK FAIL' $(BUILD)/gpl_check_bad.log
	grep 'FAIL sdc: STA-0363' $(BUILD)/gpl_check_bad.log

# CI places through global placement only, so the early run reads that
# database unless PORT_EARLY_ODB names a later one.
PORT_EARLY_ODB = $(PORT_RESULTS)/3_3_place_gp.odb

port-early:
	signoff run signoff/sfl_port.toml --early $(PORT_EARLY_ODB) \
	  --out $(BUILD)/signoff_early_port

# ============================================================================
# Placed timing by mode at SS
# ============================================================================
PORT_TIMING_ODB = $(PORT_RESULTS)/3_place.odb

port-timing:
	for mode in fabric link shift; do \
	  FLOW_HOME=$(FLOW_HOME) SFL_CHECK_ODB=$(PORT_TIMING_ODB) \
	  SFL_CHECK_SDC=constraints/sfl_port_$$mode.sdc \
	  $(PORT_OPENROAD) flow/scripts/mode_timing.tcl \
	    > $(PORT_WORK)/reports/timing_$(PORT_VARIANT)_$$mode.txt 2>&1 || exit 1; \
	  grep '^TIMING' $(PORT_WORK)/reports/timing_$(PORT_VARIANT)_$$mode.txt; \
	done

# ============================================================================
# Placement picture for runs/
# ============================================================================
port-image:
	SFL_CHECK_ODB=$(PORT_TIMING_ODB) SFL_DUMP=$(PORT_WORK)/placement_$(PORT_VARIANT).txt \
	  $(PORT_OPENROAD) flow/scripts/placement_dump.tcl > /dev/null
	python3 flow/scripts/placement_image.py $(PORT_WORK)/placement_$(PORT_VARIANT).txt \
	  runs/sfl_port_place.png

# Routed picture from the GDS
port-route-image:
	klayout -zz -r flow/scripts/port_route_image.py \
	  -rd source=$(PORT_RESULTS)/6_final.gds -rd out=runs/sfl_port_route.png

# ============================================================================
# Floorplan and scan targets
# ============================================================================
# CI holds its globally placed database to the targets, and PORT_CHECK_ODB
# names a later one.
PORT_CHECK_ODB = $(PORT_RESULTS)/3_3_place_gp.odb

floorplan-check:
	SFL_CHECK_ODB=$(PORT_CHECK_ODB) SFL_CHECK_SETTINGS=flow/sfl_port/config.mk \
	  $(PORT_OPENROAD) scripts/check_floorplan.tcl

# The bad settings file must make the check fail, and with its own message.
floorplan-check-bad:
	! SFL_CHECK_ODB=$(PORT_CHECK_ODB) SFL_CHECK_SETTINGS=tests/cases/check_floorplan_bad.mk \
	  $(PORT_OPENROAD) scripts/check_floorplan.tcl > $(BUILD)/floorplan_check_bad.log 2>&1
	grep -q 'FLOORPLAN CHECK FAIL' $(BUILD)/floorplan_check_bad.log
	grep 'FAIL ' $(BUILD)/floorplan_check_bad.log

# ============================================================================
# Pin places
# ============================================================================
# The top is built against the pins of run P10, which pin_places.tcl fixes.
# port-pins compares a LEF view with them, written from PORT_PINS_ODB unless
# PORT_PINS_LEF names one, and PORT_PINS_REF may name a LEF view to compare
# with in their place.
PORT_PINS_ODB = $(PORT_RESULTS)/3_3_place_gp.odb
PORT_PINS_LEF = $(PORT_WORK)/pins/$(notdir $(basename $(PORT_PINS_ODB))).lef
PORT_PINS_REF = flow/sfl_port/pin_places.tcl

$(PORT_WORK)/pins/%.lef: $(PORT_RESULTS)/%.odb
	mkdir -p $(@D)
	SFL_PINS_ODB=$< SFL_PINS_LEF=$@ $(PORT_OPENROAD) flow/scripts/port_pin_lef.tcl > $@.log 2>&1 \
	  || { tail -20 $@.log; exit 1; }

port-pins: $(PORT_PINS_LEF)
	python3 scripts/port_pin_places.py check $(PORT_PINS_REF) $(PORT_PINS_LEF)

# The same view with fab_enable moved 0.144 um along its edge must fail
# the check.
port-pins-bad: $(PORT_PINS_LEF)
	awk '/^  PIN fab_enable$$/ {pin = 1} pin && /^ *RECT / {$$2 += 0.144; $$4 += 0.144; pin = 0} {print}' \
	  $(PORT_PINS_LEF) > $(BUILD)/pins_moved.lef
	! python3 scripts/port_pin_places.py check $(PORT_PINS_REF) $(BUILD)/pins_moved.lef \
	  > $(BUILD)/pins_moved.log 2>&1
	grep -q 'PIN CHECK FAIL' $(BUILD)/pins_moved.log
	grep '^FAIL fab_enable: ' $(BUILD)/pins_moved.log

.PHONY: port-synth port-floorplan port-place port-count port-gpl port-gpl-bad \
	port-early port-timing port-image floorplan-check floorplan-check-bad \
	port-cts port-grt port-route port-clocks port-clocks-bad port-eco port-eco-round port-eco-finish \
	port-views port-signoff port-route-image port-pins port-pins-bad
