# Four-state Icarus run of the prototype after reset

FOURSTATE_BUILD := $(BUILD)/fourstate
FOURSTATE_RTL   := rtl/core/fic_pkg.sv $(filter-out rtl/core/fic_pkg.sv,$(sort $(wildcard rtl/core/*.sv))) \
                   $(sort $(wildcard rtl/macro/fpga/*.sv)) rtl/shell/link/fic_link_pkg.sv \
                   $(filter-out rtl/shell/link/fic_link_pkg.sv,$(sort $(shell find rtl/shell -name '*.sv')))
FOURSTATE_RAMS  := tb/primitives/DP16KD.sv tb/primitives/PDPW16KD.sv
FOURSTATE_CELLS := EHXPLLL BB DELAYG ECLKSYNCB CLKDIVF IDDRX2F ODDRX1F IFS1P3DX OFS1P3BX OFS1P3DX
FOURSTATE_TB    := $(shell grep -v '^+' tb/fourstate/fourstate.f)
FOURSTATE_ARGS  ?= +check_start=20000 +run_end=60000

.PHONY: fourstate

# Icarus 13 cannot parse the core or the block RAM models, so the design is elaborated by
# read_slang and written out as Verilog. Cells with timing stay as instances of their models.
$(FOURSTATE_BUILD)/fic_top.v: $(FOURSTATE_RTL) $(FOURSTATE_RAMS)
	@mkdir -p $(FOURSTATE_BUILD)
	@echo "fourstate: elaborating fic_top with read_slang"
	yosys -q -l $(FOURSTATE_BUILD)/yosys.log -p "read_slang --unroll-limit=1000000 \
	  $(addprefix --blackboxed-module ,$(FOURSTATE_CELLS)) --top fic_top \
	  $(FOURSTATE_RTL) $(FOURSTATE_RAMS) $(addprefix tb/primitives/,$(addsuffix .sv,$(FOURSTATE_CELLS))); \
	  proc; bwmuxmap; write_verilog -noattr $@"

$(FOURSTATE_BUILD)/fourstate.vvp: $(FOURSTATE_BUILD)/fic_top.v $(FOURSTATE_TB) tb/fourstate/fourstate.f
	@echo "fourstate: compiling with Icarus"
	iverilog -g2012 -c tb/fourstate/fourstate.f -s fourstate_tb -o $@ $< > $(FOURSTATE_BUILD)/iverilog.log 2>&1 \
	  || { tail -40 $(FOURSTATE_BUILD)/iverilog.log; echo "0 passed, 1 failed"; exit 1; }

fourstate: $(FOURSTATE_BUILD)/fourstate.vvp
	@echo "fourstate: trying the sources directly, for the record"
	@iverilog -g2012 -c tb/fourstate/fourstate.f -s fourstate_tb -o /dev/null \
	  $(FOURSTATE_RTL) $(FOURSTATE_RAMS) > $(FOURSTATE_BUILD)/direct.log 2>&1 \
	  && echo "fourstate: Icarus accepts the sources" \
	  || echo "fourstate: Icarus refuses the sources, $$(grep -c 'error\|sorry' $(FOURSTATE_BUILD)/direct.log) lines in $(FOURSTATE_BUILD)/direct.log"
	@echo "fourstate: clean run"
	@vvp -n $< $(FOURSTATE_ARGS) | tee $(FOURSTATE_BUILD)/run.log | grep -v '^PASS'
	@echo "fourstate: planted X on host_rd_n"
	@vvp -n $< $(FOURSTATE_ARGS) +plant=1 > $(FOURSTATE_BUILD)/plant.log 2>&1; grep -m2 '^FAIL.*host' $(FOURSTATE_BUILD)/plant.log
	@clean=$$(sed -n 's/^\([0-9]*\) passed, \([0-9]*\) failed$$/\1 \2/p' $(FOURSTATE_BUILD)/run.log); \
	  set -- $${clean:-0 1}; passed=$$1; failed=$$2; \
	  if grep -q '^FAIL.*host' $(FOURSTATE_BUILD)/plant.log && ! grep -q ' 0 failed$$' $(FOURSTATE_BUILD)/plant.log; \
	  then passed=$$((passed + 1)); else echo "fourstate: planted X was not caught"; failed=$$((failed + 1)); fi; \
	  echo "$$passed passed, $$failed failed"; [ $$failed -eq 0 ]
