# Top-level smoke set on the synthesized netlist

NETLIST_BUILD   := $(BUILD)/netlist
NETLIST_LIBRARY := $(YOSYS_DATDIR)/ecp5
NETLIST_JOBS    ?= 4

# Cells that the library simulates, and cells that take the project's own models. The library's
# DP16KD is an empty black box and it has no PDPW16KD, EHXPLLL, DDR or delay cells, so those come from
# tb/primitives. The project models are read first, so they take precedence over any library
# module of the same name.
NETLIST_LIBRARY_CELLS := LUT4 TRELLIS_FF CCU2C TRELLIS_DPR16X4 PFUMX L6MUX21 \$$_TBUF_
NETLIST_PROJECT_CELLS := DP16KD PDPW16KD EHXPLLL ECLKSYNCB CLKDIVF IDDRX2F ODDRX1F DELAYG TRELLIS_IO
NETLIST_MODELS := tb/netlist/TRELLIS_IO.sv \
  $(addprefix tb/primitives/,BB.sv DP16KD.sv PDPW16KD.sv EHXPLLL.sv ECLKSYNCB.sv CLKDIVF.sv IDDRX2F.sv ODDRX1F.sv \
  DELAYG.sv)

NETLIST_VERILATOR := bash scripts/verilate.sh --timing -j $(NETLIST_JOBS) -Wno-fatal -Wno-lint -Wno-style \
  --timescale 1ns/1ps -Itb/top -I$(NETLIST_LIBRARY) --output-split 20000 -DFIC_NETLIST

# The smoke runs under names of their own, so that tests/known_failures.txt can list a netlist miss
NETLIST_RUNS = $(patsubst '%,'netlist_%,$(TOP_SMOKE_RUNS))
NETLIST_PLANT_RUN = +tests=init_time +netlist_plant=1 +verilator+seed+$(TOP_SEED)

.PHONY: netlist-rams netlist-smoke netlist-full

# Inferred RAMs against their own synth_ecp5 netlist, which checks the block RAM model in the
# shapes that synthesis picks and the RTL simulation never reaches
NETLIST_RAM_SOURCES := rtl/shell/common/fic_dual_clock_ram.sv tb/netlist/ram_mapping_shapes.sv

$(NETLIST_BUILD)/rams/ram_mapping_shapes_netlist.v: $(NETLIST_RAM_SOURCES)
	@mkdir -p $(@D)
	@echo "netlist: synthesizing the RAM shapes"
	yosys -q -l $(@D)/synth.log -p "read_slang $(SLANG_FPGA) $(ECP5_CELLS) $(NETLIST_RAM_SOURCES) \
	  --top ram_mapping_shapes; synth_ecp5 -nowidelut -top ram_mapping_shapes; \
	  rename ram_mapping_shapes ram_mapping_shapes_netlist; tee -q -o $(@D)/cells.txt stat; \
	  write_verilog -noattr $@.tmp"
	mv $@.tmp $@

$(NETLIST_BUILD)/rams/obj/ram_mapping_tb: $(NETLIST_BUILD)/rams/ram_mapping_shapes_netlist.v $(NETLIST_RAM_SOURCES) \
                                          tb/netlist/ram_mapping_tb.sv tb/primitives/DP16KD.sv
	@echo "netlist: building the RAM mapping check"
	verilator --binary --timing -j $(NETLIST_JOBS) -Wno-fatal -Wno-lint -Wno-style -I$(NETLIST_LIBRARY) \
	  --top-module ram_mapping_tb -Mdir $(@D) -o ram_mapping_tb tb/primitives/DP16KD.sv \
	  $(NETLIST_RAM_SOURCES) $< -v $(NETLIST_LIBRARY)/cells_sim.v tb/netlist/ram_mapping_tb.sv \
	  > $(NETLIST_BUILD)/rams/build.log 2>&1 || { tail -30 $(NETLIST_BUILD)/rams/build.log; echo "0 passed, 1 failed"; exit 1; }

# The planted run flips a bit of every word written to the netlist copy, which must fail each shape
netlist-rams: $(NETLIST_BUILD)/rams/obj/ram_mapping_tb
	@grep -E '^ +[0-9]+ +(DP16KD|PDPW16KD|TRELLIS_DPR16X4)$$' $(NETLIST_BUILD)/rams/cells.txt | sed 's/^ */netlist: RAM shapes use /'
	@$< > $(NETLIST_BUILD)/rams/run.log 2>&1; grep -E '^(ram mapping|PASS|FAIL|MISMATCH|\[)' $(NETLIST_BUILD)/rams/run.log
	@$< +plant=1 > $(NETLIST_BUILD)/rams/plant.log 2>&1; grep -E '^(ram mapping|FAIL)' $(NETLIST_BUILD)/rams/plant.log
	@clean=$$(sed -n 's/^\([0-9]*\) passed, \([0-9]*\) failed$$/\1 \2/p' $(NETLIST_BUILD)/rams/run.log); \
	  set -- $${clean:-0 1}; passed=$$1; failed=$$2; \
	  if grep -q '^0 passed, 3 failed$$' $(NETLIST_BUILD)/rams/plant.log; then passed=$$((passed + 1)); \
	  else echo "netlist: the planted bit flip was not caught on every shape"; failed=$$((failed + 1)); fi; \
	  echo "$$passed passed, $$failed failed"; [ $$failed -eq 0 ]

