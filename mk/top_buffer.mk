# Port quota and cell buffer tests

TOP_FULL_RUNS += 'buffer:+tests=port_quota,buffer_full +verilator+seed+$(TOP_SEED)'

# Each planted fault must fail its test with its own message, given as plant:test:pattern with
# dots for spaces.
TOP_BUFFER_PLANTS := \
  quota_outcome:port_quota:unexpected.frame \
  quota_rule:port_quota:quota.decisions.disagree \
  quota_count:port_quota:counter.COUNT_DROP_PORT_QUOTA.is \
  hold_up:port_quota:held.up.while \
  no_low:port_quota:lacks.an.outcome \
  backlog:port_quota:reached.only \
  unchecked:port_quota:without.a.quota.check \
  slot_outcome:buffer_full:counter.COUNT_ \
  leak:buffer_full:not.all.slots.back \
  exhaustion:buffer_full:the.buffer.never.ran.out \
  after_drain:buffer_full:unexpected.frame

.PHONY: test-top-buffer-plants
test-top-buffer-plants: $(TOP_BUILD)/sim/fic_top_tb
	@mkdir -p $(TOP_BUILD)/plants
	@echo "top: planted faults in the buffer tests"
	@count=0; for entry in $(TOP_BUFFER_PLANTS); do \
	  plant=$${entry%%:*}; rest=$${entry#*:}; test=$${rest%%:*}; \
	  echo "top: plant $$plant in $$test"; \
	  $< +tests=$$test +buffer_plant=$$plant +verilator+seed+$(TOP_SEED) > $(TOP_BUILD)/plants/$$plant.log 2>&1 & \
	  count=$$((count + 1)); if [ $$((count % 3)) -eq 0 ]; then wait; fi; \
	done; wait; \
	caught=0; missed=0; \
	for entry in $(TOP_BUFFER_PLANTS); do \
	  plant=$${entry%%:*}; pattern=$${entry##*:}; log=$(TOP_BUILD)/plants/$$plant.log; \
	  if grep -q '^FAIL ' $$log && grep -q -- "$$pattern" $$log; then \
	    echo "top: plant $$plant caught: $$(grep -m1 -- "$$pattern" $$log | sed 's/^\[[0-9]*\] //')"; \
	    caught=$$((caught + 1)); \
	  else \
	    echo "FAIL plant $$plant not caught by its check, log $$log"; missed=$$((missed + 1)); \
	  fi; \
	done; \
	echo "$$caught passed, $$missed failed"; [ $$missed -eq 0 ]
