# Link fault runs of the top-level testbench

TOP_FULL_RUNS += \
  'link_stops:+scale=2 +tests=link_short_stop,link_stop_unslipped +verilator+seed+$(TOP_SEED)' \
  'link_words:+scale=2 +tests=link_idle_as_start,link_shared_context +verilator+seed+$(TOP_SEED)' \
  'link_stop_words:+scale=2 +tests=link_stop_mid_cell +verilator+seed+$(TOP_SEED)' \
  'link_phases_resets:+scale=2 +tests=link_phases_command,link_phases_fault +verilator+seed+$(TOP_SEED)' \
  'link_phases_stops:+scale=2 +tests=link_phases_stop,link_phases_gone +verilator+seed+$(TOP_SEED)' \
  'link_clock_jitter:+scale=2 +tests=link_jitter_hold +verilator+seed+$(TOP_SEED)' \
  'link_clock_return:+scale=2 +tests=link_stop_return_band +verilator+seed+$(TOP_SEED)'

# Each planted fault must fail its test with the check it was planted for
LINKFAULT_PLANTS := \
  'fault_masked:link_short_stop:not back in service' \
  'loss_unrecorded:link_short_stop:does not show link 0 lost' \
  'core_reset:link_short_stop:the core was reset' \
  'unslipped_slip:link_stop_unslipped:restarted after' \
  'idle_count_ahead:link_idle_as_start:LOST_CELLS_A rose' \
  'idle_ignored:link_idle_as_start:credit count' \
  'credit_slack:link_idle_as_start:FIFO overrun' \
  'send_order:link_shared_context:counter COUNT_' \
  'taken_link_swapped:link_shared_context:core took' \
  'lost_count_skipped:link_stop_mid_cell:LOST_CELLS_A rose by' \
  'phase_lost_count_skipped:link_phases_stop:cell accounting: link A' \
  'clock_jitter_off:link_jitter_hold:never looked stopped' \
  'clock_lock_shifted:link_jitter_hold:not on the core clock edges' \
  'clock_count_jump:link_stop_return_band:LOST_CELLS jumped' \
  'clock_lost_extra:link_stop_return_band:LOST_CELLS rose by' \
  'clock_bad_cell:link_stop_return_band:CRC_DROPS rose by' \
  'clock_loss_hidden:link_stop_return_band:not taken as lost' \
  'clock_gap_stretched:link_stop_return_band:clock gap of'

.PHONY: test-top-linkfault-plants
test-top-linkfault-plants: $(TOP_BUILD)/sim/fic_top_tb
	@mkdir -p $(TOP_BUILD)/linkfault
	@echo "top: planted link faults, three at a time, each must be caught"
	@count=0; for plant in $(LINKFAULT_PLANTS); do \
	  name=$${plant%%:*}; rest=$${plant#*:}; test=$${rest%%:*}; \
	  echo "top: plant $$name in $$test"; \
	  ( $< +tests=$$test +link_fault_plant=$$name +verilator+seed+$(TOP_SEED) \
	      > $(TOP_BUILD)/linkfault/$$name.log 2>&1; echo $$? > $(TOP_BUILD)/linkfault/$$name.status ) & \
	  count=$$((count + 1)); [ $$((count % 3)) -eq 0 ] && wait; \
	done; wait
	@caught=0; missed=0; for plant in $(LINKFAULT_PLANTS); do \
	  name=$${plant%%:*}; rest=$${plant#*:}; message=$${rest#*:}; \
	  log=$(TOP_BUILD)/linkfault/$$name.log; status=$$(cat $(TOP_BUILD)/linkfault/$$name.status 2> /dev/null || echo 0); \
	  if [ "$$status" -ne 0 ] && grep -q "ERROR.*$$message" $$log; then \
	    echo "plant $$name caught: $$(grep -m1 "ERROR.*$$message" $$log)"; caught=$$((caught + 1)); \
	  else echo "plant $$name was not caught, log $$log"; missed=$$((missed + 1)); fi; \
	done; echo "$$caught passed, $$missed failed"; [ $$missed -eq 0 ]

# A cell discarded without a count, planted in a copy of the RTL, must fail the cell accounting.
# The plant removes the count of a good cell whose slot ends after a link reset, and needs its
# own build.
ACCOUNTING_PLANT_FILE := rtl/shell/link/fic_link_decode.sv
ACCOUNTING_PLANT_LINE := assign lost_next = slot_end && end_open && slot_good && !in_service;
ACCOUNTING_PLANT_INTO := assign lost_next = 1'b0;
ACCOUNTING_PLANT_RUN  := +tests=link_phases_smoke +verilator+seed+$(TOP_SEED)

.PHONY: test-top-accounting-plants
test-top-accounting-plants: $(TOP_RTL) $(TOP_TB) $(TOP_TESTS) $(TOP_CHECKS)
	@echo "top: planted uncounted discard, which the cell accounting must catch"
	TOP_VERILATOR="$(TOP_VERILATOR)" bash tb/top/run_accounting_plant.sh $(TOP_BUILD)/accounting-plant \
	  $(ACCOUNTING_PLANT_FILE) "$(ACCOUNTING_PLANT_LINE)" "$(ACCOUNTING_PLANT_INTO)" "$(ACCOUNTING_PLANT_RUN)" \
	  $(TOP_RTL) $(TOP_TB) $(TOP_CHECKS) $(CYCLEMATCH_TB)