# Write the packed netlist out as Verilog, ECP5 cells kept as instances. Any cell without a model
# in the lists stops the build, because the library would give it an empty box.
$(NETLIST_BUILD)/fic_top_netlist.v: $(FLOW_BUILD)/fic_top.json
	@mkdir -p $(@D)
	@echo "netlist: writing $(notdir $@) from $(notdir $<)"
	yosys -q -l $(NETLIST_BUILD)/write.log -p "read_json $<; delete t:\$$scopeinfo; \
	  tee -q -o $(NETLIST_BUILD)/cells.txt stat; \
	  select -assert-none t:* $(foreach cell,$(NETLIST_LIBRARY_CELLS) $(NETLIST_PROJECT_CELLS),t:$(cell) %d); \
	  write_verilog -noattr $@.tmp" || { grep -A12 '^ERROR' $(NETLIST_BUILD)/write.log; echo "0 passed, 1 failed"; exit 1; }
	@sed -n 's/^ *\([0-9]\+\) \+\([A-Z$$][A-Za-z0-9_$$]*\)$$/netlist:   \2 \1/p' $(NETLIST_BUILD)/cells.txt
	mv $@.tmp $@

# This fragment is read before mk/top.mk, so the prerequisites name the testbench folders and the
# recipe takes the file list from TOP_TB.
NETLIST_TB_FILES := $(sort $(wildcard rtl/core/fic_pkg.sv tb/ref/*.sv tb/top/*.sv tb/top/tests/*.svh))

$(NETLIST_BUILD)/sim/fic_top_tb: $(NETLIST_BUILD)/fic_top_netlist.v $(NETLIST_MODELS) $(NETLIST_TB_FILES)
	@mkdir -p $(@D)
	@echo "netlist: building the top-level testbench on the netlist"
	@start=$$(date +%s); \
	  $(NETLIST_VERILATOR) --top-module fic_top_tb -Mdir $(@D) -o fic_top_tb \
	    rtl/core/fic_pkg.sv $(NETLIST_MODELS) $< -v $(NETLIST_LIBRARY)/cells_sim.v -v $(YOSYS_DATDIR)/simcells.v \
	    $(TOP_TB) > $(NETLIST_BUILD)/build.log 2>&1 \
	  || { tail -40 $(NETLIST_BUILD)/build.log; echo "0 passed, 1 failed"; exit 1; }; \
	  echo "netlist: testbench built in $$(( $$(date +%s) - start )) s"

# The planted run holds the host data output enable of the netlist off, so bring-up must fail
netlist-smoke: netlist-rams $(NETLIST_BUILD)/sim/fic_top_tb
	@echo "netlist: smoke set on the netlist, and a planted stuck host output enable"
	@mkdir -p $(NETLIST_BUILD)/smoke
	@( $(NETLIST_BUILD)/sim/fic_top_tb $(NETLIST_PLANT_RUN) > $(NETLIST_BUILD)/smoke/plant.log 2>&1; echo $$? > $(NETLIST_BUILD)/smoke/plant.status ) & \
	  plant=$$!; start=$$(date +%s); \
	  TOP_JOBS=2 bash tb/top/run_top.sh $(NETLIST_BUILD)/sim/fic_top_tb $(NETLIST_BUILD)/smoke $(NETLIST_RUNS) | tee $(NETLIST_BUILD)/smoke/tally.log; \
	  wait $$plant; \
	  echo "netlist: smoke set and planted run took $$(( $$(date +%s) - start )) s"; \
	  grep '^- Verilator: \$$finish' $(NETLIST_BUILD)/smoke/*.log; \
	  summary=$$(sed -n 's/^\([0-9]*\) passed, \([0-9]*\) failed$$/\1 \2/p' $(NETLIST_BUILD)/smoke/tally.log | tail -1); \
	  set -- $${summary:-0 1}; passed=$$1; failed=$$2; \
	  echo "netlist: planted run"; grep -m2 '^FAIL' $(NETLIST_BUILD)/smoke/plant.log; \
	  if [ "$$(cat $(NETLIST_BUILD)/smoke/plant.status)" != 0 ] && grep -q '^FAIL init_time: bring-up failed: ID read' $(NETLIST_BUILD)/smoke/plant.log; \
	  then passed=$$((passed + 1)); else echo "netlist: the planted output enable was not caught"; failed=$$((failed + 1)); fi; \
	  echo "$$passed passed, $$failed failed"; [ $$failed -eq 0 ] && [ $$passed -gt 1 ]

# make full runs every target whose name ends in -full
netlist-full: netlist-smoke
