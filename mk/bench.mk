# ----------------------------------------------------------------------------
# mk/bench.mk                                 Top-level testbench on the RTL
# ----------------------------------------------------------------------------
BENCH_DIR     = $(BUILD)/bench
BENCH_OBJ     = $(BENCH_DIR)/obj
BENCH_THREADS = 4
BENCH_PERIOD  = 1.0

# File lists come from design.json, so that make and signoff build the same
bench_json = $(shell python3 -c 'import json; d = json.load(open("design.json")); print($(1))')

BENCH_RTL       = $(call bench_json," ".join(d["files"]))
BENCH_FILES     = $(call bench_json," ".join(d["bench"]["files"]))
BENCH_TOP       = $(call bench_json,d["bench"]["top"])
BENCH_TIMESCALE = $(call bench_json,d["bench"]["timescale"])
BENCH_RUNS      = $(call bench_json," ".join(p.replace(" ", "%") for p in d["bench"]["plusargs"]))

BENCH_VERILATOR = verilator --binary --timing -j $(BENCH_THREADS) \
	--timescale $(BENCH_TIMESCALE) -Wno-fatal -Wno-lint -Wno-style \
	--top-module $(BENCH_TOP) -Mdir $(BENCH_OBJ)

# ============================================================================
# Case files
# ============================================================================
cases:
	python3 model/sfl_cases.py --out tests/cases

# ============================================================================
# Build and runs
# ============================================================================
bench-build:
	@mkdir -p $(BENCH_OBJ)
	$(BENCH_VERILATOR) $(BENCH_RTL) $(BENCH_FILES) > $(BENCH_DIR)/build.log 2>&1 \
		|| { tail -40 $(BENCH_DIR)/build.log; exit 1; }

