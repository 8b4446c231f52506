# ----------------------------------------------------------------------------
# mk/flow_top.mk                              Top-level implementation flow
# ----------------------------------------------------------------------------
FLOW_HOME ?= /opt/orfs/flow

TOP_WORK    := $(abspath $(BUILD)/sfl_top)
TOP_VARIANT ?= base
TOP_RESULTS  = $(TOP_WORK)/results/asap7/sfl_top/$(TOP_VARIANT)
TOP_PLACED  ?= 3_place.odb

# DFFHQx4 has no scan twin; the platform overwrites DONT_USE_CELLS, so the
# whole list goes on the command line.
TOP_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

# Results named in TOP_KEEP are taken as current, so that a run restarts
# from the stage that changed (make top-place TOP_KEEP=1_2_yosys.v).
TOP_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath flow/sfl_top/config.mk) \
	FLOW_HOME=$(FLOW_HOME) \
	WORK_HOME=$(TOP_WORK) \
	FLOW_VARIANT=$(TOP_VARIANT) \
	DONT_USE_CELLS="$(TOP_DONT_USE)" \
	PORT_VIEWS=$(PORT_VIEWS) PORT_GDS=$(PORT_GDS) \
	$(foreach file,$(TOP_KEEP),-o $(TOP_RESULTS)/$(file))

# Partition GDS merged into the top's
PORT_GDS ?= $(abspath $(BUILD)/sfl_port/results/asap7/sfl_port/base/6_final.gds)

# Partition views from its routed database, one corner per session. A top
# that starts before the partition is routed gives PORT_ODB a placed one.
PORT_ODB  ?= $(BUILD)/sfl_port/results/asap7/sfl_port/base/6_final.odb
PORT_SPEF ?= $(basename $(PORT_ODB)).spef
PORT_VIEWS = $(TOP_WORK)/port_views
PORT_VIEW_THREADS ?= 4

# A placed database gets placement estimates, with a warning in the log.
top-port-views:
	for corner in slow typical fast; do \
	    VIEW_CORNER=$$corner VIEW_ODB=$(abspath $(PORT_ODB)) VIEW_SPEF=$(abspath $(PORT_SPEF)) VIEW_ESTIMATES=1 \
	    VIEW_SDC=constraints/sfl_port_view.sdc VIEW_CLOCKS='fclk lclk scan_clk' \
	    VIEW_LIB=$(PORT_VIEWS)/sfl_port_$$corner.lib VIEW_LIBRARY=sfl_port_$$corner \
	    VIEW_LEF=$$(test $$corner = slow && echo $(PORT_VIEWS)/sfl_port.lef) FLOW_HOME=$(FLOW_HOME) \
	    openroad -exit -no_splash -threads $(PORT_VIEW_THREADS) flow/scripts/level_views.tcl || exit 1; \
	done

# Mean fclk insertion inside the partition, which the top tree matches
top-port-latency:
	PORT_ODB=$(abspath $(PORT_ODB)) PORT_SPEF=$(abspath $(PORT_SPEF)) PORT_SDC=constraints/sfl_port_view.sdc \
	    TOP_PORT_LATENCY=$(TOP_WORK)/port_latency.tcl FLOW_HOME=$(FLOW_HOME) \
	    openroad -exit -no_splash -threads 6 flow/scripts/top_port_latency.tcl

top-synth:
	$(TOP_ORFS) synth

top-floorplan:
	$(TOP_ORFS) floorplan

top-place:
	$(TOP_ORFS) place

# Setup repair after placement, with ideal clocks. The repaired database
# becomes 3_place.odb, which the tree step reads. It stays out of the flow:
# with ideal clocks the partitions' arcs carry their 518 ps of internal
# insertion against none at the top's registers, so the worst endpoints are
# partition outputs such as scan_out[19] (-787 ps, run T30), and its first
# pass had not ended after 13 minutes on either top RTL.
top-place-repair:
	$(TOP_ORFS) place_repair_timing
	cp $(TOP_RESULTS)/3_6_place_repair_timing.odb $(TOP_RESULTS)/3_place.odb

# The tree step's repair tried again on its balanced and stitched database
# (flow/scripts/top_repair_trial.tcl), with the settings given on the
# command line.
top-repair-trial:
	$(TOP_ORFS) RUN_SCRIPT=$(abspath flow/scripts/top_repair_trial.tcl) \
	    RUN_LOG_NAME_STEM=4_1_repair_trial run

