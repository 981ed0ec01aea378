# Hand-off views

VIEWS_OUT     := $(CURDIR)/build/views
VIEWS_ODB     ?= $(FLOW_RESULTS)/6_final.odb
VIEWS_GDS     ?= $(VIEWS_ODB:.odb=.gds)
VIEWS_SPEF    ?= $(VIEWS_ODB:.odb=.spef)
VIEWS_CPUS    ?= 0-2
VIEWS_THREADS ?= 3
VIEWS_JOBS    ?= 2
VIEWS_USE     ?= $(VIEWS_OUT)

# Sign-off times both modes at these three corners.
VIEWS_CORNERS := slow typical fast
VIEWS_MODELS  := $(foreach mode,func shift,$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_OUT)/ascella_ll_$(mode)_$(corner).lib))
VIEWS_FILES   := $(addprefix $(VIEWS_OUT)/ascella_ll,.gds .lef .v _func.sdc _shift.sdc $(VIEWS_CORNERS:%=_%.spef)) \
                 $(VIEWS_MODELS) $(VIEWS_MODELS:.lib=_early.lib)

# The platform names no typical corner for the flow, so its cell list is given here. Make expands it inside ORFS.
VIEWS_ORFS = env TMPDIR=/tmp taskset -c $(VIEWS_CPUS) $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) \
       DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(VIEWS_OUT)/work NUM_CORES=$(VIEWS_THREADS) \
       ASCELLA_OUTLINE=$(CURDIR)/flow/outline.mk VIEWS_ODB=$(abspath $(VIEWS_ODB)) VIEWS_DIR=$(VIEWS_USE) VIEWS_ROOT=$(CURDIR) \
       'TYPICAL_LIB_FILES=$$(TC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS)' run

.PHONY: views views-check views-summary views-cases

# Build the final database first unless another one is named
# ASAP7 has one set of extraction rules, so every corner gets the same SPEF, which equals sign-off's own extraction.
views: $(if $(filter $(FLOW_RESULTS)/6_final.odb,$(VIEWS_ODB)),final)
	@mkdir -p $(VIEWS_OUT)/work
	rm -f $(VIEWS_FILES) $(VIEWS_OUT)/work/clocks_*.txt
	cp $(VIEWS_GDS) $(VIEWS_OUT)/ascella_ll.gds
	for corner in $(VIEWS_CORNERS); do cp $(VIEWS_SPEF) $(VIEWS_OUT)/ascella_ll_$$corner.spef; done
	$(VIEWS_ORFS) RUN_SCRIPT=$(CURDIR)/flow/views.tcl RUN_LOG_NAME_STEM=views_abstract
	$(MAKE) --no-print-directory -j$(VIEWS_JOBS) -Otarget $(VIEWS_MODELS) views-sdc-func views-sdc-shift
	$(MAKE) --no-print-directory views-check

# Write each model in a session of its own
$(VIEWS_OUT)/ascella_ll_func_%.lib:
	$(VIEWS_ORFS) RUN_SCRIPT=$(CURDIR)/flow/views_corner.tcl CORNERS=$* VIEWS_MODE=func \
	    VIEWS_SDC=$(CURDIR)/constraints/func.sdc RUN_LOG_NAME_STEM=views_func_$*

$(VIEWS_OUT)/ascella_ll_shift_%.lib:
	$(VIEWS_ORFS) RUN_SCRIPT=$(CURDIR)/flow/views_corner.tcl CORNERS=$* VIEWS_MODE=shift \
	    VIEWS_SDC=$(CURDIR)/flow/views_shift_model.sdc RUN_LOG_NAME_STEM=views_shift_$*

views-sdc-%:
	$(VIEWS_ORFS) RUN_SCRIPT=$(CURDIR)/flow/views_sdc.tcl CORNERS="$(VIEWS_CORNERS)" \
	    VIEWS_SDC=$(CURDIR)/constraints/$*.sdc RUN_LOG_NAME_STEM=views_sdc_$*

# Accept the views as an integrator would, from the views and the kit alone
# Each session writes a table that ends in an end line. A session that stops early leaves the line out, and the
# summary then fails, so the sessions' own exit codes are not needed here.
VIEWS_CHECK_DIR ?= $(VIEWS_OUT)/check
VIEWS_BOUND_PS  ?= 2
VIEWS_STEPS     := strip-all-all $(foreach mode,func shift,$(foreach corner,$(VIEWS_CORNERS),model-$(mode)-$(corner)) \
                   $(foreach corner,$(VIEWS_CORNERS),flat-$(mode)-$(corner)))
VIEWS_PYTHON    ?= $(or $(PYTHON_EXE),python3)
VIEWS_SUMMARY    = taskset -c $(VIEWS_CPUS) $(VIEWS_PYTHON) scripts/views_check.py --views $(VIEWS_USE) --check $(VIEWS_CHECK_DIR) \
                   --kit $(FLOW_HOME)/platforms/asap7 --outline flow/outline.mk --bound $(VIEWS_BOUND_PS)

