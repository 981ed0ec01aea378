# Protocol models

MODEL_OUT ?= build/model
MODEL_CPU ?= 12
RUN_MODEL := MODEL_OUT=$(MODEL_OUT) MODEL_CPU=$(MODEL_CPU) model/run_model.sh
LINK_MODEL := model/murphi/link.m
PIPELINE_MODEL := model/murphi/pipeline.m

.PHONY: model model-reference model-link model-pipeline model-plan model-cases

model: model-reference model-link model-pipeline

# Reference model self-test and its known-answer vectors
model-reference:
	mkdir -p $(MODEL_OUT)
	python3 model/ascella_ll_model.py --vectors > $(MODEL_OUT)/known_answers.txt
	python3 model/ascella_ll_model.py --self-test --check $(MODEL_OUT)/known_answers.txt

# Link model, with faults and with resets in separate runs, because both
# together take far longer than five minutes
LONG_PACKET := PACKETS=1 FIRST_PAYLOAD=2 SEQ_MOD=8 REPLAY_SPACE=3 RX_BUFFER=3

model-link:
	$(RUN_MODEL) link_faults $(LINK_MODEL) holds RESETS=0
	$(RUN_MODEL) link_resets $(LINK_MODEL) holds FAULTS=0
	$(RUN_MODEL) link_long_packet $(LINK_MODEL) holds RESETS=0 $(LONG_PACKET)

model-pipeline:
	$(RUN_MODEL) pipeline $(PIPELINE_MODEL) holds

# Protocol without the rules that the models showed to be needed
model-plan:
	$(RUN_MODEL) link_no_ack_refresh $(LINK_MODEL) fails RESETS=0 ACK_REFRESH=false
	$(RUN_MODEL) link_no_quiet $(LINK_MODEL) fails FAULTS=0 QUIET_AFTER_RESET=false
	$(RUN_MODEL) link_no_replay_start_rule $(LINK_MODEL) holds RESETS=0 $(LONG_PACKET) REPLAY_START_IN_ERROR=false
	$(RUN_MODEL) pipeline_no_execution_check $(PIPELINE_MODEL) fails RECHECK_AT_EXECUTION=false
	$(RUN_MODEL) pipeline_reissue_beside_completion $(PIPELINE_MODEL) fails RECHECK_SEES_COMPLETION=false
	$(RUN_MODEL) pipeline_valid_early_read $(PIPELINE_MODEL) fails VALID_WHEN_WRITE_LANDS=false WRITE_IN_READ_CYCLE_IS_AFTER=false
	$(RUN_MODEL) pipeline_valid_early_compare $(PIPELINE_MODEL) fails VALID_WHEN_WRITE_LANDS=false RECHECK_AT_COMPARE=false
	$(RUN_MODEL) pipeline_no_compare_check $(PIPELINE_MODEL) holds RECHECK_AT_COMPARE=false

# Bad inputs that the checks must reject
model-cases:
	! python3 model/ascella_ll_model.py --check tests/cases/model_vectors_bad.txt
	! MODEL_OUT=$(MODEL_OUT)/cases MODEL_CPU=$(MODEL_CPU) model/run_model.sh counter_overflow tests/cases/model_counter_overflow.m holds
