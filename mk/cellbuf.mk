# Cell buffer manager and frame engine

CELLBUF_RTL := rtl/core/fic_pkg.sv rtl/macro/model/fic_ram_1r1w.sv \
               $(wildcard rtl/core/cellbuf_*.sv) rtl/core/fic_cellbuf.sv
CELLBUF_TB  := tb/unit/cellbuf/tb_cellbuf.sv
CELLBUF_LINT := tb/unit/cellbuf/lint.vlt
CELLBUF_BUILD := $(BUILD)/cellbuf
CELLBUF_SEED ?= 1

.PHONY: test-cellbuf lint-cellbuf ooc-cellbuf mutants-cellbuf
test: test-cellbuf
lint: lint-cellbuf

lint-cellbuf:
	@echo "cellbuf: verilator lint"
	verilator --lint-only -Wall $(CELLBUF_LINT) $(CELLBUF_RTL) --top-module fic_cellbuf
	@echo "cellbuf: yosys read_slang"
	@mkdir -p $(CELLBUF_BUILD)
	yosys -q -l $(CELLBUF_BUILD)/parse.log -p "read_slang --unroll-limit=100000 $(CELLBUF_RTL) --top fic_cellbuf"
	@echo "cellbuf: lint clean"

$(CELLBUF_BUILD)/sim/Vtb_cellbuf: $(CELLBUF_RTL) $(CELLBUF_TB)
	@mkdir -p $(CELLBUF_BUILD)/sim
	verilator --binary --timing -j 0 -Wno-fatal -Wno-lint -Wno-style \
	  --top-module tb_cellbuf -Mdir $(CELLBUF_BUILD)/sim -o Vtb_cellbuf \
	  $(CELLBUF_RTL) $(CELLBUF_TB) > $(CELLBUF_BUILD)/sim_build.log 2>&1 \
	  || (tail -40 $(CELLBUF_BUILD)/sim_build.log; echo "0 passed, 1 failed"; exit 1)

test-cellbuf: $(CELLBUF_BUILD)/sim/Vtb_cellbuf
	@echo "cellbuf: smoke test"
	@rm -f $(CELLBUF_BUILD)/test.status
	{ $(CELLBUF_BUILD)/sim/Vtb_cellbuf +verilator+seed+$(CELLBUF_SEED); \
	  echo $$? > $(CELLBUF_BUILD)/test.status; } | tee $(CELLBUF_BUILD)/test.log
	@grep -Eq '^[0-9]+ passed, [0-9]+ failed$$' $(CELLBUF_BUILD)/test.log \
	  || { echo "0 passed, 1 failed"; exit 1; }
	@test "$$(cat $(CELLBUF_BUILD)/test.status)" = 0 \
	  && grep -Eq '^[0-9]+ passed, 0 failed$$' $(CELLBUF_BUILD)/test.log

# Time the unit alone with the block RAM macro
CELLBUF_FPGA_RTL := $(subst rtl/macro/model/,rtl/macro/fpga/,$(CELLBUF_RTL))

# The testbench model of DP16KD has parameters that the synthesis library lacks, so the
# black box is taken from the installed Yosys cell library instead.
CELLBUF_CELLS := $(shell yosys-config --datdir 2>/dev/null)/ecp5/cells_sim.v

ooc-cellbuf:
	@mkdir -p $(CELLBUF_BUILD)/ooc
	@echo "cellbuf: synth_ecp5"
	awk '/^module DP16KD\(/ { keep = 1; print "(* blackbox *)" } keep { print } \
	  keep && /^endmodule/ { keep = 0 }' $(CELLBUF_CELLS) > $(CELLBUF_BUILD)/ooc/dp16kd.v
	@grep -q "^module DP16KD" $(CELLBUF_BUILD)/ooc/dp16kd.v
	yosys -q -l $(CELLBUF_BUILD)/ooc/synth.log -p "read_slang --unroll-limit=100000 \
	  -v $(CELLBUF_BUILD)/ooc/dp16kd.v $(CELLBUF_FPGA_RTL) --top fic_cellbuf; \
	  synth_ecp5 -nowidelut -top fic_cellbuf -json $(CELLBUF_BUILD)/ooc/fic_cellbuf.json; stat"
	@echo "cellbuf: nextpnr-ecp5 at 67 MHz, seed $(CELLBUF_SEED)"
	nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --freq 67 --seed $(CELLBUF_SEED) \
	  --json $(CELLBUF_BUILD)/ooc/fic_cellbuf.json --log $(CELLBUF_BUILD)/ooc/pnr.log \
	  --report $(CELLBUF_BUILD)/ooc/report.json
	@grep -E "DP16KD:|TRELLIS_COMB:|TRELLIS_FF:|Max frequency for clock" $(CELLBUF_BUILD)/ooc/pnr.log | tail -4

# Each mutant of the RTL must make the smoke test fail
mutants-cellbuf:
	tb/unit/cellbuf/run_mutants.sh $(BUILD)
