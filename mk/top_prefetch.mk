# Prefetched ways evicted before use at the top level (design review D6)

TOP_FULL_RUNS += 'prefetch_evicted:+scale=2 +tests=d6_prefetch_evicted +verilator+seed+$(TOP_SEED)'

# plant and the error it must raise, with dots for spaces
PREFETCH_PLANTS := \
  slow:clocks.per.operation.over.the.stretches \
  spread:no.prefetched.way.was.evicted

.PHONY: test-top-prefetch-plants
test-top-prefetch-plants: $(TOP_BUILD)/sim/fic_top_tb
	@mkdir -p $(TOP_BUILD)/prefetch-plants
	@echo "top: planted faults for the prefetch eviction checks"
	@caught=0; missed=0; \
	for entry in $(PREFETCH_PLANTS); do \
	  plant=$${entry%%:*}; pattern=$${entry#*:}; log=$(TOP_BUILD)/prefetch-plants/$$plant.log; \
	  echo "top: plant $$plant in d6_prefetch_evicted"; \
	  if $< +tests=d6_prefetch_evicted +prefetch_plant=$$plant +verilator+seed+$(TOP_SEED) > $$log 2>&1; then \
	    echo "FAIL $$plant: d6_prefetch_evicted passed"; missed=$$((missed + 1)); \
	  elif grep -m1 -E "ERROR .*$$pattern" $$log; then \
	    caught=$$((caught + 1)); \
	  else \
	    echo "FAIL $$plant: d6_prefetch_evicted failed without the error $$pattern, see $$log"; missed=$$((missed + 1)); \
	  fi; \
	done; \
	echo "$$caught passed, $$missed failed"; [ $$missed -eq 0 ]
