# Per-priority drop counter tests at the top level

TOP_FULL_RUNS += \
  'counters_reasons:+tests=counter_reasons,counter_ethernet_order +verilator+seed+$(TOP_SEED)' \
  'counters_burst:+tests=counter_burst +verilator+seed+$(TOP_SEED)' \
  'counters_burst_56:+tests=counter_burst +counter_burst_bytes=56 +verilator+seed+$(TOP_SEED)' \
  'counters_write:+tests=counter_write,counter_core_reset +verilator+seed+$(TOP_SEED)' \
  'counters_runs:+tests=counter_ethernet_runs +verilator+seed+$(TOP_SEED)'

# the report store test in its short form, for the planted store
COUNTER_RUNS_SHORT := +tests=counter_ethernet_runs +runs_backlog=64 +runs_resets=3 +verilator+seed+$(TOP_SEED)

# Each planted fault must fail its test with its own message, given as plant:test:pattern with
# dots for spaces.
COUNTER_PLANTS := \
  model_priority:counter_smoke:PRIORITY_DROPS.DROP_SEQUENCE.priority.2.is \
  unused_reads:counter_smoke:reads.00000000.after.a.write \
  reply_limit:counter_write:replies.later.than \
  flush_priority:counter_ethernet_order:PRIORITY_DROPS.DROP_EGRESS_RESET \
  write_outcome:counter_write:reads.[0-9]*,.expected \
  sweep_write:counter_core_reset:reads.4660.after.the.reset \
  queue_overflow:counter_smoke:drop.event.queue.of.2.overflows \
  quota_records:counter_ethernet_runs:for.a.port.without.quota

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

# A report store one run smaller than the hold logic assumes. The planted build takes a copy of
# fic_egress.sv with the line below replaced, and the short store test must stop on the store's
# own check. The copy fails unless the line occurs exactly once.
RUNS_PLANT_LINE    := localparam int RUNS             = 4;
RUNS_PLANT_WITH    := localparam int RUNS             = 3;
RUNS_PLANT_PATTERN := holds.more.than.3.runs
RUNS_PLANT_BUILD   := $(TOP_BUILD)/runs-plant
RUNS_PLANT_RTL     := $(patsubst rtl/core/fic_egress.sv,$(RUNS_PLANT_BUILD)/rtl/fic_egress.sv,$(TOP_RTL))

$(RUNS_PLANT_BUILD)/rtl/fic_egress.sv: rtl/core/fic_egress.sv mk/top_counters.mk
	@mkdir -p $(@D)
	@awk -v old='$(RUNS_PLANT_LINE)' -v new='$(RUNS_PLANT_WITH)' ' \
	  { line = $$0; sub(/^[ \t]+/, "", line); sub(/[ \t]+$$/, "", line) } \
	  line == old { hits++; indent = $$0; sub(/[^ \t].*/, "", indent); print indent new; next } \
	  { print } \
	  END { if (hits != 1) { print "top: planted line found " hits + 0 " times in rtl/core/fic_egress.sv" > "/dev/stderr"; exit 1 } }' \
	  $< > $@.tmp && mv $@.tmp $@ || { rm -f $@.tmp; exit 1; }

$(RUNS_PLANT_BUILD)/sim/fic_top_tb: $(RUNS_PLANT_RTL) $(TOP_TB) $(TOP_TESTS) $(TOP_CHECKS) $(CYCLEMATCH_TB)
	@mkdir -p $(RUNS_PLANT_BUILD)/sim
	@echo "top: building the testbench with the planted report store"
	$(TOP_VERILATOR) --top-module fic_top_tb -Mdir $(RUNS_PLANT_BUILD)/sim -o fic_top_tb \
	  $(RUNS_PLANT_RTL) $(TOP_TB) $(TOP_CHECKS) $(CYCLEMATCH_TB) > $(RUNS_PLANT_BUILD)/build.log 2>&1 \
	  || { tail -40 $(RUNS_PLANT_BUILD)/build.log; echo "0 passed, 1 failed"; exit 1; }

.PHONY: test-top-runs-plants
test-top-runs-plants: $(RUNS_PLANT_BUILD)/sim/fic_top_tb
	@echo "top: planted report store of one run less, in counter_ethernet_runs"
	@diff rtl/core/fic_egress.sv $(RUNS_PLANT_BUILD)/rtl/fic_egress.sv | sed -n 's/^[<>] *//p'
	@log=$(RUNS_PLANT_BUILD)/run.log; pattern=$$(echo $(RUNS_PLANT_PATTERN) | tr . ' '); \
	if $< $(COUNTER_RUNS_SHORT) > $$log 2>&1; then \
	  echo "FAIL plant runs: counter_ethernet_runs passed, log $$log"; echo "0 passed, 1 failed"; exit 1; \
	fi; \
	grep -E 'counter_ethernet_runs: (port|a (sent|flushed) report)' $$log | tail -3; \
	if grep -q -E "(ERROR|%Error).*$$pattern" $$log; then \
	  echo "top: plant runs caught: $$(grep -m1 -E "(ERROR|%Error).*$$pattern" $$log | sed 's/^\[[0-9]*\] //')"; \
	  echo "1 passed, 0 failed"; \
	else \
	  echo "FAIL plant runs: the run failed without the error $$pattern, log $$log"; echo "0 passed, 1 failed"; exit 1; \
	fi
