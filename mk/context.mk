# Context lookup, tier-1 cache, prefetch, spill and fill

CONTEXT_RTL   := rtl/core/fic_pkg.sv rtl/macro/model/fic_ram_1r1w.sv \
                 $(sort $(wildcard rtl/core/context_*.sv)) rtl/core/fic_context.sv
CONTEXT_TB    := rtl/macro/model/fic_t2_macro.sv tb/unit/context/tb_context.sv
CONTEXT_LINT  := tb/unit/context/lint.vlt
CONTEXT_BUILD := $(BUILD)/context
CONTEXT_COMMA := ,
CONTEXT_CASES := $(subst $(eval) ,$(CONTEXT_COMMA),$(sort $(wildcard tests/cases/context_*.txt)))
CONTEXT_SEED  ?= 1

.PHONY: lint-context test-context ooc-context
test: test-context
lint: lint-context

lint-context:
	@mkdir -p $(CONTEXT_BUILD)
	@echo "context: verilator lint"
	verilator --lint-only -Wall $(CONTEXT_LINT) $(CONTEXT_RTL) --top-module fic_context
	@echo "context: yosys read_slang"
	yosys -q -l $(CONTEXT_BUILD)/parse.log -p "read_slang --unroll-limit=100000 $(CONTEXT_RTL) --top fic_context"
	@grep -q "Build succeeded: 0 errors, 0 warnings" $(CONTEXT_BUILD)/parse.log \
	  || { grep -E "warning|error" $(CONTEXT_BUILD)/parse.log | head -20; echo "context: read_slang warnings"; exit 1; }
	@echo "context: lint clean"

$(CONTEXT_BUILD)/sim/tb_context: $(CONTEXT_RTL) $(CONTEXT_TB)
	@mkdir -p $(CONTEXT_BUILD)/sim
	@echo "context: building the smoke testbench"
	verilator --binary --timing -j 0 -Wno-fatal -Wno-lint -Wno-style \
	  --top-module tb_context -Mdir $(CONTEXT_BUILD)/sim -o tb_context \
	  $(CONTEXT_RTL) $(CONTEXT_TB) > $(CONTEXT_BUILD)/sim_build.log 2>&1 \
	  || { tail -40 $(CONTEXT_BUILD)/sim_build.log; echo "0 passed, 1 failed"; exit 1; }

# The macro models report misuse with $$error, which does not stop the run, so any error line fails.
test-context: $(CONTEXT_BUILD)/sim/tb_context
	@echo "context: smoke test"
	@rm -f $(CONTEXT_BUILD)/test.status
	{ $(CONTEXT_BUILD)/sim/tb_context +cases=$(CONTEXT_CASES) +verilator+seed+$(CONTEXT_SEED) 2>&1; \
	  echo $$? > $(CONTEXT_BUILD)/test.status; } | tee $(CONTEXT_BUILD)/test.log
	@grep -Eq '^[0-9]+ passed, [0-9]+ failed$$' $(CONTEXT_BUILD)/test.log \
	  || { echo "0 passed, 1 failed"; exit 1; }
	@if grep -q '%Error' $(CONTEXT_BUILD)/test.log; then \
	  echo "context: simulation reported errors"; exit 1; fi
	@test "$$(cat $(CONTEXT_BUILD)/test.status)" = 0 \
	  && grep -Eq '^[0-9]+ passed, 0 failed$$' $(CONTEXT_BUILD)/test.log

# Time the unit alone with the block RAM macro
CONTEXT_FPGA_RTL := $(subst rtl/macro/model/,rtl/macro/fpga/,$(CONTEXT_RTL))
CONTEXT_CELLS    := $(shell yosys-config --datdir 2>/dev/null)/lattice/cells_bb_ecp5.v
CONTEXT_FREQ     ?= 66.7

ooc-context:
	@mkdir -p $(CONTEXT_BUILD)/ooc
	@test -f rtl/macro/fpga/fic_ram_1r1w.sv || { echo "context: no FPGA macro, cannot time"; exit 1; }
	@echo "context: synth_ecp5"
	yosys -l $(CONTEXT_BUILD)/ooc/synth.log -p "read_slang -D SYNTHESIS --unroll-limit=100000 \
	  $(CONTEXT_CELLS) $(CONTEXT_FPGA_RTL) --top fic_context; \
	  synth_ecp5 -nowidelut -top fic_context -json $(CONTEXT_BUILD)/ooc/fic_context.json; stat" > /dev/null
	@grep -A40 "=== fic_context ===" $(CONTEXT_BUILD)/ooc/synth.log | grep -E "PDPW16KD|LUT4|TRELLIS_FF|CCU2C" || true
	@echo "context: nextpnr-ecp5 at $(CONTEXT_FREQ) MHz, seed $(CONTEXT_SEED)"
	nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --freq $(CONTEXT_FREQ) \
	  --seed $(CONTEXT_SEED) --json $(CONTEXT_BUILD)/ooc/fic_context.json \
	  --log $(CONTEXT_BUILD)/ooc/pnr.log --report $(CONTEXT_BUILD)/ooc/report.json > /dev/null 2>&1 \
	  || { tail -20 $(CONTEXT_BUILD)/ooc/pnr.log; echo "context: nextpnr failed"; exit 1; }
	@grep -E "Total LUT4s|Total DFFs|PDPW16KD|Max frequency for clock" $(CONTEXT_BUILD)/ooc/pnr.log | tail -6
	@grep "Max frequency for clock" $(CONTEXT_BUILD)/ooc/pnr.log | tail -1 | grep -q PASS \
	  || { echo "context: $(CONTEXT_FREQ) MHz not met after routing"; exit 1; }

# Each mutant of the RTL, and each bad case file, must make the smoke test fail
.PHONY: mutants-context
mutants-context: $(CONTEXT_BUILD)/sim/tb_context
	tb/unit/context/run_mutants.sh $(BUILD)
