# ----------------------------------------------------------------------------
# mk/ci.mk                                     Continuous-integration checks
# ----------------------------------------------------------------------------
# Each entry is STEP=TARGET. Every step runs even after a failure.
CI_STEPS := \
	function-top=signoff-function-top \
	function-port=signoff-function-port \
	xcheck-selftest=xcheck-selftest \
	xcheck=xcheck \
	port-gpl=port-gpl \
	port-gpl-bad=port-gpl-bad \
	port-early=port-early \
	floorplan-check=floorplan-check \
	floorplan-check-bad=floorplan-check-bad \
	top-synth=top-synth \
	top-early=top-early-synth

ci:
	scripts/ci_steps.sh $(CI_STEPS)

# ============================================================================
# Function checks by signoff
# ============================================================================
signoff-function-top:
	signoff run signoff/sfl_top.toml --only lock,design,bench,goals -j 4 \
	  --out $(BUILD)/signoff_function_top

signoff-function-port:
	signoff run signoff/sfl_port.toml --only lock,design,bench -j 4 \
	  --out $(BUILD)/signoff_function_port

# ============================================================================
# Early sign-off of the top's synthesized netlist
# ============================================================================
top-early-synth:
	signoff run signoff/sfl_top.toml --early $(TOP_RESULTS)/1_2_yosys.v \
	  --out $(BUILD)/signoff_early_top_synth

.PHONY: ci signoff-function-top signoff-function-port top-early-synth
