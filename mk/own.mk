# ----------------------------------------------------------------------------
# mk/own.mk                                    The project's own sign-off checks
# ----------------------------------------------------------------------------
OWN_DIR      = $(BUILD)/own
OWN_THREADS  = 2
OWN_OPENROAD = openroad -no_init -no_splash -threads $(OWN_THREADS) -exit
OWN_STA      = sta -no_init -no_splash -threads $(OWN_THREADS) -exit
OWN_LEF      = $(FLOW_HOME)/platforms/asap7/lef

# Routed databases and signoff's out folders of both levels: by default the
# ECO variants, which make signoff and sign-off read. Placed data can stand
# in while developing: OWN_PARASITICS=none then times ideal wires.
OWN_PORT_ODB     ?= $(BUILD)/sfl_port/results/asap7/sfl_port/eco/6_final.odb
OWN_PORT_PLACED_ODB ?= $(BUILD)/sfl_port/results/asap7/sfl_port/base/3_place.odb
OWN_TOP_ODB      ?= $(BUILD)/sfl_top/results/asap7/sfl_top/eco/6_final.odb
OWN_PORT_OUT     ?= $(BUILD)/signoff_port
OWN_TOP_OUT      ?= $(BUILD)/signoff_top
OWN_PORT_NETLIST ?= $(OWN_PORT_OUT)/layout/final.v
OWN_TOP_NETLIST  ?= $(OWN_TOP_OUT)/layout/final.v
OWN_PARASITICS   ?= spef

OWN_SRAM_MODELS = tb/models/fakeram_256x128.sv tb/models/fakeram_256x64.sv tb/models/fakeram7_256x32.sv

# One sta session for each mode and corner
own_flat = SFL_FLAT_MODE=$(1) SFL_FLAT_CORNER=$(2) SFL_FLAT_WORK=$(OWN_DIR)/liberty FLOW_HOME=$(FLOW_HOME) \
	SFL_FLAT_PORT_NETLIST=$(OWN_PORT_NETLIST) SFL_FLAT_TOP_NETLIST=$(OWN_TOP_NETLIST) \
	SFL_FLAT_PORT_SPEF=$(if $(filter none,$(OWN_PARASITICS)),none,$(OWN_PORT_OUT)/parasitics/$(2).spef) \
	SFL_FLAT_TOP_SPEF=$(if $(filter none,$(OWN_PARASITICS)),none,$(OWN_TOP_OUT)/parasitics/$(2).spef) \
	$(if $(3),SFL_FLAT_SDC=$(3)) $(OWN_STA)

# ============================================================================
# Flat timing across the hierarchy
# ============================================================================
own-flat-timing:
	mkdir -p $(OWN_DIR)
	failed=0; \
	for mode in fabric link shift; do \
	  for corner in SS FF; do \
	    log=$(OWN_DIR)/flat_timing_$${mode}_$$corner.log; \
	    $(call own_flat,$$mode,$$corner) scripts/flat_timing.tcl > $$log 2>&1 || failed=1; \
	    grep '^OWN CHECK' $$log || { echo "OWN CHECK FAIL flat-timing: no verdict in $$log"; failed=1; }; \
	  done; \
	done; \
	exit $$failed

# 900 ps of setup uncertainty on fclk must fail setup.
own-flat-timing-bad:
	mkdir -p $(OWN_DIR)
	! $(call own_flat,fabric,SS,tests/cases/flat_timing_tight.sdc) scripts/flat_timing.tcl \
	  > $(OWN_DIR)/flat_timing_bad.log 2>&1
	grep -E 'OWN CHECK FAIL flat-timing: .*, setup (and hold )?below' $(OWN_DIR)/flat_timing_bad.log

# ============================================================================
# Clock insertion and skew, flat at SS
# ============================================================================
own-clock:
	mkdir -p $(OWN_DIR)
	failed=0; \
	for mode in fabric link; do \
	  log=$(OWN_DIR)/clock_$$mode.log; \
	  $(call own_flat,$$mode,SS) scripts/check_clock_tree.tcl > $$log 2>&1 || failed=1; \
	  grep -E '^  .* ps \(at most' $$log; \
	  grep '^OWN CHECK' $$log || { echo "OWN CHECK FAIL clock: no verdict in $$log"; failed=1; }; \
	done; \
	exit $$failed

# A clock tree three times slower must break the insertion budget.
own-clock-bad:
	mkdir -p $(OWN_DIR)
	! $(call own_flat,fabric,SS,tests/cases/clock_slow_tree.sdc) scripts/check_clock_tree.tcl \
	  > $(OWN_DIR)/clock_bad.log 2>&1
	grep -q 'OWN CHECK FAIL clock: fabric SS' $(OWN_DIR)/clock_bad.log
	grep '^  fclk insertion from the block pin' $(OWN_DIR)/clock_bad.log

# ============================================================================
# Four-state reset simulation of the RTL
# ============================================================================
# mk/xcheck.mk holds the Icarus check and its self-test on a bad case.
own-4state: xcheck

own-4state-bad: xcheck-selftest

# ============================================================================
# Scan shift through every chain, partition then top
# ============================================================================
own-shift:
	python3 scripts/check_scan_shift.py --top sfl_port --netlist $(OWN_PORT_NETLIST) \
	  --threads $(OWN_THREADS) --out $(OWN_DIR)/shift_port
	python3 scripts/check_scan_shift.py --top sfl_top --netlist $(OWN_TOP_NETLIST) \
	  --port-netlist $(OWN_PORT_NETLIST) $(addprefix --model ,$(OWN_SRAM_MODELS)) \
	  --threads $(OWN_THREADS) --out $(OWN_DIR)/shift_top

