# ----------------------------------------------------------------------------
# mk/signoff.mk                                Both levels to GDS, then sign-off
# ----------------------------------------------------------------------------
# make signoff rebuilds the partition and the top from the sources to GDS,
# with the ECO stage of each level, runs signoff on both and then the
# project's own checks. It takes hours, so it stays out of CI. The top runs
# the same steps as its records: the tree, the last hold pass, shift-mode
# hold, global route and the detailed route on its pinned thread count. The ECO
# stages write the flow variant eco, which everything after them reads.
# Both sign-off runs, the own checks and the hand-off views (mk/views.mk)
# run even after a failure, and the target fails unless both levels say
# SIGNOFF PASS, every own check passes and the views are written.
SIGNOFF_THREADS = 6
ECO_PORT_ODB    = $(BUILD)/sfl_port/results/asap7/sfl_port/eco/6_final.odb
ECO_PORT_GDS    = $(abspath $(BUILD)/sfl_port/results/asap7/sfl_port/eco/6_final.gds)
ECO_TOP_ODB     = $(BUILD)/sfl_top/results/asap7/sfl_top/eco/6_final.odb

signoff:
	$(MAKE) --no-print-directory port-route
	$(MAKE) --no-print-directory port-eco
	$(MAKE) --no-print-directory port-views top-port-latency PORT_ODB=$(ECO_PORT_ODB)
	$(MAKE) --no-print-directory port-signoff PORT_VARIANT=eco || true
	$(MAKE) --no-print-directory top-synth top-floorplan top-place top-cts top-hold-pass top-shift-hold \
	  top-grt top-route top-final PORT_GDS=$(ECO_PORT_GDS)
	$(MAKE) --no-print-directory top-eco PORT_GDS=$(ECO_PORT_GDS)
	$(MAKE) --no-print-directory top-signoff || true
	status=0; \
	$(MAKE) --no-print-directory own-checks OWN_PORT_ODB=$(ECO_PORT_ODB) OWN_TOP_ODB=$(ECO_TOP_ODB) || status=1; \
	$(MAKE) --no-print-directory views || status=1; \
	for level in port top; do \
	  python3 -c 'import json, sys; verdict = json.load(open(sys.argv[2]))["verdict"]; \
	    print(sys.argv[1], verdict); sys.exit(verdict != "PASS")' \
	    $$level $(BUILD)/signoff_$$level/report.json || status=1; \
	done; exit $$status

# ============================================================================
# Sign-off of the top
# ============================================================================
top-signoff:
	signoff run signoff/sfl_top.toml -D build=$(BUILD) -D variant=eco -D port_variant=eco \
	  --out $(BUILD)/signoff_top -j $(SIGNOFF_THREADS)

.PHONY: signoff top-signoff
