# Ascella-LL build

SHELL       := /bin/bash
CONFIG      := signoff/ascella_ll.toml
SIGNOFF_OUT := build/signoff

.PHONY: help ci bench-check early floorplan-checks check-floorplan check-floorplan-cases signoff

help:
	@echo "make ci          checks run on every landing (about 20 minutes)"
	@echo "make synth|floorplan|place|cts|route|final   flow stages"
	@echo "make signoff     rebuild to GDS, then sign-off in both modes and the project's own checks"
	@echo "make views       hand-off views for SoC integration"
	@echo "make checks      scan shift simulation, four-state run and target checks"
	@echo "make model       Murphi protocol models (outside CI)"

-include flow.mk
-include flow/views.mk
-include model/model.mk
-include scripts/checks.mk

# Checks on every landing
# Run the bench and the flow side by side, then hold the placed design to its checks. CI places as the flow does,
# because placement without timing-driven weights buffers more and reads 1.8 points more utilization.
ci:
	$(MAKE) --no-print-directory -j2 bench-check place
	$(MAKE) --no-print-directory -j2 early floorplan-checks

# Run the floorplan check before its bad inputs, so that their expected failures come after its verdict
floorplan-checks:
	$(MAKE) --no-print-directory check-floorplan
	$(MAKE) --no-print-directory check-floorplan-cases

bench-check:
	signoff run $(CONFIG) --only lock,design,bench,mutants,coverage --out $(SIGNOFF_OUT)/bench

early:
	signoff run $(CONFIG) --early $(FLOW_PLACED_ODB) --out $(SIGNOFF_OUT)/early

check-floorplan:
	python3 scripts/check_floorplan.py $(FLOW_PLACED_DEF)

# Show that the floorplan check fails on its bad inputs
check-floorplan-cases:
	@echo "check-floorplan-cases: unparsed DEF"
	@if python3 scripts/check_floorplan.py tests/cases/floorplan_unparsed.def; then echo "check-floorplan-cases: passed, but must fail"; exit 1; fi
	@echo "check-floorplan-cases: receive bank mirrored"
	@sed -f tests/cases/floorplan_mirrored_macro.sed $(FLOW_PLACED_DEF) > build/mirrored_macro.def
	@if python3 scripts/check_floorplan.py build/mirrored_macro.def; then echo "check-floorplan-cases: passed, but must fail"; exit 1; fi
	@echo "check-floorplan-cases: every bad input failed"

# Sign-off of the routed block
# Run the command and every own check even when one fails, and fail at the end if any did.
signoff: final
	status=0; \
	taskset -c $(FLOW_CPUS) signoff run $(CONFIG) --record --out $(SIGNOFF_OUT)/full || status=1; \
	$(MAKE) --no-print-directory checks CHECKS_ODB=$(FLOW_RESULTS)/6_final.odb \
	    TARGETS_BENCH_LOG=$(SIGNOFF_OUT)/full/bench/run.test=errors.log || status=1; \
	exit $$status
