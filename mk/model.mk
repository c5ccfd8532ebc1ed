# Context tier protocol models

MODEL_OUT = $(BUILD)/model
MODEL_THREADS ?= 3
CHECK_MODEL = MODEL_THREADS=$(MODEL_THREADS) model/check_model.sh $(MODEL_OUT)
PLAN_SIZE = 's/^  CONTEXTS: 3;/  CONTEXTS: 2;/' 's/^  CELLS: 2;/  CELLS: 3;/'

# no way is evicted at the plan size, so no spill can go ahead of its fill
MESSAGE_PLAN_SIZE = $(PLAN_SIZE) '/cover "spill sent ahead of its own fill"/d'

model:
	@rm -f $(MODEL_OUT)/results
	@mkdir -p $(MODEL_OUT)
	@command -v rumur > /dev/null || { echo "model: rumur not found (apt-get install rumur)"; echo "0 passed, 1 failed"; exit 1; }
	@$(CHECK_MODEL) pipeline tiers_pipeline pass
	@$(CHECK_MODEL) pipeline_plan_size tiers_pipeline pass $(PLAN_SIZE)
	@$(CHECK_MODEL) message tiers_message pass
	@$(CHECK_MODEL) message_plan_size tiers_message pass $(MESSAGE_PLAN_SIZE)
	@$(CHECK_MODEL) pipeline_no_spacing tiers_pipeline fail \
	    's/^  STATE_READ_SPACING: 1;/  STATE_READ_SPACING: 0;/'
	@$(CHECK_MODEL) pipeline_no_interlock tiers_pipeline fail \
	    's/^  TAG_READ_INTERLOCK: 1;/  TAG_READ_INTERLOCK: 0;/'
	@$(CHECK_MODEL) message_filling_miss tiers_message fail \
	    's/^  FILLING_IS_HIT: 1;/  FILLING_IS_HIT: 0;/'
	@$(CHECK_MODEL) message_two_allocators tiers_message fail \
	    's/^  ALLOCATORS: 1;/  ALLOCATORS: 2;/'
	@$(CHECK_MODEL) message_read_after_write tiers_message fail \
	    's/^  READ_AFTER_WRITE_GAP: 1;/  READ_AFTER_WRITE_GAP: 0;/'
	@$(CHECK_MODEL) message_fill_passes_spill tiers_message fail \
	    's/^  FILLS_PASS_SPILLS: 0;/  FILLS_PASS_SPILLS: 1;/'
	@model/tally.sh $(MODEL_OUT)/results 10