# A flop whose scan enable is tied low breaks chain 3 of the stand-in.
own-shift-bad:
	mkdir -p $(OWN_DIR)
	! python3 scripts/check_scan_shift.py --top sfl_port --netlist tests/cases/scan_shift_broken.v \
	  --threads $(OWN_THREADS) --out $(OWN_DIR)/shift_bad > $(OWN_DIR)/shift_bad.log 2>&1
	grep -q 'OWN CHECK FAIL shift: sfl_port 3 of 4 chains' $(OWN_DIR)/shift_bad.log
	grep '^  chain 3: scan_out' $(OWN_DIR)/shift_bad.log

# ============================================================================
# Partition outline and top channels
# ============================================================================
own-outline:
	SFL_CHECK_ODB=$(OWN_PORT_PLACED_ODB) $(OWN_OPENROAD) scripts/check_outline.tcl
	SFL_CHECK_ODB=$(OWN_PORT_ODB) SFL_OUTLINE_REPORT=1 $(OWN_OPENROAD) scripts/check_outline.tcl

# The bad DEF cases are written from tests/cases/def_cases.py.
$(OWN_DIR)/cases/outline_square.def $(OWN_DIR)/cases/channels_wide.def: tests/cases/def_cases.py
	python3 tests/cases/def_cases.py --out $(OWN_DIR)/cases

own-outline-bad: $(OWN_DIR)/cases/outline_square.def
	mkdir -p $(OWN_DIR)
	! SFL_CHECK_DEF=$(OWN_DIR)/cases/outline_square.def \
	  SFL_CHECK_LEFS="$(OWN_LEF)/asap7_tech_1x_201209.lef $(OWN_LEF)/asap7sc7p5t_28_R_1x_220121a.lef" \
	  $(OWN_OPENROAD) scripts/check_outline.tcl > $(OWN_DIR)/outline_bad.log 2>&1
	grep -q 'OWN CHECK FAIL outline' $(OWN_DIR)/outline_bad.log
	grep 'FAIL height/width 1.00' $(OWN_DIR)/outline_bad.log

own-channels:
	SFL_CHECK_ODB=$(OWN_TOP_ODB) $(OWN_OPENROAD) scripts/check_channels.tcl

own-channels-bad: $(OWN_DIR)/cases/channels_wide.def
	mkdir -p $(OWN_DIR)
	! SFL_CHECK_DEF=$(OWN_DIR)/cases/channels_wide.def \
	  SFL_CHECK_LEFS="$(OWN_LEF)/asap7_tech_1x_201209.lef tests/cases/channels_port.lef" \
	  $(OWN_OPENROAD) scripts/check_channels.tcl > $(OWN_DIR)/channels_bad.log 2>&1
	grep -q 'OWN CHECK FAIL channels' $(OWN_DIR)/channels_bad.log
	grep 'FAIL channel u_port6 to u_port2 is 16.00 um wide' $(OWN_DIR)/channels_bad.log

# ============================================================================
# SLVT share of each level
# ============================================================================
own-slvt:
	python3 scripts/check_slvt.py $(OWN_PORT_NETLIST) --top sfl_port
	python3 scripts/check_slvt.py $(OWN_TOP_NETLIST) --top sfl_top

own-slvt-bad:
	mkdir -p $(OWN_DIR)
	! python3 scripts/check_slvt.py tests/cases/slvt_heavy.v --top slvt_heavy > $(OWN_DIR)/slvt_bad.log 2>&1
	grep 'OWN CHECK FAIL slvt: slvt_heavy 75.0% SLVT of 4 cells' $(OWN_DIR)/slvt_bad.log

# ============================================================================
# IR drop of both levels added per rail
# ============================================================================
own-ir:
	python3 scripts/check_ir_split.py --port $(OWN_PORT_OUT) --top $(OWN_TOP_OUT)

own-ir-bad:
	mkdir -p $(OWN_DIR)
	! python3 scripts/check_ir_split.py --port tests/cases/ir_split/port --top tests/cases/ir_split/top \
	  > $(OWN_DIR)/ir_bad.log 2>&1
	grep 'OWN CHECK FAIL ir: 2.650% worst rail drop over both levels, VDD at u_port3' $(OWN_DIR)/ir_bad.log

# ============================================================================
# All of them
# ============================================================================
OWN_CHECKS = own-flat-timing own-clock own-4state own-shift own-outline own-channels own-slvt own-ir
OWN_TARGETS = $(foreach check,$(OWN_CHECKS),$(check) $(check)-bad)

# Every check runs even after a failure, and the last line counts them.
own-checks:
	@mkdir -p $(OWN_DIR)
	@passed=0; failed=0; \
	for target in $(OWN_TARGETS); do \
	  if $(MAKE) --no-print-directory $$target > $(OWN_DIR)/$$target.log 2>&1; then \
	    passed=$$((passed + 1)); echo "pass  $$target"; \
	  else \
	    failed=$$((failed + 1)); echo "FAIL  $$target ($(OWN_DIR)/$$target.log)"; \
	  fi; \
	  grep -h '^OWN CHECK' $(OWN_DIR)/$$target.log | sed 's/^/      /'; \
	done; \
	echo "own-checks: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

.PHONY: own-checks $(OWN_TARGETS)
