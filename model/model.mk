# Protocol models

# keep the including makefile's default goal
MODEL_GOAL_BEFORE := $(.DEFAULT_GOAL)
MODEL_STANDALONE := $(filter 1,$(words $(MAKEFILE_LIST)))

MODEL_DIR ?= build/model
MODEL_RUN = MODEL_DIR=$(MODEL_DIR) MODEL_TIME_LIMIT=300 MODEL_THREADS=4 sh model/run_model.sh
MODEL_TOKEN = model/token_credit.m
MODEL_SELECT = model/issue_select.m

MODEL_RUNS = model-token-credit model-token-credit-depth-8 \
  model-issue-select model-issue-select-progress model-issue-select-park-progress

MODEL_FAULTS = fault-pulse-without-free fault-pop-half-filled fault-reset-keeps-returns \
  fault-router-input-register fault-pop-needs-credit \
  fault-no-scoreboard fault-park-holds-row-1 fault-fixed-priority \
  fault-stale-readiness fault-lost-writeback

.PHONY: model model-faults $(MODEL_RUNS) $(MODEL_FAULTS)
.NOTPARALLEL: model model-faults

model: $(MODEL_RUNS)
	@echo "model: every run passed"

model-faults: $(MODEL_FAULTS)
	@echo "model-faults: every broken rule was caught"

# token credit loop at 3 tokens
model-token-credit:
	@$(MODEL_RUN) token_credit $(MODEL_TOKEN) pass ''

# full queue depth over the first 18 cycles after reset
# Run the bounded search on one thread, because with several threads a state
# can be reached first by a longer path and its successors are then cut off.
model-token-credit-depth-8:
	@$(MODEL_RUN) token_credit_depth_8 $(MODEL_TOKEN) pass \
	  's/^  TOKENS: 3;/  TOKENS: 8;/; s/^  CHECK_PROGRESS: true;/  CHECK_PROGRESS: false;/' \
	  --bound 18 --threads 1

# issue select, 3 warps with parking
model-issue-select:
	@$(MODEL_RUN) issue_select $(MODEL_SELECT) pass ''

# issue select, 3 warps without parking, every warp can issue
model-issue-select-progress:
	@$(MODEL_RUN) issue_select_progress $(MODEL_SELECT) pass \
	  's/^  PARKING: true;/  PARKING: false;/; s/^  CHECK_PROGRESS: false;/  CHECK_PROGRESS: true;/'

# issue select, 2 warps with parking, every warp can issue
model-issue-select-park-progress:
	@$(MODEL_RUN) issue_select_park_progress $(MODEL_SELECT) pass \
	  's/^  WARPS: 3;/  WARPS: 2;/; s/^  CHECK_PROGRESS: false;/  CHECK_PROGRESS: true;/'

# broken token credit rules
fault-pulse-without-free:
	@$(MODEL_RUN) fault_pulse_without_free $(MODEL_TOKEN) 'router free count underflow' \
	  's/^  FAULT: 0;/  FAULT: 1;/'

fault-pop-half-filled:
	@$(MODEL_RUN) fault_pop_half_filled $(MODEL_TOKEN) 'pop reads row 1 before its return' \
	  's/^  FAULT: 0;/  FAULT: 2;/'

fault-reset-keeps-returns:
	@$(MODEL_RUN) fault_reset_keeps_returns $(MODEL_TOKEN) 'returns only for reserved slots' \
	  's/^  FAULT: 0;/  FAULT: 3;/'

fault-router-input-register:
	@$(MODEL_RUN) fault_router_input_register $(MODEL_TOKEN) 'pop credit reaches the select in 3 cycles' \
	  's/^  FAULT: 0;/  FAULT: 4;/'

fault-pop-needs-credit:
	@$(MODEL_RUN) fault_pop_needs_credit $(MODEL_TOKEN) 'liveness property "a pop completes" violated' \
	  's/^  FAULT: 0;/  FAULT: 5;/'

# broken issue select rules
fault-no-scoreboard:
	@$(MODEL_RUN) fault_no_scoreboard $(MODEL_SELECT) 'source read while its write is pending' \
	  's/^  FAULT: 0;/  FAULT: 1;/'

fault-park-holds-row-1:
	@$(MODEL_RUN) fault_park_holds_row_1 $(MODEL_SELECT) 'row 1 not granted in the cycle after row 0' \
	  's/^  FAULT: 0;/  FAULT: 2;/'

fault-fixed-priority:
	@$(MODEL_RUN) fault_fixed_priority $(MODEL_SELECT) 'eligible warp passed over more than WARPS-1 times' \
	  's/^  FAULT: 0;/  FAULT: 3;/'

fault-stale-readiness:
	@$(MODEL_RUN) fault_stale_readiness $(MODEL_SELECT) 'pop of a token that is not full' \
	  's/^  FAULT: 0;/  FAULT: 4;/'

fault-lost-writeback:
	@$(MODEL_RUN) fault_lost_writeback $(MODEL_SELECT) 'liveness property "warp issues" violated' \
	  's/^  FAULT: 0;/  FAULT: 5;/; s/^  PARKING: true;/  PARKING: false;/; s/^  CHECK_PROGRESS: false;/  CHECK_PROGRESS: true;/'

# run the models by default only when this file is the top makefile
ifeq ($(MODEL_STANDALONE),1)
.DEFAULT_GOAL := model
else
.DEFAULT_GOAL := $(MODEL_GOAL_BEFORE)
endif
