# Cycle match of the prototype against the core alone

CYCLEMATCH_BUILD  := $(BUILD)/cyclematch
# The prototype top-level testbench records when it exists, and the stand-in around fic_core otherwise.
CYCLEMATCH_SOURCE ?= $(if $(wildcard tb/top/fic_top_tb.sv),top,standin)
CYCLEMATCH_CYCLES ?= 80000
CYCLEMATCH_TESTS  ?= init_time,short_frames
CYCLEMATCH_ARGUMENTS ?=

CYCLEMATCH_TB := tb/cyclematch/cyclematch_pkg.sv tb/cyclematch/core_input_recorder.sv \
  tb/cyclematch/macro_port_tracer.sv tb/cyclematch/t2_port_tracer.sv tb/cyclematch/cyclematch_bind.sv
CYCLEMATCH_CORE := rtl/core/fic_pkg.sv $(filter-out rtl/core/fic_pkg.sv,$(sort $(wildcard rtl/core/*.sv)))
CYCLEMATCH_VERILATOR := verilator --binary --timing -j 0 -Wno-fatal --timescale 1ns/1ps

CYCLEMATCH_STANDIN_SOURCES := $(CYCLEMATCH_CORE) rtl/macro/fpga/fic_ram_1r1w.sv tb/primitives/DP16KD.sv \
  tb/primitives/PDPW16KD.sv rtl/macro/model/fic_t2_macro.sv $(CYCLEMATCH_TB) tb/cyclematch/standin_tb.sv
CYCLEMATCH_REPLAY_SOURCES := $(CYCLEMATCH_CORE) rtl/macro/model/fic_ram_1r1w.sv \
  rtl/macro/model/fic_t2_macro.sv $(CYCLEMATCH_TB) tb/cyclematch/core_replay.sv

CYCLEMATCH_RECORD := $(CYCLEMATCH_BUILD)/$(CYCLEMATCH_SOURCE)

.PHONY: cyclematch cyclematch-record cyclematch-replay

# Core with the FPGA macros, driven by the stand-in testbench
$(CYCLEMATCH_BUILD)/standin/obj/standin_tb: $(CYCLEMATCH_STANDIN_SOURCES)
	@mkdir -p $(@D)
	@echo "cyclematch: building the stand-in testbench"
	$(CYCLEMATCH_VERILATOR) --top-module standin_tb -Mdir $(@D) -o standin_tb $^ > $(@D)/../build.log 2>&1 \
	  || { tail -30 $(@D)/../build.log; echo "0 passed, 1 failed"; exit 1; }

# Core alone with the behavioral macros
$(CYCLEMATCH_BUILD)/replay/obj/core_replay: $(CYCLEMATCH_REPLAY_SOURCES)
	@mkdir -p $(@D)
	@echo "cyclematch: building the core replay"
	$(CYCLEMATCH_VERILATOR) --top-module core_replay -Mdir $(@D) -o core_replay $^ > $(@D)/../build.log 2>&1 \
	  || { tail -30 $(@D)/../build.log; echo "0 passed, 1 failed"; exit 1; }

# The prototype records with the top-level testbench's own build, which has the recorder bound in.
cyclematch-record: $(if $(filter top,$(CYCLEMATCH_SOURCE)),$(BUILD)/top/sim/fic_top_tb,$(CYCLEMATCH_BUILD)/standin/obj/standin_tb)
	@echo "cyclematch: recording with the $(CYCLEMATCH_SOURCE) testbench"
	@mkdir -p $(CYCLEMATCH_RECORD)
	rm -f $(CYCLEMATCH_RECORD)/inputs.txt $(CYCLEMATCH_RECORD)/trace.txt
	$< +cycles=$(CYCLEMATCH_CYCLES) +tests=$(CYCLEMATCH_TESTS) +verilator+seed+1 $(CYCLEMATCH_ARGUMENTS) \
	  +cyclematch_record=$(CYCLEMATCH_RECORD)/inputs.txt +cyclematch_trace=$(CYCLEMATCH_RECORD)/trace.txt \
	  > $(CYCLEMATCH_RECORD)/run.log 2>&1 || { tail -20 $(CYCLEMATCH_RECORD)/run.log; exit 1; }
	@grep -E "^(standin|cyclematch):" $(CYCLEMATCH_RECORD)/run.log | tail -4

cyclematch-replay: $(CYCLEMATCH_BUILD)/replay/obj/core_replay cyclematch-record
	@echo "cyclematch: replaying the core inputs on the core alone"
	rm -f $(CYCLEMATCH_BUILD)/replay/inputs.txt $(CYCLEMATCH_BUILD)/replay/trace.txt
	$< +cyclematch_inputs=$(CYCLEMATCH_RECORD)/inputs.txt +cyclematch_trace=$(CYCLEMATCH_BUILD)/replay/trace.txt \
	  +cyclematch_record=$(CYCLEMATCH_BUILD)/replay/inputs.txt \
	  > $(CYCLEMATCH_BUILD)/replay/run.log 2>&1 || { tail -20 $(CYCLEMATCH_BUILD)/replay/run.log; exit 1; }
	@grep -E "^core_replay:" $(CYCLEMATCH_BUILD)/replay/run.log | tail -3

cyclematch: cyclematch-replay
	bash scripts/cyclematch_check.sh $(CYCLEMATCH_RECORD)/inputs.txt $(CYCLEMATCH_RECORD)/trace.txt \
	  $(CYCLEMATCH_BUILD)/replay/inputs.txt $(CYCLEMATCH_BUILD)/replay/trace.txt $(CYCLEMATCH_BUILD)/check
