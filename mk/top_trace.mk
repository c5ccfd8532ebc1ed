# Trace tests at the top level, each run one simulation after its own reset

TOP_FULL_RUNS += \
  'trace_records:+scale=1 +tests=trace_records,trace_trigger +verilator+seed+$(TOP_SEED)' \
  'trace_loss:+scale=1 +tests=trace_loss +verilator+seed+$(TOP_SEED)' \
  'trace_wrap:+scale=1 +tests=trace_wrap +verilator+seed+$(TOP_SEED)' \
  'trace_clear:+scale=1 +tests=trace_clear +verilator+seed+$(TOP_SEED)' \
  'trace_triggers:+scale=1 +tests=trace_trigger1,trace_sequence,trace_mode_write,trace_clear_armed +verilator+seed+$(TOP_SEED)' \
  'trace_post:+scale=1 +tests=trace_post,trace_sweep_match +verilator+seed+$(TOP_SEED)' \
  'trace_lost:+scale=1 +tests=trace_lost_trigger,trace_prefetch_fill +verilator+seed+$(TOP_SEED)' \
  'trace_drops:+scale=1 +tests=trace_egress_drops,trace_buffer_full +verilator+seed+$(TOP_SEED)' \
  'trace_retire:+scale=1 +tests=trace_retire_unmatched,timeout_zero +verilator+seed+$(TOP_SEED)'

# Each trace test with its planted wrong expectation (+trace_plant=<test>) must fail with the
# error of the check it was planted for, given as test:pattern with dots for spaces. Without the
# lost record's hit, the model either expects no firing or a later row than the lost one,
# depending on where the lost record falls, so that plant takes either message.
TRACE_PLANT_JOBS ?= 3
TRACE_PLANTS := \
  trace_lost_trigger:'\(but.no.record.fires.a.trigger\|lost.1;.the.model.allows\)' \
  trace_post:rows.after.firing.row \
  trace_wrap:row \
  trace_loss:counted.lost,.*offered \
  trace_records:predicted \
  trace_buffer_full:rows.after.firing.row \
  trace_egress_drops:for.a.frame.of.port.7 \
  trace_trigger:records.after.the.match \
  trace_clear:predicted \
  trace_trigger1:the.model.allows \
  trace_sequence:the.model.allows \
  trace_mode_write:the.model.allows \
  trace_clear_armed:a.record.fires,.where.the.case.arranged.none \
  trace_sweep_match:after.a.match.with.capture.off \
  trace_retire_unmatched:predicted.EVENT_RETIRE.detail.7 \
  trace_prefetch_fill:FILL.records.of.detail.1 \
  timeout_zero:expired.in.the.tick.of.its.stamp \
  trace_smoke:the.model.allows

.PHONY: test-top-trace-plants
test-top-trace-plants: $(TOP_BUILD)/sim/fic_top_tb
	@mkdir -p $(TOP_BUILD)/trace-plants
	@echo "top: planted faults in the trace tests"
	@count=0; for entry in $(TRACE_PLANTS); do \
	  plant=$${entry%%:*}; \
	  echo "top: plant $$plant"; \
	  $< +tests=$$plant +trace_plant=$$plant +verilator+seed+$(TOP_SEED) \
	    > $(TOP_BUILD)/trace-plants/$$plant.log 2>&1 & \
	  count=$$((count + 1)); [ $$((count % $(TRACE_PLANT_JOBS))) -eq 0 ] && wait; \
	done; wait; \
	missed=0; \
	for entry in $(TRACE_PLANTS); do \
	  plant=$${entry%%:*}; pattern=$${entry#*:}; log=$(TOP_BUILD)/trace-plants/$$plant.log; \
	  if grep -q "^FAIL $$plant" $$log && grep -q -- "ERROR $$plant.*$$pattern" $$log; then \
	    echo "top: plant $$plant caught: $$(grep -m1 -- "ERROR $$plant.*$$pattern" $$log | sed 's/^\[[0-9]*\] //')"; \
	  else \
	    echo "FAIL plant $$plant not caught by its check, log $$log"; missed=$$((missed + 1)); \
	  fi; \
	done; \
	echo "$$(( $(words $(TRACE_PLANTS)) - missed )) passed, $$missed failed"; [ $$missed -eq 0 ]
