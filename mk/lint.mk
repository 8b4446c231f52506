# ----------------------------------------------------------------------------
# mk/lint.mk                                   Verilator lint of all RTL
# ----------------------------------------------------------------------------
LINT_PACKAGES := $(wildcard rtl/*/*_pkg.sv)
LINT_SOURCES  := $(LINT_PACKAGES) $(filter-out $(LINT_PACKAGES),$(wildcard rtl/*/*.sv))
LINT_MODELS   := $(wildcard tb/models/*.sv tb/models/*.v)
LINT_DIR      := $(BUILD)/lint
LINT_WAIVERS  := $(LINT_DIR)/waivers.vlt

# scan_in reaches no logic in RTL, because the flow stitches the chains
# and drives scan_out, so only that warning is waived.
$(LINT_WAIVERS): mk/lint.mk
	mkdir -p $(LINT_DIR)
	printf '%s\n' '`verilator_config' \
	  'lint_off -rule UNUSEDSIGNAL -file "*/sfl_port.sv" -match "*scan_in*"' \
	  'lint_off -rule UNUSEDSIGNAL -file "*/sfl_top.sv" -match "*scan_in*"' > $@

lint: $(LINT_WAIVERS)
	verilator --lint-only -Wall --timing $(LINT_WAIVERS) $(LINT_SOURCES) $(LINT_MODELS)

# ----------------------------------------------------------------------------
# Port partition smoke bench
# ----------------------------------------------------------------------------
PORT_SMOKE_DIR   := $(BUILD)/port_rtl/smoke
PORT_SMOKE_FILES := $(wildcard rtl/port/*_pkg.sv) \
                    rtl/lib/sfl_sync.sv rtl/lib/sfl_rst_sync.sv \
                    rtl/lib/sfl_clkgate.sv rtl/lib/sfl_clkor.sv rtl/lib/sfl_clkmux2.sv \
                    $(filter-out %_pkg.sv,$(wildcard rtl/port/*.sv)) \
                    $(wildcard tb/models/*_ASAP7_75t_R.sv) \
                    tb/unit/port/sfl_port_smoke_tb.sv

port-smoke:
	mkdir -p $(PORT_SMOKE_DIR)
	verilator --binary --timing --assert --timescale 1ns/1ps -j 4 -Wno-fatal --top-module sfl_port_smoke_tb \
	  --Mdir $(PORT_SMOKE_DIR) -o smoke $(PORT_SMOKE_FILES)
	$(PORT_SMOKE_DIR)/smoke

# The same bench in four-state simulation, to catch unknowns after reset
port-smoke-4state:
	mkdir -p $(PORT_SMOKE_DIR)
	iverilog -g2012 -s sfl_port_smoke_tb -o $(PORT_SMOKE_DIR)/smoke.vvp $(PORT_SMOKE_FILES)
	vvp -n $(PORT_SMOKE_DIR)/smoke.vvp

.PHONY: lint port-smoke port-smoke-4state
