# ----------------------------------------------------------------------------
# mk/ci.mk                                     Continuous-integration checks
# ----------------------------------------------------------------------------
# Each entry is STEP=TARGET, and '::' starts the next lane. The lanes run
# side by side: the function checks beside the layout steps, whose partition
# flow takes six threads. Every step runs even after a failure.
CI_STEPS := \
	function-top=signoff-function-top \
	function-port=signoff-function-port \
	mutants=signoff-mutants \
	bench-phase=bench-phase \
	bench-phase-selftest=bench-phase-selftest \
	bench-selftest-missing=bench-selftest-missing \
	xcheck-selftest=xcheck-selftest \
	xcheck=xcheck \
	own-bad=own-checks-bad \
	unit-apb=unit-apb \
	unit-apb-bad=unit-apb-bad \
	unit-top=unit-top \
	unit-top-bad=unit-top-bad \
	:: \
	port-gpl=port-gpl \
	port-gpl-bad=port-gpl-bad \
	port-early=port-early \
	port-pins=port-pins \
	port-pins-bad=port-pins-bad \
	floorplan-check=floorplan-check \
	floorplan-check-bad=floorplan-check-bad \
	top-views=top-port-views-ci \
	top-synth=top-synth \
	top-early=top-early-synth

ci:
	scripts/ci_steps.sh $(CI_STEPS)

# ============================================================================
# Function checks by signoff
# ============================================================================
signoff-function-top:
	signoff run signoff/sfl_top.toml --only lock,design,bench,coverage -j 4 \
	  --out $(BUILD)/signoff_function_top

signoff-function-port:
	signoff run signoff/sfl_port.toml --only lock,design,bench,coverage -j 4 \
	  --out $(BUILD)/signoff_function_port

# Both levels draw mutants from the same bench, side by side, so that the
# step takes the time of one. Their ten threads leave room for the layout
# lane.
signoff-mutants:
	signoff run signoff/sfl_top.toml --only mutants -j 5 \
	  --out $(BUILD)/signoff_mutants_top > $(BUILD)/mutants_top.log 2>&1 & top=$$!; \
	signoff run signoff/sfl_port.toml --only mutants -j 5 \
	  --out $(BUILD)/signoff_mutants_port > $(BUILD)/mutants_port.log 2>&1; port=$$?; \
	wait $$top; top=$$?; \
	tail -n 5 $(BUILD)/mutants_top.log $(BUILD)/mutants_port.log; \
	test $$top -eq 0 && test $$port -eq 0

# ============================================================================
# Partition views and early sign-off of the top's synthesized netlist
# ============================================================================
# CI places the partition only globally, so its views come from that
# database: the outline and pins are final, the arcs are estimates.
top-port-views-ci:
	$(MAKE) --no-print-directory top-port-views PORT_ODB=$(PORT_RESULTS)/3_3_place_gp.odb

top-early-synth:
	signoff run signoff/sfl_top.toml --early $(TOP_RESULTS)/1_2_yosys.v \
	  --out $(BUILD)/signoff_early_top_synth

# ============================================================================
# The project's own sign-off scripts on their bad inputs
# ============================================================================
# The checks themselves need routed databases (make own-checks); each must
# still fail on its bad case here.
own-checks-bad: own-shift-bad own-outline-bad own-channels-bad own-slvt-bad own-ir-bad mux-timing-bad

.PHONY: ci own-checks-bad signoff-function-top signoff-mutants signoff-function-port top-port-views-ci top-early-synth
