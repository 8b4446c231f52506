# ----------------------------------------------------------------------------
# mk/xcheck.mk                                 Four-state reset check targets
# ----------------------------------------------------------------------------
XCHECK_OUT ?= $(BUILD)/xcheck

# NETLIST=path (repeatable with spaces) runs the check on gates instead of RTL
xcheck:
	scripts/xcheck.py --out $(XCHECK_OUT)/rtl $(foreach file,$(NETLIST),--netlist $(file))

# The bad case must fail on exactly its two broken outputs, and on nothing else
xcheck-selftest:
	scripts/xcheck.py --design tests/cases/xcheck_good.json --out $(XCHECK_OUT)/selftest_good
	scripts/xcheck.py --design tests/cases/xcheck_bad.json --out $(XCHECK_OUT)/selftest_bad \
		> $(XCHECK_OUT)/selftest_bad.log; test $$? -eq 1
	cat $(XCHECK_OUT)/selftest_bad.log
	grep -q "^XCHECK UNKNOWN ring_snp_valid " $(XCHECK_OUT)/selftest_bad.log
	grep -q "^XCHECK UNKNOWN ring_cresp_valid " $(XCHECK_OUT)/selftest_bad.log
	test $$(grep -c "^XCHECK UNKNOWN" $(XCHECK_OUT)/selftest_bad.log) -eq 2
	@echo "xcheck-selftest: the unreset and undriven outputs were caught"

.PHONY: xcheck xcheck-selftest
