# Project checks outside signoff

CHECKS_OUT  := build/checks
CHECKS_CPUS ?= 5,6
CHECKS_RUN  := taskset -c $(CHECKS_CPUS) python3
CHECKS_ODB  ?= build/flow/results/asap7/ascella_ll/base/3_place.odb
TARGETS_ROUTED_ODB ?= build/flow/results/asap7/ascella_ll/base/6_final.odb
TARGETS_BENCH_LOG ?= build/signoff/bench/bench/run.test=errors.log

.PHONY: checks xprop scan-shift targets checks-cases paths

checks: xprop scan-shift targets

# Run Icarus on the RTL from reset
xprop:
	$(CHECKS_RUN) scripts/xprop_sim.py --out $(CHECKS_OUT)/xprop

# Shift every chain of the latest flow database
scan-shift:
	$(CHECKS_RUN) scripts/scan_shift_sim.py --out $(CHECKS_OUT)/scan

# Measure the targets on the latest flow database
targets:
	$(CHECKS_RUN) scripts/check_targets.py --bench-log $(TARGETS_BENCH_LOG) --out $(CHECKS_OUT)/targets

# List the worst sign-off paths by mode and corner
PATHS_TIMING ?= $(SIGNOFF_OUT)/full/timing
PATHS_TITLE  ?= Worst sign-off paths
PATHS_OUT    ?= $(CHECKS_OUT)/worst_paths.txt
paths:
	@mkdir -p $(dir $(PATHS_OUT))
	python3 scripts/worst_paths.py $(PATHS_TIMING) --title "$(PATHS_TITLE)" --out $(PATHS_OUT)

$(CHECKS_OUT)/scan/netlist.v:
	$(MAKE) --no-print-directory scan-shift

# Run each check on its bad input
# A case passes only when its check fails with the expected message, so a crash is not taken for a catch.
checks-cases: $(CHECKS_OUT)/scan/netlist.v
	mkdir -p $(CHECKS_OUT)/cases
	$(CHECKS_RUN) scripts/xprop_sim.py --design tests/cases/xprop_unreset_ready.json --out $(CHECKS_OUT)/cases/xprop \
	    | tee $(CHECKS_OUT)/cases/xprop.log; test $${PIPESTATUS[0]} -ne 0
	grep -q "XPROP FAIL: unknown req_ready" $(CHECKS_OUT)/cases/xprop.log
	sed -f tests/cases/scan_enable_low.sed $(CHECKS_OUT)/scan/netlist.v > $(CHECKS_OUT)/cases/scan_enable_low.v
	$(CHECKS_RUN) scripts/scan_shift_sim.py --netlist $(CHECKS_OUT)/cases/scan_enable_low.v --out $(CHECKS_OUT)/cases/scan \
	    | tee $(CHECKS_OUT)/cases/scan.log; test $${PIPESTATUS[0]} -ne 0
	grep -q "SCAN FAIL: 1 of 16 chains" $(CHECKS_OUT)/cases/scan.log
	$(CHECKS_RUN) scripts/check_targets.py --only nak --bench-log tests/cases/targets_nak_slow.log --out $(CHECKS_OUT)/cases/targets \
	    | tee $(CHECKS_OUT)/cases/targets_slow.log; test $${PIPESTATUS[0]} -ne 0
	grep -q "FAIL NAK to first replayed flit: 12 cycles" $(CHECKS_OUT)/cases/targets_slow.log
	$(CHECKS_RUN) scripts/check_targets.py --only nak --bench-log tests/cases/targets_nak_missing.log --out $(CHECKS_OUT)/cases/targets \
	    | tee $(CHECKS_OUT)/cases/targets_missing.log; test $${PIPESTATUS[0]} -ne 0
	grep -q "FAIL NAK to first replayed flit: 0 readable figures" $(CHECKS_OUT)/cases/targets_missing.log
	CASE_ODB=$(CHECKS_ODB) CASE_OUT=$(CHECKS_OUT)/cases/gray_detour.odb \
	    taskset -c $(CHECKS_CPUS) openroad -exit -no_init -threads 1 tests/cases/targets_gray_detour.tcl
	$(CHECKS_RUN) scripts/check_targets.py --only gray --odb $(CHECKS_OUT)/cases/gray_detour.odb --out $(CHECKS_OUT)/cases/targets \
	    | tee $(CHECKS_OUT)/cases/targets_gray.log; test $${PIPESTATUS[0]} -ne 0
	grep -q "FAIL lane 3 read Gray pointer at SS" $(CHECKS_OUT)/cases/targets_gray.log
	CASE_ODB=$(TARGETS_ROUTED_ODB) CASE_OUT=$(CHECKS_OUT)/cases/clock_unwired.odb \
	    taskset -c $(CHECKS_CPUS) openroad -exit -no_init -threads 1 tests/cases/targets_clock_unwired.tcl
	$(CHECKS_RUN) scripts/check_targets.py --only clocks --odb $(CHECKS_OUT)/cases/clock_unwired.odb --out $(CHECKS_OUT)/cases/targets \
	    | tee $(CHECKS_OUT)/cases/targets_unwired.log; test $${PIPESTATUS[0]} -ne 0
	grep -q "1 of [0-9]* clock nets at SS have no wire capacitance" $(CHECKS_OUT)/cases/targets_unwired.log
	python3 scripts/worst_paths.py tests/cases --title "no reports" --out $(CHECKS_OUT)/cases/worst_paths.txt \
	    2>&1 | tee $(CHECKS_OUT)/cases/worst_paths.log; test $${PIPESTATUS[0]} -ne 0
	grep -q "setup.rpt is missing" $(CHECKS_OUT)/cases/worst_paths.log
	@echo "checks-cases: every check failed on its bad input"
