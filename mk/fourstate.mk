# Four-state run of the prototype after reset

FOURSTATE_BUILD := $(BUILD)/fourstate
FOURSTATE_RTL   := rtl/core/fic_pkg.sv $(filter-out rtl/core/fic_pkg.sv,$(sort $(wildcard rtl/core/*.sv))) \
                   $(sort $(wildcard rtl/macro/fpga/*.sv)) rtl/shell/link/fic_link_pkg.sv \
                   $(filter-out rtl/shell/link/fic_link_pkg.sv,$(sort $(shell find rtl/shell -name '*.sv')))
FOURSTATE_RAMS  := tb/primitives/DP16KD.sv tb/primitives/PDPW16KD.sv
FOURSTATE_CELLS := EHXPLLL BB DELAYG ECLKSYNCB CLKDIVF IDDRX2F ODDRX1F IFS1P3DX OFS1P3BX OFS1P3DX
FOURSTATE_TB    := tb/fourstate/fourstate_link.sv tb/fourstate/fourstate_sram.sv tb/fourstate/fourstate_tb.sv
FOURSTATE_CHECK_START ?= 2000
FOURSTATE_RUN_END     ?= 1330000

.PHONY: fourstate

# Icarus 13 cannot parse the core or the block RAM models, so the design is elaborated by
# read_slang and written out as Verilog. Cells with timing stay as instances of their models.
# Memory initial values are deleted, so every RAM starts unknown as an ASIC macro would, and
# the netlist compiles in under a minute instead of half an hour.
$(FOURSTATE_BUILD)/fic_top.v: $(FOURSTATE_RTL) $(FOURSTATE_RAMS)
	@mkdir -p $(FOURSTATE_BUILD)
	@echo "fourstate: elaborating fic_top with read_slang"
	yosys -q -l $(FOURSTATE_BUILD)/yosys.log -p "read_slang --unroll-limit=1000000 -D FIC_FOURSTATE \
	  $(addprefix --blackboxed-module ,$(FOURSTATE_CELLS)) --top fic_top \
	  $(FOURSTATE_RTL) $(FOURSTATE_RAMS) $(addprefix tb/primitives/,$(addsuffix .sv,$(FOURSTATE_CELLS))); \
	  proc; delete t:\$$meminit_v2; opt_clean; bwmuxmap; write_verilog -noattr $@"

$(FOURSTATE_BUILD)/fourstate.vvp: $(FOURSTATE_BUILD)/fic_top.v $(FOURSTATE_TB) tb/fourstate/EHXPLLL.sv tb/fourstate/fourstate.f
	@echo "fourstate: compiling the netlist with Icarus"
	iverilog -g2012 -c tb/fourstate/fourstate.f -s fourstate_tb -o $@ $< > $(FOURSTATE_BUILD)/iverilog.log 2>&1 \
	  || { tail -40 $(FOURSTATE_BUILD)/iverilog.log; echo "0 passed, 1 failed"; exit 1; }

# The same testbench on the sources, with every variable starting at a random value
$(FOURSTATE_BUILD)/sources/fourstate_tb: $(FOURSTATE_RTL) $(wildcard tb/primitives/*.sv) $(FOURSTATE_TB)
	@mkdir -p $(FOURSTATE_BUILD)/sources
	@echo "fourstate: building the sources with Verilator"
	verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
	  --x-initial unique --x-assign unique --top-module fourstate_tb -Mdir $(FOURSTATE_BUILD)/sources \
	  -o fourstate_tb $(FOURSTATE_RTL) $(sort $(wildcard tb/primitives/*.sv)) $(FOURSTATE_TB) \
	  > $(FOURSTATE_BUILD)/verilator.log 2>&1 \
	  || { tail -40 $(FOURSTATE_BUILD)/verilator.log; echo "0 passed, 1 failed"; exit 1; }

fourstate: $(FOURSTATE_BUILD)/fourstate.vvp $(FOURSTATE_BUILD)/sources/fourstate_tb
	@echo "fourstate: trying the sources in Icarus directly, for the record"
	@iverilog -g2012 -c tb/fourstate/fourstate.f -s fourstate_tb -o /dev/null \
	  $(FOURSTATE_RTL) $(FOURSTATE_RAMS) > $(FOURSTATE_BUILD)/direct.log 2>&1 \
	  && echo "fourstate: Icarus accepts the sources" \
	  || echo "fourstate: Icarus refuses the sources, $$(grep -c 'error\|sorry' $(FOURSTATE_BUILD)/direct.log) lines in $(FOURSTATE_BUILD)/direct.log"
	@bash tb/fourstate/run_fourstate.sh $(FOURSTATE_BUILD) $(FOURSTATE_BUILD)/fourstate.vvp \
	  $(FOURSTATE_BUILD)/sources/fourstate_tb $(FOURSTATE_CHECK_START) $(FOURSTATE_RUN_END)

# part of make full
.PHONY: fourstate-full
fourstate-full: fourstate
