# ----------------------------------------------------------------------------
# mk/mux.mk                            Clock-mux register timing from sign-off
# ----------------------------------------------------------------------------
MUX_RUN    ?= $(BUILD)/signoff_port
MUX_REPORT ?= runs/port_mux_timing.txt

mux-timing:
	python3 scripts/mux_timing.py $(MUX_RUN) --out $(MUX_REPORT)

# A run that lost one synchronizer's only check must fail.
mux-timing-bad:
	mkdir -p $(BUILD)/own
	! python3 scripts/mux_timing.py tests/cases/mux_timing_missing --modes link --corners SS \
	  > $(BUILD)/own/mux_timing_bad.log 2>&1
	grep 'link SS: u_clkmux/u_select_sync/capture has no setup check at D' $(BUILD)/own/mux_timing_bad.log

.PHONY: mux-timing mux-timing-bad
