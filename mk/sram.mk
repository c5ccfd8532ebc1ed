# SRAM wrapper, clocks and resets: lint, unit test and timing

SRAM_BUILD := $(BUILD)/sram
SRAM_RTL := rtl/core/fic_pkg.sv rtl/shell/sram/fic_sram_sequencer.sv \
  rtl/shell/sram/fic_sram_io.sv rtl/shell/sram/fic_sram_wrapper.sv
CLOCKS_RTL := rtl/shell/clocks/fic_reset_sync.sv rtl/shell/clocks/fic_reset_control.sv rtl/shell/link/fic_bit_sync.sv \
  rtl/shell/clocks/fic_core_pll.sv rtl/shell/clocks/fic_egress_pll.sv

# Use the primitive models in tb/primitives where they exist, the unit's own otherwise.
SRAM_CELLS := OFS1P3DX OFS1P3BX IFS1P3DX BB
SRAM_PRIMITIVES := tb/primitives/ODDRX1F.sv tb/primitives/EHXPLLL.sv \
  $(foreach cell,$(SRAM_CELLS),$(firstword $(wildcard tb/primitives/$(cell).sv) tb/unit/sram/primitives/$(cell).sv))
SRAM_BLACKBOXES := $(foreach cell,ODDRX1F EHXPLLL $(SRAM_CELLS),--blackboxed-module $(cell))

SRAM_TB := tb/unit/sram/sram_model.sv tb/unit/sram/sram_tb.sv
# read data window at the FPGA pins (opens, closes) in ps: the budget's own
# window, then moved 0.9 ns earlier and 1.2 ns later
SRAM_WINDOWS ?= 8900:4500 8000:3600 10100:5700
SRAM_PAD_DELAY ?= 2000
SRAM_CYCLES ?= 20000

.PHONY: lint-sram test-sram ooc-sram
lint: lint-sram
test: test-sram

lint-sram:
	@mkdir -p $(SRAM_BUILD)
	@echo "lint-sram: verilator -Wall, wrapper"
	verilator --lint-only -Wall --timing tb/unit/sram/lint.vlt $(SRAM_RTL) $(SRAM_PRIMITIVES) \
	  --top-module fic_sram_wrapper
	@echo "lint-sram: verilator -Wall, clocks and resets"
	verilator --lint-only -Wall --timing tb/unit/sram/lint.vlt $(CLOCKS_RTL) tb/primitives/EHXPLLL.sv \
	  --top-module fic_reset_control
	verilator --lint-only -Wall --timing tb/unit/sram/lint.vlt $(CLOCKS_RTL) tb/primitives/EHXPLLL.sv \
	  --top-module fic_core_pll
	verilator --lint-only -Wall --timing tb/unit/sram/lint.vlt $(CLOCKS_RTL) tb/primitives/EHXPLLL.sv \
	  --top-module fic_egress_pll
	@echo "lint-sram: yosys read_slang"
	yosys -q -l $(SRAM_BUILD)/slang.log -p "read_slang $(SRAM_RTL) $(CLOCKS_RTL) $(SRAM_PRIMITIVES) \
	  --top fic_sram_wrapper --top fic_reset_control --top fic_core_pll --top fic_egress_pll \
	  $(SRAM_BLACKBOXES)"
	@echo "lint-sram: clean"

$(SRAM_BUILD)/sim/Vsram_tb: $(SRAM_RTL) $(CLOCKS_RTL) $(SRAM_PRIMITIVES) $(SRAM_TB) \
    rtl/macro/model/fic_t2_macro.sv tb/unit/sram/lint.vlt
	@mkdir -p $(SRAM_BUILD)/sim
	@echo "test-sram: building the testbench"
	verilator --binary --timing --timescale 1ns/1ps -O2 -Wno-fatal -Wno-lint -Wno-style \
	  --Mdir $(SRAM_BUILD)/sim --top-module sram_tb -o Vsram_tb \
	  tb/unit/sram/lint.vlt $(SRAM_RTL) rtl/shell/clocks/fic_reset_sync.sv rtl/shell/clocks/fic_core_pll.sv \
	  rtl/macro/model/fic_t2_macro.sv $(SRAM_PRIMITIVES) $(SRAM_TB) > $(SRAM_BUILD)/sim_build.log 2>&1 \
	  || { tail -30 $(SRAM_BUILD)/sim_build.log; echo "0 passed, 1 failed"; exit 1; }