views-check:
	rm -rf $(VIEWS_CHECK_DIR)
	@mkdir -p $(VIEWS_CHECK_DIR)
	-$(MAKE) --no-print-directory -k -j$(VIEWS_JOBS) -Otarget $(VIEWS_STEPS:%=views-step-%)
	$(VIEWS_SUMMARY)

views-summary:
	$(VIEWS_SUMMARY)

views-step-%:
	$(VIEWS_ORFS) RUN_SCRIPT=$(CURDIR)/flow/views_accept.tcl VIEWS_CHECK_DIR=$(VIEWS_CHECK_DIR) \
	    VIEWS_STEP=$(word 1,$(subst -, ,$*)) VIEWS_MODE=$(word 2,$(subst -, ,$*)) VIEWS_CORNER=$(word 3,$(subst -, ,$*)) \
	    RUN_LOG_NAME_STEM=views_check_$*

# The input pins of highest capacitance, with the budget driver's delay into each, for doc/integration.rst
VIEWS_KIT_LIB = $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_*VT_$(1)_nldm_*.lib.gz)

.PHONY: views-pins
views-pins:
	python3 scripts/pin_caps.py $(VIEWS_USE)/ascella_ll_func_slow.lib $(VIEWS_OUT)/work/drivers_func_slow.txt \
	    --liberty $(call VIEWS_KIT_LIB,SS) > $(VIEWS_OUT)/pins_func_slow.txt
	python3 scripts/pin_caps.py $(VIEWS_USE)/ascella_ll_func_fast.lib $(VIEWS_OUT)/work/drivers_func_fast.txt \
	    --liberty $(call VIEWS_KIT_LIB,FF) > $(VIEWS_OUT)/pins_func_fast.txt
	head -1 $(VIEWS_OUT)/pins_func_slow.txt $(VIEWS_OUT)/pins_func_fast.txt

# Show that the check fails on a moved outline, a lost pin, a foreign obstruction, a supply as a signal pin, a model
# whose arcs are off and a model port left without arcs
# Each case gets a copy of the views with one file changed, and the check's tables with the model session redone.
VIEWS_CASES := views_outline_grown:ascella_ll.lef:"against the frozen outline" \
               views_pin_dropped:ascella_ll.lef:"the abstract lacks: rsp_valid" \
               views_obstruction_layer:ascella_ll.lef:"obstructions on layers that are no routing layers: V1" \
               views_supply_signal:ascella_ll_func_slow.lib:"supply signal pins VDD" \
               views_model_shifted:ascella_ll_func_slow.lib:"func slow setup: largest model-to-flat difference" \
               views_arcs_dropped:ascella_ll_func_slow.lib:"ports whose status differs from flat timing rsp_ready"

views-cases:
	@for case in $(VIEWS_CASES); do \
	    name=$${case%%:*}; rest=$${case#*:}; file=$${rest%%:*}; expected=$${rest#*:}; \
	    dir=$(VIEWS_OUT)/cases/$$name; \
	    echo "views-cases: $$name"; \
	    rm -rf $$dir && mkdir -p $$dir/check && cp $(VIEWS_CHECK_DIR)/*.txt $$dir/check/ || exit 1; \
	    for view in $(notdir $(VIEWS_FILES)); do ln -s $(VIEWS_OUT)/$$view $$dir/$$view; done; \
	    rm $$dir/$$file && sed -f tests/cases/$$name.sed $(VIEWS_OUT)/$$file > $$dir/$$file || exit 1; \
	    if cmp -s $$dir/$$file $(VIEWS_OUT)/$$file; then echo "views-cases: $$name changed nothing"; exit 1; fi; \
	    case $$file in *.lib) \
	        $(MAKE) --no-print-directory views-step-model-func-slow VIEWS_USE=$$dir VIEWS_CHECK_DIR=$$dir/check \
	            > $$dir/model.log 2>&1;; \
	    esac; \
	    if $(MAKE) --no-print-directory views-summary VIEWS_USE=$$dir VIEWS_CHECK_DIR=$$dir/check > $$dir/check.log 2>&1; then \
	        echo "views-cases: $$name passed, but must fail"; exit 1; \
	    fi; \
	    if ! grep -q "^FAIL .*$$expected" $$dir/check.log; then \
	        echo "views-cases: $$name failed without '$$expected'"; grep "^FAIL" $$dir/check.log; exit 1; \
	    fi; \
	    grep "^FAIL .*$$expected" $$dir/check.log; \
	done; \
	echo "views-cases: views_pins_undriven"; \
	grep -v '^scan_en ' $(VIEWS_OUT)/work/drivers_func_slow.txt > $(VIEWS_OUT)/cases/drivers_undriven.txt; \
	if python3 scripts/pin_caps.py $(VIEWS_USE)/ascella_ll_func_slow.lib $(VIEWS_OUT)/cases/drivers_undriven.txt \
	    --liberty $(call VIEWS_KIT_LIB,SS) > $(VIEWS_OUT)/cases/pins_undriven.log 2>&1; then \
	    echo "views-cases: views_pins_undriven passed, but must fail"; exit 1; \
	fi; \
	grep "input pin scan_en .* has no driver" $(VIEWS_OUT)/cases/pins_undriven.log || exit 1; \
	echo "views-cases: every bad input failed"
