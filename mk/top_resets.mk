# Reset tests and planted boundary faults

TOP_FULL_RUNS += \
  'resets_links:+scale=2 +tests=reset_link_a_command,reset_link_b_command,reset_link_a_clock,reset_link_b_clock +verilator+seed+$(TOP_SEED)' \
  'resets_core:+scale=2 +tests=reset_core_command,reset_core_lock +verilator+seed+$(TOP_SEED)' \
  'resets_ethernet_host:+scale=2 +tests=reset_ethernet_command,reset_ethernet_lock,reset_ethernet_frame_end,reset_host_clock +verilator+seed+$(TOP_SEED)' \
  'resets_pin:+scale=2 +tests=reset_pin +verilator+seed+$(TOP_SEED)' \
  'resets_edges:+scale=2 +tests=reset_ethernet_beat_edge,reset_core_lock_request +verilator+seed+$(TOP_SEED)'

# Each planted fault names the boundary check that must catch it and the simulated time its run
# needs. Most fire in the power-up reset. The FIFO write of link B and the bridge write wait for
# traffic, which starts after bring-up. The runs raise Verilator's error limit, because a planted
# tier-2 response also trips the core's own check in the same clock, and that check would
# otherwise stop the simulation before the boundary check reports.
BOUNDARY_PLANTS := \
  link_fifo_write_a:300000 \
  link_fifo_write_b:1700000 \
  link_reset_edge_a:300000 \
  link_fifo_read_a:50000 \
  link_fifo_read_b:50000 \
  t2_request:50000 \
  t2_response:50000 \
  egress_write_0:1500000 \
  mac_0:50000 \
  host_fifo:50000 \
  register_bus_core:50000 \
  register_bus_shell:50000
PLANT_JOBS ?= 3

.PHONY: test-boundary-plants

# every planted run must fail, and with its own check's message
test-boundary-plants: $(TOP_BUILD)/sim/fic_top_tb
	@mkdir -p $(TOP_BUILD)/plants
	@echo "top: planted boundary faults, $(words $(BOUNDARY_PLANTS)) runs, $(PLANT_JOBS) at a time"
	@printf '%s\n' $(BOUNDARY_PLANTS) | xargs -P $(PLANT_JOBS) -I{} sh -c ' \
	  plant=$${1%%:*}; limit=$${1#*:}; \
	  echo "top: plant $$plant"; \
	  $< +plant_boundary=$$plant +tests=short_frames +limit_ns=$$limit +verilator+error+limit+100 +verilator+seed+$(TOP_SEED) \
	    > $(TOP_BUILD)/plants/$$plant.log 2>&1; \
	  echo $$? > $(TOP_BUILD)/plants/$$plant.status' plant {}
	@caught=0; missed=0; \
	for entry in $(BOUNDARY_PLANTS); do \
	  plant=$${entry%%:*}; log=$(TOP_BUILD)/plants/$$plant.log; \
	  status=$$(cat $(TOP_BUILD)/plants/$$plant.status 2> /dev/null || echo 0); \
	  if [ "$$status" -ne 0 ] && grep -q "ERROR boundary $$plant:" $$log; then \
	    caught=$$((caught + 1)); \
	    echo "top: plant $$plant caught: $$(grep -m1 "ERROR boundary $$plant:" $$log | sed 's/^\[[0-9]*\] //')"; \
	  else \
	    missed=$$((missed + 1)); \
	    echo "FAIL plant $$plant: exit status $$status, no error from boundary check $$plant, log $$log"; \
	  fi; \
	done; \
	echo "$$caught passed, $$missed failed"; [ $$missed -eq 0 ]
