# Per-priority drop counter tests at the top level

TOP_FULL_RUNS += \
  'counters_reasons:+tests=counter_reasons,counter_ethernet_order +verilator+seed+$(TOP_SEED)' \
  'counters_burst:+tests=counter_burst +verilator+seed+$(TOP_SEED)' \
  'counters_burst_56:+tests=counter_burst +counter_burst_bytes=56 +verilator+seed+$(TOP_SEED)' \
  'counters_write:+tests=counter_write,counter_core_reset +verilator+seed+$(TOP_SEED)'

# Each planted fault must fail its test with its own message, given as plant:test:pattern with
# dots for spaces.
COUNTER_PLANTS := \
  model_priority:counter_smoke:PRIORITY_DROPS.DROP_SEQUENCE.priority.2.is \
  unused_reads:counter_smoke:reads.00000000.after.a.write \
  reply_limit:counter_write:replies.later.than \
  flush_priority:counter_ethernet_order:PRIORITY_DROPS.DROP_EGRESS_RESET \
  write_outcome:counter_write:reads.[0-9]*,.expected \
  sweep_write:counter_core_reset:reads.4660.after.the.reset \
  queue_overflow:counter_smoke:drop.event.queue.of.2.overflows

# a planted design fault that the identity check must catch
COUNTER_INVARIANT_PLANTS := \
  'priority_event_lost:1:drop_priority_sum:+tests=counter_smoke'

.PHONY: test-top-counter-plants
test-top-counter-plants: $(TOP_BUILD)/sim/fic_top_tb
	@mkdir -p $(TOP_BUILD)/counter-plants
	@echo "top: planted faults in the counter tests, three at a time"
	@count=0; for entry in $(COUNTER_PLANTS); do \
	  plant=$${entry%%:*}; rest=$${entry#*:}; test=$${rest%%:*}; \
	  echo "top: plant $$plant in $$test"; \
	  ( $< +tests=$$test +counter_plant=$$plant +verilator+seed+$(TOP_SEED) \
	      > $(TOP_BUILD)/counter-plants/$$plant.log 2>&1; echo $$? > $(TOP_BUILD)/counter-plants/$$plant.status ) & \
	  count=$$((count + 1)); [ $$((count % 3)) -eq 0 ] && wait; \
	done; wait
	@caught=0; missed=0; \
	for entry in $(COUNTER_PLANTS); do \
	  plant=$${entry%%:*}; pattern=$$(echo $${entry##*:} | tr . ' '); \
	  log=$(TOP_BUILD)/counter-plants/$$plant.log; \
	  status=$$(cat $(TOP_BUILD)/counter-plants/$$plant.status 2> /dev/null || echo 0); \
	  if [ "$$status" -ne 0 ] && grep -q -E "(ERROR|%Error).*$$pattern" $$log; then \
	    echo "top: plant $$plant caught: $$(grep -m1 -E "(ERROR|%Error).*$$pattern" $$log | sed 's/^\[[0-9]*\] //')"; \
	    caught=$$((caught + 1)); \
	  else \
	    echo "FAIL plant $$plant not caught by its check, log $$log"; missed=$$((missed + 1)); \
	  fi; \
	done; \
	echo "top: planted design fault for the counter identity"; \
	if bash tb/top/run_invariant_plants.sh $< $(TOP_BUILD)/counter-plants $(TOP_SEED) $(COUNTER_INVARIANT_PLANTS) \
	    > $(TOP_BUILD)/counter-plants/identity.txt; then caught=$$((caught + 1)); else missed=$$((missed + 1)); fi; \
	grep -v ' passed, ' $(TOP_BUILD)/counter-plants/identity.txt; \
	echo "$$caught passed, $$missed failed"; [ $$missed -eq 0 ]
