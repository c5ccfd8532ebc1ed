# Top-level testbench and reference model

TOP_BUILD := $(BUILD)/top
TOP_SEED  ?= 1

# the FPGA macros when they exist, one copy of each shell module
TOP_RAM   := $(or $(wildcard rtl/macro/fpga/*.sv),rtl/macro/model/fic_ram_1r1w.sv)
TOP_SHELL := $(shell find rtl/shell -name '*_pkg.sv' | sort) \
             $(shell find rtl/shell -name '*.sv' ! -name '*_pkg.sv' | sort | awk -F/ '!seen[$$NF]++')
TOP_RTL   := rtl/core/fic_pkg.sv $(filter-out rtl/core/fic_pkg.sv,$(sort $(wildcard rtl/core/*.sv))) \
             $(TOP_RAM) $(TOP_SHELL) $(sort $(wildcard tb/primitives/*.sv))
TOP_TB    := tb/ref/fic_ref_pkg.sv tb/top/fic_fabric_emulator.sv tb/top/fic_sram_model.sv \
             tb/top/fic_rgmii_receiver.sv tb/top/fic_usb_host.sv tb/top/fic_top_tb.sv
TOP_TESTS := $(sort $(wildcard tb/top/tests/*.svh))
TOP_CHECKS := tb/top/fic_invariants.sv tb/top/fic_boundary_checks.sv tb/top/fic_cell_accounting.sv
STANDIN_TB := rtl/core/fic_pkg.sv tb/ref/fic_ref_pkg.sv tb/top/fic_top_standin.sv \
              $(filter-out tb/ref/fic_ref_pkg.sv,$(TOP_TB))
REF_TB    := rtl/core/fic_pkg.sv tb/ref/fic_ref_pkg.sv tb/ref/fic_ref_selftest.sv
MODELS_TB := rtl/core/fic_pkg.sv tb/ref/fic_ref_pkg.sv tb/top/fic_fabric_emulator.sv \
             tb/top/fic_sram_model.sv tb/top/fic_rgmii_receiver.sv tb/top/fic_usb_host.sv \
             tb/top/fic_models_selftest.sv
TOP_VERILATOR := bash scripts/verilate.sh --timing -j 0 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -Itb/top \
                 --output-split 20000

# test sets, each one simulation after one reset
TOP_COMMA := ,
TOP_EMPTY :=
TOP_SPACE := $(TOP_EMPTY) $(TOP_EMPTY)
TOP_CASES := $(subst $(TOP_SPACE),$(TOP_COMMA),$(sort $(wildcard tests/cases/top_*.txt tests/cases/context_*.txt)))
TOP_SMOKE_MAIN := \
  'smoke:+tests=init_time,short_frames,crc_errors,sequence_gaps,r6_back_to_back,r8_set_collision,host_reset,counter_smoke +cases=tests/cases/top_rules.txt +verilator+seed+$(TOP_SEED)'
TOP_SMOKE_RUNS := $(TOP_SMOKE_MAIN) \
  'smoke_resets:+tests=r1_link_reset,core_reset +verilator+seed+$(TOP_SEED)'
# smoke runs of directed test groups, which the netlist build leaves out
TOP_SMOKE_RTL_RUNS := 'smoke_trace:+tests=trace_smoke +verilator+seed+$(TOP_SEED)' \
  'smoke_link_phases:+tests=link_phases_smoke +verilator+seed+$(TOP_SEED)'
TOP_FULL_RUNS := \
  'main:+scale=4 +tests=init_time,short_frames,one_and_max,both_links,crc_errors,sequence_gaps,r6_back_to_back,r7_first_clock,r8_set_collision,r4_port_map,host_reset +cases=$(TOP_CASES) +verilator+seed+$(TOP_SEED)' \
  'link_faults:+scale=2 +tests=r2_clock_stop,r1_link_reset,short_frames +verilator+seed+$(TOP_SEED)' \
  'ethernet_reset:+scale=2 +tests=r3_ethernet_reset,short_frames +verilator+seed+$(TOP_SEED)' \
  'core_reset:+scale=2 +tests=core_reset +verilator+seed+$(TOP_SEED)'

.PHONY: test-top test-top-full test-top-standin test-ref test-top-models lint-top
test: test-ref test-top-models test-top
lint: lint-top

# The cycle match recorder is bound in too, and records only when asked, so one build serves both.
$(TOP_BUILD)/sim/fic_top_tb: $(TOP_RTL) $(TOP_TB) $(TOP_TESTS) $(TOP_CHECKS) $(CYCLEMATCH_TB)
	@mkdir -p $(TOP_BUILD)/sim
	@echo "top: building the testbench"
	$(TOP_VERILATOR) --top-module fic_top_tb -Mdir $(TOP_BUILD)/sim -o fic_top_tb \
	  $(TOP_RTL) $(TOP_TB) $(TOP_CHECKS) $(CYCLEMATCH_TB) > $(TOP_BUILD)/build.log 2>&1 \
	  || { tail -40 $(TOP_BUILD)/build.log; echo "0 passed, 1 failed"; exit 1; }

$(TOP_BUILD)/standin/fic_top_tb: $(STANDIN_TB) $(TOP_TESTS)
	@mkdir -p $(TOP_BUILD)/standin
	$(TOP_VERILATOR) -DFIC_TOP_STANDIN --top-module fic_top_tb -Mdir $(TOP_BUILD)/standin -o fic_top_tb \
	  $(STANDIN_TB) > $(TOP_BUILD)/standin-build.log 2>&1 \
	  || { tail -40 $(TOP_BUILD)/standin-build.log; echo "0 passed, 1 failed"; exit 1; }

$(TOP_BUILD)/ref/fic_ref_selftest: $(REF_TB)
	@mkdir -p $(TOP_BUILD)/ref
	$(TOP_VERILATOR) --top-module fic_ref_selftest -Mdir $(TOP_BUILD)/ref -o fic_ref_selftest \
	  $(REF_TB) > $(TOP_BUILD)/ref-build.log 2>&1 \
	  || { tail -40 $(TOP_BUILD)/ref-build.log; echo "0 passed, 1 failed"; exit 1; }

$(TOP_BUILD)/models/fic_models_selftest: $(MODELS_TB)
	@mkdir -p $(TOP_BUILD)/models
	$(TOP_VERILATOR) --top-module fic_models_selftest -Mdir $(TOP_BUILD)/models -o fic_models_selftest \
	  $(MODELS_TB) > $(TOP_BUILD)/models-build.log 2>&1 \
	  || { tail -40 $(TOP_BUILD)/models-build.log; echo "0 passed, 1 failed"; exit 1; }

test-top: $(TOP_BUILD)/sim/fic_top_tb
	@echo "top: smoke set"
	bash tb/top/run_top.sh $< $(TOP_BUILD)/smoke $(TOP_SMOKE_RUNS) $(TOP_SMOKE_RTL_RUNS)

TOP_FULL_OUT ?= $(TOP_BUILD)/full

test-top-full: $(TOP_BUILD)/sim/fic_top_tb
	@echo "top: full set, testbench seed $(TOP_SEED)"
	bash tb/top/run_top.sh $< $(TOP_FULL_OUT) $(TOP_FULL_RUNS)

# the full set again on a second testbench seed
TOP_SECOND_SEED ?= 2

test-top-seed2-full: $(TOP_BUILD)/sim/fic_top_tb
	$(MAKE) --no-print-directory test-top-full TOP_SEED=$(TOP_SECOND_SEED) TOP_FULL_OUT=$(TOP_BUILD)/full-seed$(TOP_SECOND_SEED)

# the first smoke run against a behavioral stand-in for fic_top, to check the testbench itself
test-top-standin: $(TOP_BUILD)/standin/fic_top_tb
	@echo "top: smoke set against the stand-in"
	KNOWN_FAILURES=/dev/null bash tb/top/run_top.sh $< $(TOP_BUILD)/standin $(TOP_SMOKE_MAIN)
	@echo "top: planted faults in the stand-in, a damaged frame and a lost frame"
	@for plant in 1 2; do \
	  if $< +standin_plant=$$plant +tests=short_frames +verilator+seed+$(TOP_SEED) \
	      > $(TOP_BUILD)/standin/plant$$plant.log 2>&1; then \
	    echo "planted fault $$plant was not caught"; echo "0 passed, 1 failed"; exit 1; \
	  fi; \
	  grep -m1 '^FAIL' $(TOP_BUILD)/standin/plant$$plant.log; \
	done; echo "2 passed, 0 failed"

# the planted runs must fail, so each check is seen to catch a bad input
test-ref: $(TOP_BUILD)/ref/fic_ref_selftest
	@echo "ref: reference model self-test"
	@$< > $(TOP_BUILD)/ref.log 2>&1; status=$$?; grep -v '^- ' $(TOP_BUILD)/ref.log; \
	  echo "ref: planted scoreboard fault"; \
	  if $< +plant > $(TOP_BUILD)/ref-plant.log 2>&1; then planted=1; else planted=0; fi; \
	  grep -E '^FAIL' $(TOP_BUILD)/ref-plant.log; \
	  if [ $$status -eq 0 ] && [ $$planted -eq 0 ]; then echo "2 passed, 0 failed"; \
	  else echo "planted fault caught: $$((1 - planted))"; echo "0 passed, 2 failed"; exit 1; fi

test-top-models: $(TOP_BUILD)/models/fic_models_selftest
	@echo "top: testbench model self-test"
	@$< > $(TOP_BUILD)/models.log 2>&1; status=$$?; grep -v '^- ' $(TOP_BUILD)/models.log; \
	  echo "top: planted model faults"; \
	  if $< +plant > $(TOP_BUILD)/models-plant.log 2>&1; then planted=1; else planted=0; fi; \
	  grep -E '^FAIL' $(TOP_BUILD)/models-plant.log; \
	  if [ $$status -eq 0 ] && [ $$planted -eq 0 ]; then echo "2 passed, 0 failed"; \
	  else echo "planted faults caught: $$((1 - planted))"; echo "0 passed, 2 failed"; exit 1; fi

# Warnings count only in the testbench's own files. Verilator's gate pass, an optimization that
# a lint run does not need, takes minutes on the test processes, so the lint leaves it out.
lint-top:
	@mkdir -p $(TOP_BUILD)
	@echo "top: verilator lint of the testbench"
	@verilator --lint-only -Wall --timing --timescale 1ns/1ps -fno-gate -Itb/top --top-module fic_top_tb \
	  $(TOP_RTL) $(TOP_TB) $(TOP_CHECKS) > $(TOP_BUILD)/lint.log 2>&1; \
	  verilator --lint-only -Wall --timing --timescale 1ns/1ps --top-module fic_ref_selftest \
	  $(REF_TB) >> $(TOP_BUILD)/lint.log 2>&1; \
	  verilator --lint-only -Wall --timing --timescale 1ns/1ps --top-module fic_models_selftest \
	  $(MODELS_TB) >> $(TOP_BUILD)/lint.log 2>&1; \
	  verilator --lint-only -Wall --timing --timescale 1ns/1ps -fno-gate -Itb/top -DFIC_TOP_STANDIN --top-module fic_top_tb \
	  $(STANDIN_TB) >> $(TOP_BUILD)/lint.log 2>&1; \
	  if grep -E '^%(Warning|Error)[^:]*: tb/(top|ref)/' $(TOP_BUILD)/lint.log; then exit 1; fi; \
	  if grep -E '^%Error' $(TOP_BUILD)/lint.log | grep -v 'Exiting due to'; then exit 1; fi
	@echo "top: yosys read_slang of the testbench"
	yosys -q -l $(TOP_BUILD)/parse.log -p "read_slang --ast-compilation-only -I tb/top $(TOP_RTL) $(TOP_TB) $(TOP_CHECKS) --top fic_top_tb"
	yosys -q -l $(TOP_BUILD)/parse-models.log -p "read_slang --ast-compilation-only $(MODELS_TB) --top fic_models_selftest"
	yosys -q -l $(TOP_BUILD)/parse-standin.log -p "read_slang --ast-compilation-only -I tb/top -DFIC_TOP_STANDIN $(STANDIN_TB) --top fic_top_tb"
