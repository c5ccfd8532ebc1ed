# Host pins registered in their I/O cells

HOST_IO_PLANTS := input_in_fabric input_delay_off output_in_fabric release_in_fabric

.PHONY: check-host-io check-host-io-routed
pack: check-host-io

# The packed design, then each planted fault, which must fail
check-host-io: $(FLOW_BUILD)/pack.log
	python3 scripts/check_host_io.py --json $(FLOW_BUILD)/packed.json
	@for plant in $(HOST_IO_PLANTS); do \
	  if python3 scripts/check_host_io.py --json $(FLOW_BUILD)/packed.json --plant $$plant \
	      > $(FLOW_BUILD)/host_io_$$plant.log 2>&1; then \
	    echo "check-host-io: plant $$plant was not caught"; echo "0 passed, 1 failed"; exit 1; \
	  fi; \
	  grep "FAIL" $(FLOW_BUILD)/host_io_$$plant.log | sed "s/^/check-host-io: plant $$plant: /"; \
	done
	@echo "check-host-io: each of $(words $(HOST_IO_PLANTS)) planted faults caught"

# The routed design of the committed seed, after make pnr
check-host-io-routed:
	python3 scripts/check_host_io.py --json $(PNR_BUILD)/seed-$(PNR_SEED)/routed.json
