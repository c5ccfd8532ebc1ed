# Context tier protocol models

MODEL_OUT = $(BUILD)/model
PLAN_SIZE = 's/^  CONTEXTS: 3;/  CONTEXTS: 2;/' 's/^  CELLS: 2;/  CELLS: 3;/'

model:
	@rm -f $(MODEL_OUT)/results
	@mkdir -p $(MODEL_OUT)
	@command -v rumur > /dev/null || { echo "model: rumur not found (apt-get install rumur)"; echo "0 passed, 1 failed"; exit 1; }
	@model/check_model.sh $(MODEL_OUT) pipeline tiers_pipeline pass
	@model/check_model.sh $(MODEL_OUT) pipeline_plan_size tiers_pipeline pass $(PLAN_SIZE)
	@model/check_model.sh $(MODEL_OUT) message tiers_message pass
	@model/check_model.sh $(MODEL_OUT) message_plan_size tiers_message pass $(PLAN_SIZE)
	@model/check_model.sh $(MODEL_OUT) pipeline_no_spacing tiers_pipeline fail \
	    's/^  STATE_READ_SPACING: 1;/  STATE_READ_SPACING: 0;/'
	@model/check_model.sh $(MODEL_OUT) pipeline_no_interlock tiers_pipeline fail \
	    's/^  TAG_READ_INTERLOCK: 1;/  TAG_READ_INTERLOCK: 0;/'
	@model/check_model.sh $(MODEL_OUT) message_filling_miss tiers_message fail \
	    's/^  FILLING_IS_HIT: 1;/  FILLING_IS_HIT: 0;/'
	@model/check_model.sh $(MODEL_OUT) message_two_allocators tiers_message fail \
	    's/^  ALLOCATORS: 1;/  ALLOCATORS: 2;/'
	@model/tally.sh $(MODEL_OUT)/results 8