$(SRAM_BUILD)/clocks/Vclocks_tb: $(CLOCKS_RTL) tb/primitives/EHXPLLL.sv tb/unit/sram/clocks_tb.sv
	@mkdir -p $(SRAM_BUILD)/clocks
	@echo "test-sram: building the clocks testbench"
	verilator --binary --timing --timescale 1ns/1ps -O2 -Wno-fatal -Wno-lint -Wno-style \
	  --Mdir $(SRAM_BUILD)/clocks --top-module clocks_tb -o Vclocks_tb \
	  $(CLOCKS_RTL) tb/primitives/EHXPLLL.sv tb/unit/sram/clocks_tb.sv > $(SRAM_BUILD)/clocks_build.log 2>&1 \
	  || { tail -30 $(SRAM_BUILD)/clocks_build.log; echo "0 passed, 1 failed"; exit 1; }

# Run the clocks test, the wrapper once per read data window, and once with
# reads in the clock after a write, which the SRAM model must flag.
test-sram: $(SRAM_BUILD)/sim/Vsram_tb $(SRAM_BUILD)/clocks/Vclocks_tb
	@passed=0; failed=0; \
	echo "test-sram: PLLs and reset control"; \
	if $(SRAM_BUILD)/clocks/Vclocks_tb > $(SRAM_BUILD)/test_clocks.log 2>&1 \
	   && grep -q "^clocks_tb: [0-9]* passed, 0 failed" $(SRAM_BUILD)/test_clocks.log; then \
	  passed=$$((passed + 1)); echo "test-sram: clocks passed"; \
	else \
	  failed=$$((failed + 1)); echo "test-sram: clocks FAILED"; tail -15 $(SRAM_BUILD)/test_clocks.log; \
	fi; \
	for window in $(SRAM_WINDOWS); do \
	  valid=$${window%%:*}; hold=$${window##*:}; \
	  echo "test-sram: read data valid $$valid ps to $$hold ps after the next edge"; \
	  if $(SRAM_BUILD)/sim/Vsram_tb +read_valid_ps=$$valid +read_hold_ps=$$hold \
	       +pad_output_delay_ps=$(SRAM_PAD_DELAY) +cycles=$(SRAM_CYCLES) +verilator+seed+$(or $(SEED),1) \
	       > $(SRAM_BUILD)/test_$$valid.log 2>&1 \
	     && grep -q "^sram_tb: [0-9]* passed, 0 failed" $(SRAM_BUILD)/test_$$valid.log; then \
	    passed=$$((passed + 1)); echo "test-sram: window $$window passed"; \
	  else \
	    failed=$$((failed + 1)); echo "test-sram: window $$window FAILED"; tail -15 $(SRAM_BUILD)/test_$$valid.log; \
	  fi; \
	  grep "^sram_tb: [0-9]* reads checked" $(SRAM_BUILD)/test_$$valid.log || true; \
	done; \
	echo "test-sram: reads in the clock after a write, which the DQ overlap check must catch"; \
	$(SRAM_BUILD)/sim/Vsram_tb +write_then_read +verilator+error+limit+1000000 \
	  +pad_output_delay_ps=$(SRAM_PAD_DELAY) +cycles=2000 +verilator+seed+$(or $(SEED),1) \
	  > $(SRAM_BUILD)/test_write_then_read.log 2>&1; \
	if grep -q "^FAIL [0-9]* clocks with both sides driving DQ" $(SRAM_BUILD)/test_write_then_read.log; then \
	  passed=$$((passed + 1)); echo "test-sram: overlap caught, $$(grep -m1 'both sides driving' $(SRAM_BUILD)/test_write_then_read.log)"; \
	else \
	  failed=$$((failed + 1)); echo "test-sram: overlap check MISSED"; tail -15 $(SRAM_BUILD)/test_write_then_read.log; \
	fi; \
	echo "$$passed passed, $$failed failed"; test $$failed -eq 0

# Time the slot sequencer alone, out of context. The I/O registers need
# package pins, which nextpnr does not give an out-of-context design, so the
# wrapper is also placed with the core PLL on the plan's SRAM banks.
SRAM_TIMING_TOP := tb/unit/sram/timing/sram_timing_top.sv
SRAM_TIMING_LPF := tb/unit/sram/timing/sram_timing_top.lpf

ooc-sram:
	@mkdir -p $(SRAM_BUILD)
	@echo "ooc-sram: synthesizing the sequencer"
	yosys -q -l $(SRAM_BUILD)/ooc_synth.log -p "read_slang rtl/core/fic_pkg.sv rtl/shell/sram/fic_sram_sequencer.sv \
	  --top fic_sram_sequencer; synth_ecp5 -nowidelut -top fic_sram_sequencer -json $(SRAM_BUILD)/ooc.json"
	@echo "ooc-sram: placing and routing the sequencer out of context at 200 MHz"
	nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --freq 200 \
	  --json $(SRAM_BUILD)/ooc.json --log $(SRAM_BUILD)/ooc_pnr.log --report $(SRAM_BUILD)/ooc_report.json
	@grep -E "Max frequency for clock|Max delay|TRELLIS_COMB:|TRELLIS_FF:" $(SRAM_BUILD)/ooc_pnr.log | tail -6
	@echo "ooc-sram: synthesizing the wrapper with the core PLL"
	yosys -q -l $(SRAM_BUILD)/pinned_synth.log -p "read_slang $(SRAM_RTL) rtl/shell/clocks/fic_reset_sync.sv \
	  rtl/shell/clocks/fic_core_pll.sv $(SRAM_TIMING_TOP) $(SRAM_PRIMITIVES) --top sram_timing_top $(SRAM_BLACKBOXES); \
	  synth_ecp5 -nowidelut -top sram_timing_top -json $(SRAM_BUILD)/pinned.json"
	@echo "ooc-sram: placing and routing the wrapper on its pins"
	nextpnr-ecp5 --85k --package CABGA554 --speed 8 --lpf $(SRAM_TIMING_LPF) \
	  --json $(SRAM_BUILD)/pinned.json --log $(SRAM_BUILD)/pinned_pnr.log --report $(SRAM_BUILD)/pinned_report.json
	@grep -E "Max frequency for clock|Max delay|IOLOGIC:|TRELLIS_COMB:|TRELLIS_FF:" $(SRAM_BUILD)/pinned_pnr.log | tail -14
	@echo "ooc-sram: done"

# Check the prototype top as the flow reads it, less the link unit's copy of
# fic_reset_sync. Warnings count only in the files of this unit.
SRAM_TOP_PACKAGES := rtl/core/fic_pkg.sv $(sort $(shell find rtl/shell -name '*_pkg.sv'))
SRAM_TOP_SOURCES := $(SRAM_TOP_PACKAGES) \
  $(filter-out $(SRAM_TOP_PACKAGES),$(sort $(wildcard rtl/core/*.sv))) \
  $(sort $(wildcard rtl/macro/fpga/*.sv)) \
  $(filter-out $(SRAM_TOP_PACKAGES) rtl/shell/link/fic_reset_sync.sv,$(sort $(shell find rtl/shell -name '*.sv')))
SRAM_TOP_MODELS := $(sort $(wildcard tb/primitives/*.sv) $(SRAM_PRIMITIVES))
SRAM_OWN_FILES := rtl/shell/fic_top.sv|rtl/shell/sram/|rtl/shell/clocks/

.PHONY: lint-top-sram
lint-top-sram:
	@mkdir -p $(SRAM_BUILD)
	@echo "lint-top-sram: verilator -Wall on fic_top"
	@verilator --lint-only -Wall -Wno-fatal --timing --top-module fic_top scripts/lint.vlt tb/unit/sram/lint.vlt \
	  $(SRAM_TOP_SOURCES) $(SRAM_TOP_MODELS) > $(SRAM_BUILD)/top_lint.log 2>&1; \
	  if grep -E "^%(Warning|Error)" $(SRAM_BUILD)/top_lint.log | grep -E "$(SRAM_OWN_FILES)"; then \
	    echo "lint-top-sram: warnings in this unit's files"; exit 1; fi; \
	  echo "lint-top-sram: $$(grep -c '^%Warning' $(SRAM_BUILD)/top_lint.log) warnings in other units' files"
	@echo "lint-top-sram: yosys read_slang on fic_top"
	yosys -q -l $(SRAM_BUILD)/top_slang.log -p "read_slang -D SYNTHESIS --unroll-limit=1000000 \
	  $$(yosys-config --datdir)/lattice/cells_bb_ecp5.v scripts/ecp5_blackboxes.sv \
	  $(SRAM_TOP_SOURCES) --top fic_top"
	@grep -q "Build succeeded: 0 errors, 0 warnings" $(SRAM_BUILD)/top_slang.log \
	  || { grep -E "warning|error" $(SRAM_BUILD)/top_slang.log | head -20; exit 1; }
	@echo "lint-top-sram: clean"
