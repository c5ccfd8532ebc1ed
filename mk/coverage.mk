# Line coverage of the RTL by the top-level testbench

COV_BUILD     := $(BUILD)/coverage
COV_THRESHOLD ?= 90
COV_JOBS      ?= $(shell nproc)

.PHONY: coverage coverage-report

# Expand the top-level file lists late, because top.mk is read after this fragment
.SECONDEXPANSION:
$(COV_BUILD)/sim/fic_top_tb: $$(TOP_RTL) $$(TOP_TB) $$(TOP_TESTS) $$(TOP_CHECKS)
	@mkdir -p $(COV_BUILD)/sim
	@echo "coverage: building the testbench with line coverage"
	$(TOP_VERILATOR) --coverage-line -DFIC_COVERAGE --top-module fic_top_tb -Mdir $(COV_BUILD)/sim -o fic_top_tb \
	  $(TOP_RTL) $(TOP_TB) $(TOP_CHECKS) > $(COV_BUILD)/build.log 2>&1 \
	  || { tail -40 $(COV_BUILD)/build.log; echo "0 passed, 1 failed"; exit 1; }

# Run the full sets side by side, one data file each, then merge and summarize.
# A failing test does not stop the merge, so its lines still count, but make still fails.
coverage: $(COV_BUILD)/sim/fic_top_tb
	@rm -rf $(COV_BUILD)/runs $(COV_BUILD)/data $(COV_BUILD)/annotated
	@mkdir -p $(COV_BUILD)/runs $(COV_BUILD)/data
	@pids=; \
	for run in $(TOP_FULL_RUNS); do \
	  name=$${run%%:*}; \
	  while [ $$(for pid in $$pids; do kill -0 $$pid 2> /dev/null && echo; done | wc -l) -ge $(COV_JOBS) ]; do \
	    sleep 5; \
	  done; \
	  echo "coverage: starting run $$name"; \
	  bash tb/top/run_top.sh $< $(COV_BUILD)/runs/$$name \
	    "$$run +verilator+coverage+file+$(COV_BUILD)/data/$$name.dat" \
	    > $(COV_BUILD)/runs/$$name.out 2>&1 & \
	  pids="$$pids $$!"; \
	done; \
	runs_failed=0; \
	for pid in $$pids; do wait $$pid || runs_failed=$$((runs_failed + 1)); done; \
	for out in $(COV_BUILD)/runs/*.out; do grep -E '^(top: [a-z_]+: |FAIL |[0-9]+ expected)' $$out; done; \
	echo "coverage: $$runs_failed runs with failing tests"; \
	for run in $(TOP_FULL_RUNS); do \
	  name=$${run%%:*}; \
	  [ -s $(COV_BUILD)/data/$$name.dat ] || { echo "coverage: run $$name wrote no coverage data"; exit 1; }; \
	done; \
	$(MAKE) --no-print-directory coverage-report || exit 1; \
	[ $$runs_failed -eq 0 ] || { echo "coverage: the figure stands, but $$runs_failed runs had failing tests"; exit 1; }

# Merge the data files of the last runs and summarize them
coverage-report:
	@echo "coverage: merging $(wildcard $(COV_BUILD)/data/*.dat)"
	@rm -rf $(COV_BUILD)/annotated
	@verilator_coverage --write $(COV_BUILD)/merged.dat $(COV_BUILD)/data/*.dat > $(COV_BUILD)/merge.log 2>&1 \
	  || { cat $(COV_BUILD)/merge.log; exit 1; }
	@verilator_coverage --annotate $(COV_BUILD)/annotated --annotate-all --annotate-min 1 $(COV_BUILD)/merged.dat \
	  > $(COV_BUILD)/annotate.log 2>&1 || { cat $(COV_BUILD)/annotate.log; exit 1; }
	@echo "coverage: verilator_coverage over every point, testbench included: $$(grep '^Total coverage' $(COV_BUILD)/annotate.log)"
	python3 scripts/coverage_summary.py --threshold $(COV_THRESHOLD) --output $(COV_BUILD)/summary.txt \
	  --uncovered $(COV_BUILD)/uncovered.txt $(COV_BUILD)/merged.dat --sources $(TOP_RTL)
