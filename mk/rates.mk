# Full-length rate runs and the long cycle match, outside CI

RATES_BUILD  := $(BUILD)/rates
RATES_JOBS   ?= 3
RATES_LIMIT  ?= 45000000
RATES_WINDOW ?= 20
RATES_COMMON = +rate_window_ms=$(RATES_WINDOW) +limit_ns=$(RATES_LIMIT) +verilator+seed+$(TOP_SEED)
RATES_RUNS = \
  'full:+tests=rate_full $(RATES_COMMON)' \
  'egress:+tests=rate_egress $(RATES_COMMON)' \
  'one_link:+tests=rate_one_link $(RATES_COMMON)' \
  'all_miss:+tests=rate_all_miss $(RATES_COMMON)' \
  'one_cell:+tests=rate_one_cell $(RATES_COMMON)'

# the cycle match records rate_resets: three phases of this many ms around the resets, and a last one
RATES_CYCLEMATCH_PHASE_MS ?= 4
RATES_CYCLEMATCH := $(RATES_BUILD)/cyclematch

.PHONY: rates rates-runs rates-cyclematch rates-full
rates-full: rates

rates: rates-runs rates-cyclematch

# Each simulation runs under bash's time, so its log ends with its wall time.
$(RATES_BUILD)/fic_top_tb_timed: $(BUILD)/top/sim/fic_top_tb
	@mkdir -p $(@D)
	@printf '#!/usr/bin/env bash\nTIMEFORMAT="wall time %%R s"\ntime %s "$$@"\n' $(abspath $<) > $@
	@chmod +x $@

rates-runs: $(RATES_BUILD)/fic_top_tb_timed
	@count=0; for run in $(RATES_RUNS); do count=$$((count + 1)); done; \
	  echo "rates: $$count runs, $(RATES_JOBS) at a time, windows of $(RATES_WINDOW) ms"
	@TOP_JOBS=$(RATES_JOBS) bash tb/top/run_top.sh $< $(RATES_BUILD)/runs $(RATES_RUNS); status=$$?; \
	  echo "rates: summary"; \
	  printf '%-10s %-6s %-12s %s\n' Run Result "Wall time" "Simulated"; \
	  for run in $(RATES_RUNS); do \
	    name=$${run%%:*}; log=$(RATES_BUILD)/runs/$$name.log; \
	    result=$$(grep -qE '^[1-9][0-9]* passed, 0 failed$$' $$log && echo PASS || echo FAIL); \
	    wall=$$(sed -n 's/^wall time \([0-9.]*\) s$$/\1 s/p' $$log | tail -1); \
	    simulated=$$(sed -n 's/^\[\([0-9]*\)\] \(PASS\|FAIL\) .*/\1/p' $$log | tail -1 | awk '{ printf "%.2f ms", $$1 / 1e9 }'); \
	    printf '%-10s %-6s %-12s %s\n' $$name $$result "$${wall:-none}" "$${simulated:-none}"; \
	  done; \
	  echo; \
	  for run in $(RATES_RUNS); do grep -h '^figure | ' $(RATES_BUILD)/runs/$${run%%:*}.log; done \
	    | awk -F' [|] ' '{ printf "%-46s %-40s %-58s %s\n", $$2, $$3, $$4, $$5 }'; \
	  exit $$status

rates-cyclematch:
	@echo "rates: cycle match over rate_resets, phases of $(RATES_CYCLEMATCH_PHASE_MS) ms"
	@bash -c 'TIMEFORMAT="rates: cycle match wall time %R s"; time $(MAKE) --no-print-directory cyclematch \
	  CYCLEMATCH_BUILD=$(RATES_CYCLEMATCH) CYCLEMATCH_TESTS=rate_resets \
	  CYCLEMATCH_ARGUMENTS="+rate_phase_ms=$(RATES_CYCLEMATCH_PHASE_MS) +limit_ns=$(RATES_LIMIT)"'
