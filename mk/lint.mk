# Lint of the core alone and of the whole top

LINT_BUILD := $(BUILD)/lint

LINT_CORE_SOURCES := rtl/core/fic_pkg.sv \
  $(filter-out rtl/core/fic_pkg.sv,$(sort $(wildcard rtl/core/*.sv))) \
  rtl/macro/model/fic_ram_1r1w.sv rtl/macro/model/fic_t2_macro.sv

LINT_TOP_SOURCES := $(FLOW_SOURCES) $(sort $(wildcard tb/primitives/*.sv))

# Fail on any warning that the source does not waive. Slang reports its warnings on one closing line.
define slang_clean
	@grep -q "Build succeeded: 0 errors, 0 warnings" $(1) \
	  || { grep -E "warning|error" $(1) | head -40; echo "lint: read_slang reported warnings, see $(1)"; exit 1; }
endef

LINT_WAIVERS := scripts/lint.vlt

.PHONY: lint-core-alone lint-whole-top
lint: lint-core-alone lint-whole-top

lint-core-alone:
	@mkdir -p $(LINT_BUILD)
	@echo "lint: verilator -Wall, fic_core with the behavioral macros"
	verilator --lint-only -Wall --top-module fic_core $(LINT_WAIVERS) $(LINT_CORE_SOURCES)
	@echo "lint: read_slang, fic_core with the behavioral macros"
	yosys -q -l $(LINT_BUILD)/slang-core.log -p "read_slang --unroll-limit=1000000 $(LINT_CORE_SOURCES) --top fic_core"
	$(call slang_clean,$(LINT_BUILD)/slang-core.log)
	@echo "lint: fic_core clean"

lint-whole-top:
	@mkdir -p $(LINT_BUILD)
	@echo "lint: verilator -Wall, fic_top with the FPGA macros and primitive models"
	verilator --lint-only -Wall --top-module fic_top $(LINT_WAIVERS) $(LINT_TOP_SOURCES)
	@echo "lint: read_slang, fic_top with the cell black boxes"
	yosys -q -l $(LINT_BUILD)/slang-top.log -p "read_slang $(SLANG_FPGA) $(ECP5_CELLS) $(FLOW_SOURCES) --top fic_top"
	$(call slang_clean,$(LINT_BUILD)/slang-top.log)
	@echo "lint: fic_top clean"

# Flow testbenches: the macro test and both cycle-match benches. The benches hold the whole core,
# so only warnings in their own files count here, and the core's are counted by lint-core-alone.
LINT_MACRO_TB := $(MACRO_BUILD)/fic_ram_1r1w_model.sv $(MACRO_FPGA) $(MACRO_TB)

.PHONY: lint-flow-tb
lint: lint-flow-tb

lint-flow-tb: $(MACRO_BUILD)/fic_ram_1r1w_model.sv
	@mkdir -p $(LINT_BUILD)
	@echo "lint: verilator -Wall, flow testbenches"
	verilator --lint-only -Wall --timing --top-module macro_tb $(LINT_MACRO_TB)
	@verilator --lint-only -Wall -Wno-fatal --timing --top-module standin_tb $(LINT_WAIVERS) \
	  $(CYCLEMATCH_STANDIN_SOURCES) > $(LINT_BUILD)/standin.log 2>&1; \
	  verilator --lint-only -Wall -Wno-fatal --timing --top-module core_replay $(LINT_WAIVERS) \
	  $(CYCLEMATCH_REPLAY_SOURCES) > $(LINT_BUILD)/replay.log 2>&1; \
	  if grep -E '^%(Warning|Error)[^:]*: (tb/cyclematch|rtl/macro)/' $(LINT_BUILD)/standin.log $(LINT_BUILD)/replay.log; \
	  then exit 1; fi; \
	  if grep -hE '^%Error' $(LINT_BUILD)/standin.log $(LINT_BUILD)/replay.log | grep -v 'Exiting due to'; then exit 1; fi
	@echo "lint: read_slang, flow testbenches"
	yosys -q -l $(LINT_BUILD)/slang-macro-tb.log -p "read_slang --ast-compilation-only $(LINT_MACRO_TB) --top macro_tb"
	$(call slang_clean,$(LINT_BUILD)/slang-macro-tb.log)
	yosys -q -l $(LINT_BUILD)/slang-standin.log -p "read_slang --ast-compilation-only $(CYCLEMATCH_STANDIN_SOURCES) --top standin_tb"
	$(call slang_clean,$(LINT_BUILD)/slang-standin.log)
	yosys -q -l $(LINT_BUILD)/slang-replay.log -p "read_slang --ast-compilation-only $(CYCLEMATCH_REPLAY_SOURCES) --top core_replay"
	$(call slang_clean,$(LINT_BUILD)/slang-replay.log)
	@echo "lint: flow testbenches clean"
