# Hand-off views

VIEWS_OUT     := $(CURDIR)/build/views
VIEWS_ODB     ?= $(FLOW_RESULTS)/6_final.odb
VIEWS_GDS     ?= $(VIEWS_ODB:.odb=.gds)
VIEWS_SPEF    ?= $(VIEWS_ODB:.odb=.spef)
VIEWS_CPUS    ?= 0-2
VIEWS_THREADS ?= 3
# Set to 1 only for a trial on an unrouted database, whose SPEF then holds placement estimates.
VIEWS_ESTIMATE ?= 0

VIEWS_FILES := $(addprefix $(VIEWS_OUT)/ascella_ll,.gds .lef .v _slow.lib _fast.lib _slow.spef _fast.spef _func.sdc _shift.sdc)
VIEWS_DATABASE := $(VIEWS_OUT)/work/database.txt
VIEWS_CHECK    = python3 scripts/views_check.py --views $(VIEWS_OUT) --database $(VIEWS_DATABASE)

VIEWS_ORFS = env TMPDIR=/tmp taskset -c $(VIEWS_CPUS) $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) \
       DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(VIEWS_OUT)/work NUM_CORES=$(VIEWS_THREADS) \
       ASCELLA_OUTLINE=$(FLOW_WORK)/outline.mk VIEWS_ODB=$(abspath $(VIEWS_ODB)) VIEWS_DIR=$(VIEWS_OUT) \
       VIEWS_DATABASE=$(VIEWS_DATABASE) VIEWS_FLOW_SPEF=$(abspath $(VIEWS_SPEF)) VIEWS_ESTIMATE=$(VIEWS_ESTIMATE) run

.PHONY: views views-check views-cases

# Build the final database first unless another one is named
views: $(if $(filter $(FLOW_RESULTS)/6_final.odb,$(VIEWS_ODB)),final)
	@mkdir -p $(VIEWS_OUT)/work
	rm -f $(VIEWS_FILES) $(VIEWS_DATABASE)
	cp $(VIEWS_GDS) $(VIEWS_OUT)/ascella_ll.gds
	$(VIEWS_ORFS) RUN_SCRIPT=$(CURDIR)/flow/views.tcl RUN_LOG_NAME_STEM=views_abstract
	$(VIEWS_ORFS) RUN_SCRIPT=$(CURDIR)/flow/views_corner.tcl CORNERS=slow \
	    VIEWS_SDC=$(CURDIR)/constraints/func.sdc RUN_LOG_NAME_STEM=views_slow
	$(VIEWS_ORFS) RUN_SCRIPT=$(CURDIR)/flow/views_corner.tcl CORNERS=fast \
	    VIEWS_SDC=$(CURDIR)/constraints/func.sdc RUN_LOG_NAME_STEM=views_fast
	$(VIEWS_ORFS) RUN_SCRIPT=$(CURDIR)/flow/views_sdc.tcl \
	    VIEWS_SDC=$(CURDIR)/constraints/func.sdc RUN_LOG_NAME_STEM=views_func
	$(VIEWS_ORFS) RUN_SCRIPT=$(CURDIR)/flow/views_sdc.tcl \
	    VIEWS_SDC=$(CURDIR)/constraints/shift.sdc RUN_LOG_NAME_STEM=views_shift
	$(VIEWS_CHECK)

views-check:
	$(VIEWS_CHECK)

# Show that the check fails on a moved outline and on a lost pin
views-cases:
	@mkdir -p $(VIEWS_OUT)/cases
	@for case in "views_outline_grown|differs from the die" "views_pin_dropped|lacks 1 block terminals: rsp_valid"; do \
	    name=$${case%%|*}; expected=$${case#*|}; \
	    echo "views-cases: $$name"; \
	    sed -f tests/cases/$$name.sed $(VIEWS_OUT)/ascella_ll.lef > $(VIEWS_OUT)/cases/$$name.lef; \
	    if $(VIEWS_CHECK) --lef $(VIEWS_OUT)/cases/$$name.lef > $(VIEWS_OUT)/cases/$$name.log 2>&1; then \
	        echo "views-cases: $$name passed, but must fail"; exit 1; \
	    fi; \
	    if ! grep -q "VIEWS FAIL: .*$$expected" $(VIEWS_OUT)/cases/$$name.log; then \
	        echo "views-cases: $$name failed without '$$expected'"; cat $(VIEWS_OUT)/cases/$$name.log; exit 1; \
	    fi; \
	    grep "VIEWS FAIL" $(VIEWS_OUT)/cases/$$name.log; \
	done; \
	echo "views-cases: every bad input failed"
