# ----------------------------------------------------------------------------
# mk/unit.mk                             Unit benches of top_apb and sfl_top
# ----------------------------------------------------------------------------
UNIT_APB_DIR = $(BUILD)/unit/apb
UNIT_TOP_DIR = $(BUILD)/unit/top

# ============================================================================
# APB registers
# ============================================================================
unit-apb:
	OUT=$(UNIT_APB_DIR) LOG=$(UNIT_APB_DIR)/pass.log tb/unit/apb/run.sh

# A wrong ID must fail. The bad run reuses the build of the good one.
unit-apb-bad: unit-apb
	! OUT=$(UNIT_APB_DIR) LOG=$(UNIT_APB_DIR)/bad.log tb/unit/apb/run.sh +expect_id=53464C02 > /dev/null
	grep -m1 "read 0x000 is 0x53464c01, expected 0x53464c02" $(UNIT_APB_DIR)/bad.log
	grep -x "BENCH FAIL ([0-9]* errors)" $(UNIT_APB_DIR)/bad.log
	@echo "unit-apb-bad: the wrong ID was caught"

# ============================================================================
# Top-level smoke bench
# ============================================================================
# The bench ends on BENCH PASS with $finish, or on $fatal.
unit-top:
	@mkdir -p $(UNIT_TOP_DIR)
	OUT=$(UNIT_TOP_DIR) tb/unit/top/run.sh > $(UNIT_TOP_DIR)/pass.log 2>&1 \
		|| { cat $(UNIT_TOP_DIR)/pass.log; exit 1; }
	@cat $(UNIT_TOP_DIR)/pass.log
	@grep -qx "BENCH PASS" $(UNIT_TOP_DIR)/pass.log && ! grep -q "FAIL" $(UNIT_TOP_DIR)/pass.log

# A forwarding latency of nine cycles expected must fail.
unit-top-bad: unit-top
	! OUT=$(UNIT_TOP_DIR) tb/unit/top/run.sh +expect_cmd=9 > $(UNIT_TOP_DIR)/bad.log 2>&1
	grep -m1 "FAIL forwarded command latency" $(UNIT_TOP_DIR)/bad.log
	grep -m1 "BENCH FAIL" $(UNIT_TOP_DIR)/bad.log
	! grep -qx "BENCH PASS" $(UNIT_TOP_DIR)/bad.log
	@echo "unit-top-bad: the wrong forwarding latency was caught"

.PHONY: unit-apb unit-apb-bad unit-top unit-top-bad
