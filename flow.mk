# Flow stages

FLOW_WORK    := $(CURDIR)/build/flow
FLOW_RESULTS := $(FLOW_WORK)/results/asap7/ascella_ll/base
export FLOW_STAMPS := $(FLOW_WORK)/stamps

FLOW_PLACED_ODB := $(FLOW_RESULTS)/3_place.odb
FLOW_PLACED_DEF := $(FLOW_RESULTS)/3_place.def

# Pin every run to the same cores so that it repeats exactly.
FLOW_THREADS ?= 8
FLOW_CPUS    ?= 7-14

# Keep DFFHQx4 out, because it has no scan twin. The platform sets this list, so it is given on the command line.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

# Add the settings given on the command line to every stage hash
export FLOW_OPTIONS := $(FLOW_DONT_USE) $(FLOW_VARIABLES)

# Run ORFS's own steps one at a time, because CI calls the stages under make -j2 and its steps depend on each other by file.
ORFS = env TMPDIR=/tmp taskset -c $(FLOW_CPUS) $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) \
       DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(FLOW_WORK) NUM_CORES=$(FLOW_THREADS) \
       ASCELLA_OUTLINE=$(FLOW_WORK)/outline.mk "DONT_USE_CELLS=$(FLOW_DONT_USE)" $(FLOW_VARIABLES)
STAGE = flow/stage.sh

# Stage inputs
FLOW_RTL       := design.json $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
SYNTH_INPUTS   := $(FLOW_RTL) constraints/func.sdc flow/synth_names.tcl $(FLOW_WORK)/synth_settings.mk
FLOOR_INPUTS   := flow/config.mk flow/parasitics.tcl flow/outline.tcl flow/pins.tcl flow/macros.tcl flow/tapcell.tcl \
                  flow/pdn.tcl flow/pdn_cleanup.tcl flow/scan_swap.tcl
PLACE_INPUTS   := flow/scan_stitch.tcl flow/connect_supplies.tcl
CTS_INPUTS     := flow/scan_enable.tcl flow/cts_prepare.tcl flow/core_clock_tree.tcl flow/post_cts.tcl flow/shift_hold.tcl \
                  constraints/func.sdc constraints/shift.sdc
GRT_INPUTS     := flow/grt_pre.tcl flow/core_clock_balance.tcl flow/grt_post.tcl flow/grt_repair.tcl flow/grt_shift_hold.tcl \
                  constraints/func.sdc constraints/shift.sdc
ECO_INPUTS     := flow/eco_clock.tcl flow/eco_margins.tcl flow/eco_parasitics.tcl flow/eco_shift.tcl flow/eco.tcl flow/eco_swap.tcl \
                  flow/eco_route.tcl flow/eco_retry.tcl \
                  constraints/func.sdc constraints/shift.sdc $(CONFIG) signoff/ascella_ll.limits.toml
ECO_VT_INPUTS  := flow/eco_vt_clock.tcl flow/eco_vt.tcl flow/eco_margins.tcl flow/eco_parasitics.tcl constraints/func.sdc $(CONFIG) \
                  signoff/ascella_ll.limits.toml

.PHONY: synth floorplan placed place cts grt route eco eco-vt final flow-check flow-check-cases flow-report

# Hash only the settings that synthesis reads, so that a placement setting does not synthesize again
synth:
	@mkdir -p $(FLOW_WORK)
	sed '/^# Floorplan/q' flow/config.mk > $(FLOW_WORK)/synth_settings.mk
	$(STAGE) synth none $(FLOW_RESULTS)/1_synth.odb $(SYNTH_INPUTS) -- \
	    $(ORFS) do-yosys-canonicalize do-yosys do-1_synth

# Take the frozen outline, or size one from the netlist when there is none, then build the floorplan on it
floorplan: synth
	$(STAGE) floorplan synth $(FLOW_RESULTS)/2_floorplan.odb $(FLOOR_INPUTS) $(wildcard flow/outline.mk) -- bash -c '\
	    if [ -f flow/outline.mk ]; then cp flow/outline.mk $(FLOW_WORK)/outline.mk; \
	    else $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/outline.tcl OUTLINE=$(FLOW_WORK)/outline.mk RUN_LOG_NAME_STEM=2_0_outline; fi && \
	    $(ORFS) do-floorplan'

# Place and write the DEF, then hold the result to the CI checks
place: placed
	$(MAKE) --no-print-directory flow-check