# Bump feed points for signoff/sfl_top.toml, from the grid of the floorplan
top-bumps:
	TOP_ODB=$(TOP_RESULTS)/2_floorplan.odb TOP_BUMPS=$(TOP_WORK)/bumps.toml \
	    openroad -exit -no_splash flow/scripts/top_bumps.tcl
	cat $(TOP_WORK)/bumps.toml

# Wire capacitance of sampled nets on placement estimates and on the
# extraction, from a routed variant (flow/scripts/top_rc_compare.tcl)
top-rc-compare:
	$(TOP_ORFS) RUN_SCRIPT=$(abspath flow/scripts/top_rc_compare.tcl) \
	    RUN_LOG_NAME_STEM=rc_compare run

top-cts:
	$(TOP_ORFS) cts

# Hold repair in the fabric and link sign-off SDCs on the tree step's
# database, within setup slack, a session for each mode
# (flow/scripts/top_hold_pass.tcl); a second call leaves it as it is.
top-hold-pass:
	for mode in fabric link; do \
	    $(TOP_ORFS) TOP_HOLD_MODE=$$mode TOP_HOLD_SDC=$(abspath constraints)/sfl_top_$$mode.sdc \
	        RUN_SCRIPT=$(abspath flow/scripts/top_hold_pass.tcl) RUN_LOG_NAME_STEM=4_2_hold_$$mode run || exit 1; \
	done

# Shift-mode hold repair on the tree step's database, in a session that
# reads the shift SDC alone (flow/scripts/top_shift_hold.tcl); a second
# call leaves the database as it is.
top-shift-hold:
	$(TOP_ORFS) TOP_SHIFT_SDC=$(abspath constraints/sfl_top_shift.sdc) \
	    RUN_SCRIPT=$(abspath flow/scripts/top_shift_hold.tcl) RUN_LOG_NAME_STEM=4_3_shift_hold run

top-grt:
	$(TOP_ORFS) grt

# The detailed router has the machine to itself (35 GB at its peak in T33),
# and its result depends on the thread count, which is pinned here.
TOP_ROUTE_THREADS = 14

top-route:
	$(TOP_ORFS) NUM_CORES=$(TOP_ROUTE_THREADS) route

# One detailed-route pass and no antenna round, so that the layout and
# sign-off checks can be read on a database that still has violations. The
# full route's first pass alone took over two hours on six threads (T26).
TOP_TRIAL_THREADS = 7

top-route-trial:
	$(TOP_ORFS) DETAILED_ROUTE_END_ITERATION=0 SKIP_ANTENNA_REPAIR_POST_DRT=1 NUM_CORES=$(TOP_TRIAL_THREADS) route

top-final:
	$(TOP_ORFS) finish

# Timing ECO on the routed database, written as the variant eco: the
# repair (top_eco.tcl) ends on the checkpoint 6_0_eco_placed.odb, and the
# route (top_eco_route.tcl) leaves 6_1_fill.odb there; the stock final
# report and GDS merge follow. The merge writes 6_1_merged.gds, which is
# copied to 6_final.gds, the name that sign-off and the views read, as the
# stock GDS step does.
# The ECO's router takes the route's pinned thread count and needs the
# machine's memory to itself (killed at 27 GB beside a sign-off run, T43;
# 34 GB alone).
TOP_ECO_RESULTS = $(TOP_WORK)/results/asap7/sfl_top/eco
TOP_ECO_LOGS    = $(TOP_WORK)/logs/asap7/sfl_top/eco
top-eco: top-eco-repair
	$(MAKE) --no-print-directory top-eco-route