# Each run must end with BENCH PASS as its last line, as signoff reads it.
bench: bench-build
	@failed=0; \
	for entry in $(BENCH_RUNS); do \
		args=$$(echo "$$entry" | tr '%' ' '); \
		name=$$(echo "$$args" | sed 's/^+//; s/ +/,/g'); \
		log=$(BENCH_DIR)/$$name.log; \
		start=$$(date +%s%N); \
		$(BENCH_OBJ)/V$(BENCH_TOP) $$args +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
		tenths=$$(( ($$(date +%s%N) - start) / 100000000 )); \
		if [ "$$(grep -v "^- " $$log | tail -n 1)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $$log; then \
			printf "%-18s pass  %4d.%d s\n" "$$name" $$((tenths / 10)) $$((tenths % 10)); \
		else \
			printf "%-18s FAIL  %4d.%d s  %s\n" "$$name" $$((tenths / 10)) $$((tenths % 10)) \
				"$$(grep -m1 -E 'ERROR|BENCH FAIL|watchdog|%Error' $$log)"; \
			failed=$$((failed + 1)); \
		fi; \
	done; \
	[ $$failed -eq 0 ] || { echo "$$failed bench runs failed, logs in $(BENCH_DIR)"; exit 1; }

# ============================================================================
# Clock-mux phases
# ============================================================================
# signoff refuses a bind into the unit, so the phase monitor has its own
# build, and the runs that switch or reset the muxes are repeated in it.
# The switch run must also list all eight ports in both directions, each
# with both phases at 450 ps or more.
PHASE_OBJ        = $(BENCH_DIR)/phase
PHASE_RUNS       = modeswitch resets clockstart
PHASE_SWITCH_RUN = modeswitch

bench-phase:
	@mkdir -p $(PHASE_OBJ)
	$(BENCH_VERILATOR:$(BENCH_OBJ)=$(PHASE_OBJ)) $(BENCH_RTL) $(BENCH_FILES) tb/sfl_tb_bind.sv \
		> $(PHASE_OBJ)/build.log 2>&1 || { tail -40 $(PHASE_OBJ)/build.log; exit 1; }
	@failed=0; \
	for run in $(PHASE_RUNS); do \
		log=$(PHASE_OBJ)/$$run.log; \
		$(PHASE_OBJ)/V$(BENCH_TOP) +test=$$run +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
		last=$$(grep -v '^- ' $$log | tail -n 1); \
		printf "%-12s %-10s %s\n" "$$run" "$$last" "$$(grep -m1 -E 'FIGURE min_mux|narrowest clock-mux' $$log)"; \
		if [ "$$last" != "BENCH PASS" ] || ! grep -q -E 'FIGURE min_mux|narrowest clock-mux' $$log; then \
			failed=$$((failed + 1)); \
		fi; \
		if [ $$run = $(PHASE_SWITCH_RUN) ]; then \
			grep '^PHASE port' $$log | sed 's/^/  /'; \
			measured=$$(awk '/^PHASE port/ && $$5 == "high" && $$6 >= 450 && $$8 >= 450 { print $$3, $$4 }' $$log \
				| sort -u | wc -l); \
			if [ $$measured -ne 16 ]; then \
				echo "  $$measured of 16 port switch directions seen with both phases at 450 ps or more"; \
				failed=$$((failed + 1)); \
			fi; \
		fi; \
	done; \
	[ $$failed -eq 0 ] || { echo "$$failed phase checks failed, logs in $(PHASE_OBJ)"; exit 1; }

# A plain select in place of the glitch-free mux must fail the phase check.
PHASE_BAD_OBJ = $(BENCH_DIR)/phase_bad

bench-phase-selftest:
	@mkdir -p $(PHASE_BAD_OBJ)
	$(BENCH_VERILATOR:$(BENCH_OBJ)=$(PHASE_BAD_OBJ)) \
		$(subst rtl/port/sfl_clkmux.sv,tests/cases/clkmux_unsafe.sv,$(BENCH_RTL)) \
		$(BENCH_FILES) tb/sfl_tb_bind.sv > $(PHASE_BAD_OBJ)/build.log 2>&1 \
		|| { tail -40 $(PHASE_BAD_OBJ)/build.log; exit 1; }
	$(PHASE_BAD_OBJ)/V$(BENCH_TOP) +test=modeswitch +period_ns=$(BENCH_PERIOD) > $(PHASE_BAD_OBJ)/modeswitch.log 2>&1 || true
	grep -m1 "under 450 ps" $(PHASE_BAD_OBJ)/modeswitch.log
	! grep -q -x "BENCH PASS" $(PHASE_BAD_OBJ)/modeswitch.log
	@echo "bench-phase-selftest: the unsafe mux was caught"

# ============================================================================
# Missing case files
# ============================================================================
# One run from a folder without tests/cases, one from a copy with an
# emptied case file and one from a copy without a table's part file must
# all end with BENCH FAIL.
MISSING_DIR = $(BENCH_DIR)/missing

bench-selftest-missing: bench-build
	@rm -rf $(MISSING_DIR)
	@mkdir -p $(MISSING_DIR)/none $(MISSING_DIR)/empty/tests $(MISSING_DIR)/part/tests
	cp -r tests/cases $(MISSING_DIR)/empty/tests/cases
	: > $(MISSING_DIR)/empty/tests/cases/workload.exp_fwd.hex
	cp -r tests/cases $(MISSING_DIR)/part/tests/cases
	rm $(MISSING_DIR)/part/tests/cases/burst.remote.part2.hex
	cd $(MISSING_DIR)/none && $(abspath $(BENCH_OBJ))/V$(BENCH_TOP) +test=workload +period_ns=$(BENCH_PERIOD) \
		> $(abspath $(MISSING_DIR))/none.log 2>&1 || true
	cd $(MISSING_DIR)/empty && $(abspath $(BENCH_OBJ))/V$(BENCH_TOP) +test=workload +period_ns=$(BENCH_PERIOD) \
		> $(abspath $(MISSING_DIR))/empty.log 2>&1 || true
	cd $(MISSING_DIR)/part && $(abspath $(BENCH_OBJ))/V$(BENCH_TOP) +test=burst +period_ns=$(BENCH_PERIOD) \
		> $(abspath $(MISSING_DIR))/part.log 2>&1 || true
	grep -m1 "workload.script.hex is missing or empty" $(MISSING_DIR)/none.log
	grep -m1 "workload.exp_fwd.hex is missing or empty" $(MISSING_DIR)/empty.log
	[ "$$(grep -v '^- ' $(MISSING_DIR)/none.log | tail -n 1)" = "BENCH FAIL" ]
	grep -m1 "burst.remote.part2.hex is missing or empty" $(MISSING_DIR)/part.log
	[ "$$(grep -v '^- ' $(MISSING_DIR)/empty.log | tail -n 1)" = "BENCH FAIL" ]
	[ "$$(grep -v '^- ' $(MISSING_DIR)/part.log | tail -n 1)" = "BENCH FAIL" ]
	@echo "bench-selftest-missing: the missing, the empty and the absent part case files were caught"

.PHONY: cases bench-build bench bench-phase bench-phase-selftest bench-selftest-missing