placed: floorplan
	$(STAGE) place floorplan $(FLOW_PLACED_DEF) $(PLACE_INPUTS) -- bash -c '\
	    $(ORFS) do-place && \
	    $(ORFS) run RUN_SCRIPT=$(FLOW_HOME)/scripts/write_def.tcl ODB_FILE=$(FLOW_PLACED_ODB) DEF_FILE=$(FLOW_PLACED_DEF) RUN_LOG_NAME_STEM=3_6_def'

# Hold the placed design to the CI checks in each mode, the layout checks once
CHECK = $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/ci_check.tcl CHECK_ODB=$(FLOW_PLACED_ODB)

flow-check:
	$(CHECK) CHECK_MODE=func RUN_LOG_NAME_STEM=3_7_check_func > $(FLOW_WORK)/check_func.log 2>&1 & func=$$!; \
	$(CHECK) CHECK_MODE=shift CHECK_LAYOUT=0 RUN_LOG_NAME_STEM=3_7_check_shift > $(FLOW_WORK)/check_shift.log 2>&1; shift=$$?; \
	wait $$func; func=$$?; \
	cat $(FLOW_WORK)/check_func.log $(FLOW_WORK)/check_shift.log; \
	test $$func -eq 0 -a $$shift -eq 0

# Show that each check fails on its bad input
flow-check-cases:
	@for case in "CHECK_SDC=$(CURDIR)/tests/cases/flow_unmatched.sdc|SDC names match nothing" \
	             "CHECK_SDC=$(CURDIR)/tests/cases/flow_unconstrained.sdc|unconstrained endpoints" \
	             "CHECK_FAULT=$(CURDIR)/tests/cases/flow_macro_overlap.tcl|overlaps" \
	             "CHECK_FAULT=$(CURDIR)/tests/cases/flow_open_supply.tcl|supply pins unconnected"; do \
	    setting=$${case%%|*}; expected=$${case#*|}; \
	    echo "flow-check-cases: $$setting"; \
	    if $(CHECK) CHECK_MODE=func $$setting RUN_LOG_NAME_STEM=check_case > $(FLOW_WORK)/check_case.log 2>&1; then \
	        echo "flow-check-cases: $$setting passed, but must fail"; exit 1; \
	    fi; \
	    if ! grep -q "CI FAIL: .*$$expected" $(FLOW_WORK)/check_case.log; then \
	        echo "flow-check-cases: $$setting failed without '$$expected'"; exit 1; \
	    fi; \
	    grep "CI FAIL" $(FLOW_WORK)/check_case.log; \
	done; \
	echo "flow-check-cases: every bad input failed"

# Build the tree and repair functional timing, then repair shift hold in a session of its own
cts: placed
	$(STAGE) cts place $(FLOW_RESULTS)/4_cts.odb $(CTS_INPUTS) -- bash -c '\
	    $(ORFS) do-4_1_cts && \
	    $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/shift_hold.tcl RUN_LOG_NAME_STEM=4_2_cts_shift && \
	    cp $(FLOW_RESULTS)/4_2_cts_shift.odb $(FLOW_RESULTS)/4_cts.odb'

# Route globally and balance the core_clk tree, then repair functional timing and shift hold, each in a session of its own
grt: cts
	$(STAGE) grt cts $(FLOW_RESULTS)/5_1_grt.odb $(GRT_INPUTS) -- bash -c '\
	    $(ORFS) do-grt PRE_GLOBAL_ROUTE_TCL=$(CURDIR)/flow/grt_pre.tcl POST_GLOBAL_ROUTE_TCL=$(CURDIR)/flow/grt_post.tcl && \
	    $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/grt_repair.tcl RUN_LOG_NAME_STEM=5_1_grt_repair && \
	    $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/grt_shift_hold.tcl RUN_LOG_NAME_STEM=5_1_grt_shift && \
	    cp $(FLOW_RESULTS)/5_1_grt_shift.odb $(FLOW_RESULTS)/5_1_grt.odb'

# Route in detail and keep the router's result for the ECO
route: grt
	$(STAGE) route grt $(FLOW_RESULTS)/5_2_route_drt.odb -- bash -c '\
	    $(ORFS) do-5_2_route && cp $(FLOW_RESULTS)/5_2_route.odb $(FLOW_RESULTS)/5_2_route_drt.odb'

# Fix the last timing and electrical misses on the routed block, shift hold from sign-off's shift reports
# Both sessions read the parasitics that sign-off extracts from the routed database, and its slack and slew come first in the log.
ECO_SIGNOFF     := $(CURDIR)/build/signoff/eco_input
ECO_ORFS = $(ORFS) ECO_PARASITICS=$(ECO_SIGNOFF)/parasitics

eco: route
	$(STAGE) eco route $(FLOW_RESULTS)/5_2_route_eco.odb $(ECO_INPUTS) -- bash -c '\
	    taskset -c $(FLOW_CPUS) signoff run $(CONFIG) --only parasitics,slack,electrical -D work=$(FLOW_WORK) \
	        -D database=5_2_route_drt --out $(ECO_SIGNOFF) > $(FLOW_WORK)/eco_input.log 2>&1; \
	    tail -n 3 $(FLOW_WORK)/eco_input.log; \
	    $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_clock.tcl RUN_LOG_NAME_STEM=5_2_eco_clock && \
	    $(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_shift.tcl RUN_LOG_NAME_STEM=5_2_eco_shift && \
	    $(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_2_eco && \
	    for round in 1 2 3; do \
	        [ -f $(FLOW_RESULTS)/5_2_eco_retry.txt ] || break; \
	        $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_retry.tcl RUN_LOG_NAME_STEM=5_2_eco_retry_$$round \
	            ECO_RETRY_LOG=5_2_eco_retry_$$round || exit 1; \
	    done && \
	    [ ! -f $(FLOW_RESULTS)/5_2_eco_retry.txt ] && \
	    $(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_swap.tcl RUN_LOG_NAME_STEM=5_2_eco_swap && \
	    cp $(FLOW_RESULTS)/5_2_route.odb $(FLOW_RESULTS)/5_2_route_eco.odb'

# Slow the early core_clk leaves to LVT and move the cells of the last setup misses to SLVT on the ECO's routed
# database, timed with sign-off's parasitics of it
ECO_VT_SIGNOFF := $(CURDIR)/build/signoff/eco_vt_input

eco-vt: eco
	$(STAGE) eco-vt eco $(FLOW_RESULTS)/5_2_route.odb $(ECO_VT_INPUTS) -- bash -c '\
	    taskset -c $(FLOW_CPUS) signoff run $(CONFIG) --only parasitics,slack -D work=$(FLOW_WORK) \
	        -D database=5_2_route_eco --out $(ECO_VT_SIGNOFF) > $(FLOW_WORK)/eco_vt_input.log 2>&1; \
	    tail -n 3 $(FLOW_WORK)/eco_vt_input.log; \
	    $(ORFS) ECO_PARASITICS=$(ECO_VT_SIGNOFF)/parasitics run RUN_SCRIPT=$(CURDIR)/flow/eco_vt_clock.tcl \
	        RUN_LOG_NAME_STEM=5_2_eco_vt_clock && \
	    $(ORFS) ECO_PARASITICS=$(ECO_VT_SIGNOFF)/parasitics run RUN_SCRIPT=$(CURDIR)/flow/eco_vt.tcl RUN_LOG_NAME_STEM=5_2_eco_vt'

final: eco-vt
	$(STAGE) final eco-vt $(FLOW_RESULTS)/6_final.gds -- \
	    $(ORFS) do-5_3_fillcell do-5_route do-5_route.sdc do-finish do-gds

# Report timing and draw the design at placement and after the tree
flow-report:
	@mkdir -p $(FLOW_WORK)/pictures
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/timing_report.tcl REPORT_ODB=$(FLOW_PLACED_ODB) \
	    REPORT_FILE=$(FLOW_WORK)/timing_place.txt RUN_LOG_NAME_STEM=3_8_timing
	env PICTURE_ODB=$(FLOW_PLACED_ODB) PICTURE_FILE=$(FLOW_WORK)/pictures/place.png QT_QPA_PLATFORM=offscreen \
	    taskset -c $(FLOW_CPUS) openroad -gui -no_splash flow/picture.tcl
	if [ -f $(FLOW_RESULTS)/4_cts.odb ]; then \
	    $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/timing_report.tcl REPORT_ODB=$(FLOW_RESULTS)/4_cts.odb REPORT_TREE=1 \
	        REPORT_FILE=$(FLOW_WORK)/timing_cts.txt RUN_LOG_NAME_STEM=4_8_timing && \
	    env PICTURE_ODB=$(FLOW_RESULTS)/4_cts.odb PICTURE_FILE=$(FLOW_WORK)/pictures/cts.png QT_QPA_PLATFORM=offscreen \
	        taskset -c $(FLOW_CPUS) openroad -gui -no_splash flow/picture.tcl; \
	fi