# The repair alone, up to the checkpoint that top-eco-route starts from
top-eco-repair:
	mkdir -p $(TOP_ECO_RESULTS) $(TOP_WORK)/objects/asap7/sfl_top/eco $(TOP_ECO_LOGS) \
	    $(TOP_WORK)/reports/asap7/sfl_top/eco
	cp $(TOP_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final.sdc $(TOP_ECO_RESULTS)/
	cp -r $(TOP_WORK)/objects/asap7/sfl_top/$(TOP_VARIANT)/. $(TOP_WORK)/objects/asap7/sfl_top/eco/
	$(TOP_ORFS) FLOW_VARIANT=eco TOP_ECO_SPEF=$(TOP_RESULTS)/6_final.spef NUM_CORES=$(TOP_ROUTE_THREADS) \
	    RUN_SCRIPT=$(abspath flow/scripts/top_eco.tcl) RUN_LOG_NAME_STEM=6_0_eco run

# Unchanged cells within this distance of a changed one have their nets
# routed again (flow/scripts/top_eco_route.tcl).
TOP_ECO_NEIGHBOUR_UM = 0.5

# A route that stops on DRT-1231 is run again from the checkpoint with the
# named pins' nets rerouted as well, at most five times, and never twice
# for the same pin, as make port-eco does. The names go through a file:
# they hold a dollar sign (u_rt/head_tag_q[0][7]$_DFFE_PP_/D), which the
# shell expanded when run T44's ECO passed them in a variable.
top-eco-route:
	: > $(TOP_ECO_LOGS)/access_pins.txt; \
	for round in 1 2 3 4 5; do \
	  rm -f $(TOP_ECO_RESULTS)/6_1_fill.odb; \
	  $(TOP_ORFS) FLOW_VARIANT=eco NUM_CORES=$(TOP_ROUTE_THREADS) \
	    TOP_ECO_ACCESS_PINS_FILE=$(TOP_ECO_LOGS)/access_pins.txt \
	    TOP_ECO_NEIGHBOUR_UM=$(TOP_ECO_NEIGHBOUR_UM) \
	    RUN_SCRIPT=$(abspath flow/scripts/top_eco_route.tcl) RUN_LOG_NAME_STEM=6_0_eco_route run \
	    && break; \
	  new=$$(sed -n 's/.*\[ERROR DRT-1231\] Pin \(.*\) does not have.*/\1/p' $(TOP_ECO_LOGS)/6_0_eco_route.log); \
	  test -n "$$new" || break; \
	  if grep -qxF -- "$$new" $(TOP_ECO_LOGS)/access_pins.txt; then echo "ECO: DRT-1231 again at $$new"; break; fi; \
	  echo "ECO route round $$round stopped on DRT-1231 at $$new"; \
	  cp $(TOP_ECO_LOGS)/6_0_eco_route.log $(TOP_ECO_LOGS)/6_0_eco_route_$$round.log; \
	  printf '%s\n' "$$new" >> $(TOP_ECO_LOGS)/access_pins.txt; \
	done
	grep -q '^ECO route: done' $(TOP_ECO_LOGS)/6_0_eco_route.log
	test -f $(TOP_ECO_RESULTS)/6_1_fill.odb
	$(TOP_ORFS) FLOW_VARIANT=eco do-6_report do-gds-merged
	cp $(TOP_ECO_RESULTS)/6_1_merged.gds $(TOP_ECO_RESULTS)/6_final.gds

top-timing:
	for mode in fabric link shift; do \
	    TOP_MODE=$$mode TOP_ODB=$(TOP_RESULTS)/$(TOP_PLACED) TOP_REPORT=$(TOP_WORK)/timing_$(TOP_VARIANT) \
	    PORT_VIEWS=$(PORT_VIEWS) FLOW_HOME=$(FLOW_HOME) \
	    openroad -exit -no_splash -threads 4 flow/scripts/top_mode_timing.tcl || exit 1; \
	done
	cat $(TOP_WORK)/timing_$(TOP_VARIANT).fabric $(TOP_WORK)/timing_$(TOP_VARIANT).link $(TOP_WORK)/timing_$(TOP_VARIANT).shift

TOP_LEFS = $(addprefix $(FLOW_HOME)/platforms/asap7/lef/, asap7_tech_1x_201209.lef \
	asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef \
	fakeram_256x128.lef fakeram_256x64.lef fakeram7_256x32.lef) $(PORT_VIEWS)/sfl_port.lef

top-image:
	echo "read_db $(TOP_RESULTS)/$(TOP_PLACED); write_def $(TOP_WORK)/3_place.def" | openroad -exit -no_splash
	klayout -zz -r flow/scripts/top_image.py -rd source=$(TOP_WORK)/3_place.def \
	    -rd lefs="$(TOP_LEFS)" -rd out=runs/sfl_top_place.png

top-route-image:
	klayout -zz -r flow/scripts/top_image.py -rd stage=route -rd source=$(TOP_RESULTS)/6_final.def \
	    -rd lefs="$(TOP_LEFS)" -rd out=runs/sfl_top_route.png

top-early:
	signoff run signoff/sfl_top.toml --early $(TOP_RESULTS)/$(TOP_PLACED) --out $(BUILD)/signoff_early_top

.PHONY: top-eco-repair top-port-views top-port-latency top-repair-trial top-rc-compare top-hold-pass top-shift-hold top-bumps top-synth top-floorplan top-place top-place-repair top-cts \
	top-grt top-route top-route-trial top-final top-eco top-eco-route top-timing top-image top-route-image top-early
