# FPGA pin figures of the interface budgets

IO_BUDGET_BUILD := $(BUILD)/io_budget

.PHONY: io-budget test-io-budget

# Every routed seed of make pnr-seeds. A seed that is missing fails the run.
io-budget:
	@mkdir -p $(IO_BUDGET_BUILD)
	python3 scripts/io_budget.py --lpf $(LPF) --timing-database $(CELL_TIMING) \
	  --json $(IO_BUDGET_BUILD)/figures.json \
	  $(foreach seed,$(PNR_SEEDS),$(PNR_BUILD)/seed-$(seed)) > $(IO_BUDGET_BUILD)/figures.txt; \
	  status=$$?; cat $(IO_BUDGET_BUILD)/figures.txt; exit $$status

# The script on a small written case, and on each planted fault of it
test-io-budget:
	python3 scripts/flow_selftest.py io-budget --build $(BUILD)/io_budget/selftest --cases tests/cases \
	  --timing-database $(CELL_TIMING)
