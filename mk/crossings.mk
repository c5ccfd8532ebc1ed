# Clock-crossing check on routed delays

CROSSINGS_BUILD  := $(BUILD)/crossings
CROSSINGS_LIST   := scripts/crossings.txt
CROSSINGS_CHECK  := python3 scripts/check_crossings.py
CROSSINGS_DEVICE := --85k --package CABGA554 --speed 8
CROSSINGS_SEED    = $(or $(PNR_SEED),1)

.PHONY: check-crossings crossings-full pnr-crossings ooc-crossings selftest-crossings

# Check the routed design of make pnr, committed seed. nextpnr must have written
# routed.json (--write) and routed.sdf (--sdf) next to its configuration.
CROSSINGS_ROUTED ?= $(BUILD)/pnr/seed-$(CROSSINGS_SEED)

check-crossings:
	@mkdir -p $(CROSSINGS_BUILD)
	@echo "check-crossings: routed design in $(CROSSINGS_ROUTED)"
	$(CROSSINGS_CHECK) --list $(CROSSINGS_LIST) --scope top \
	  --netlist $(CROSSINGS_ROUTED)/routed.json --sdf $(CROSSINGS_ROUTED)/routed.sdf \
	  --report $(CROSSINGS_BUILD)/top.md

# Run by make full on every routed seed
crossings-full:
	@status=0; for seed in $(PNR_SEEDS); do \
	  echo "crossings: seed $$seed"; \
	  $(MAKE) --no-print-directory check-crossings CROSSINGS_SEED=$$seed \
	    CROSSINGS_BUILD=$(CROSSINGS_BUILD)/seed-$$seed || status=1; \
	done; exit $$status

# Place and route the synthesized top as make pnr does, also writing the routed netlist
# and its delays. Timing failure within a clock is left to make pnr, so that the
# crossings of a design that misses timing can still be measured.
pnr-crossings:
	@test -f $(BUILD)/flow/fic_top.json || { echo "pnr-crossings: run make synth first"; exit 1; }
	@mkdir -p $(CROSSINGS_BUILD)/seed-$(CROSSINGS_SEED)
	nextpnr-ecp5 $(CROSSINGS_DEVICE) --json $(BUILD)/flow/fic_top.json --lpf constraints/fic_top.lpf \
	  --placer static --pre-place constraints/bram_floorplan.py --seed $(CROSSINGS_SEED) --timing-allow-fail \
	  --write $(CROSSINGS_BUILD)/seed-$(CROSSINGS_SEED)/routed.json \
	  --sdf $(CROSSINGS_BUILD)/seed-$(CROSSINGS_SEED)/routed.sdf \
	  --report $(CROSSINGS_BUILD)/seed-$(CROSSINGS_SEED)/report.json \
	  --log $(CROSSINGS_BUILD)/seed-$(CROSSINGS_SEED)/pnr.log > /dev/null 2>&1 \
	  || { tail -20 $(CROSSINGS_BUILD)/seed-$(CROSSINGS_SEED)/pnr.log; exit 1; }
	@grep "Max frequency for clock" $(CROSSINGS_BUILD)/seed-$(CROSSINGS_SEED)/pnr.log | tail -9

# Units out of context: link fabric, egress bridge, and the SRAM wrapper on its pins
CROSSINGS_OOC := $(CROSSINGS_BUILD)/ooc

CROSSINGS_LINK_RTL := rtl/core/fic_pkg.sv rtl/shell/link/fic_link_pkg.sv \
  rtl/shell/common/fic_dual_clock_ram.sv rtl/shell/link/fic_link_reset_sync.sv \
  rtl/shell/link/fic_bit_sync.sv rtl/shell/link/fic_link_align.sv rtl/shell/link/fic_link_decode.sv \
  rtl/shell/link/fic_link_fifo.sv rtl/shell/link/fic_link_credit.sv rtl/shell/link/fic_link_fabric.sv
CROSSINGS_BRIDGE_RTL := rtl/shell/common/fic_registered_dual_clock_ram.sv rtl/shell/egress/fic_egress_bridge.sv
CROSSINGS_SRAM_RTL := rtl/core/fic_pkg.sv rtl/shell/sram/fic_sram_sequencer.sv rtl/shell/sram/fic_sram_io.sv \
  rtl/shell/sram/fic_sram_wrapper.sv rtl/shell/clocks/fic_reset_sync.sv rtl/shell/clocks/fic_core_pll.sv \
  tb/unit/sram/timing/sram_timing_top.sv

# I/O register models as make ooc-sram finds them, black-boxed for synthesis
CROSSINGS_SRAM_CELLS := ODDRX1F EHXPLLL OFS1P3DX OFS1P3BX IFS1P3DX BB
CROSSINGS_SRAM_MODELS := $(foreach cell,$(CROSSINGS_SRAM_CELLS),\
  $(firstword $(wildcard tb/primitives/$(cell).sv) tb/unit/sram/primitives/$(cell).sv))

$(CROSSINGS_OOC)/link/synth.json: $(CROSSINGS_LINK_RTL)
	@mkdir -p $(@D)
	@echo "ooc-crossings: synthesizing fic_link_fabric"
	yosys -q -l $(@D)/synth.log -p "read_slang $^ --top fic_link_fabric; \
	  synth_ecp5 -nowidelut -top fic_link_fabric -json $@"

$(CROSSINGS_OOC)/bridge/synth.json: $(CROSSINGS_BRIDGE_RTL)
	@mkdir -p $(@D)
	@echo "ooc-crossings: synthesizing fic_egress_bridge"
	yosys -q -l $(@D)/synth.log -p "read_slang $(ECP5_CELLS) $^ --top fic_egress_bridge; \
	  synth_ecp5 -nowidelut -top fic_egress_bridge -json $@"

$(CROSSINGS_OOC)/sram/synth.json: $(CROSSINGS_SRAM_RTL) $(CROSSINGS_SRAM_MODELS)
	@mkdir -p $(@D)
	@echo "ooc-crossings: synthesizing the SRAM wrapper with the core PLL"
	yosys -q -l $(@D)/synth.log -p "read_slang $^ --top sram_timing_top \
	  $(foreach cell,$(CROSSINGS_SRAM_CELLS),--blackboxed-module $(cell)); \
	  synth_ecp5 -nowidelut -top sram_timing_top -json $@"

# Clock each out-of-context unit at its own rates
$(CROSSINGS_OOC)/link/clocks.py:
	@mkdir -p $(@D)
	printf 'ctx.addClock("link_clk", 150)\nctx.addClock("core_clk", 50)\n' > $@

$(CROSSINGS_OOC)/bridge/clocks.py:
	@mkdir -p $(@D)
	printf 'ctx.addClock("ethernet_clk", 125)\nctx.addClock("core_clk", 50)\n' > $@

$(CROSSINGS_OOC)/%/routed.sdf: $(CROSSINGS_OOC)/%/synth.json $(CROSSINGS_OOC)/%/clocks.py
	@echo "ooc-crossings: placing and routing $* out of context"
	nextpnr-ecp5 $(CROSSINGS_DEVICE) --out-of-context --pre-pack $(@D)/clocks.py --json $< \
	  --write $(@D)/routed.json --sdf $@.tmp --log $(@D)/pnr.log > /dev/null 2>&1 \
	  || { tail -20 $(@D)/pnr.log; exit 1; }
	mv $@.tmp $@

# The SRAM I/O registers need package pins, so the wrapper is placed on the plan's banks
$(CROSSINGS_OOC)/sram/routed.sdf: $(CROSSINGS_OOC)/sram/synth.json tb/unit/sram/timing/sram_timing_top.lpf
	@echo "ooc-crossings: placing and routing the SRAM wrapper on its pins"
	nextpnr-ecp5 $(CROSSINGS_DEVICE) --lpf tb/unit/sram/timing/sram_timing_top.lpf --json $< \
	  --write $(@D)/routed.json --sdf $@.tmp --log $(@D)/pnr.log > /dev/null 2>&1 \
	  || { tail -20 $(@D)/pnr.log; exit 1; }
	mv $@.tmp $@

ooc-crossings: $(foreach unit,link bridge sram,$(CROSSINGS_OOC)/$(unit)/routed.sdf)
	@passed=0; failed=0; \
	for unit in link bridge sram; do \
	  echo "ooc-crossings: checking $$unit"; \
	  if $(CROSSINGS_CHECK) --list $(CROSSINGS_LIST) --scope $$unit --netlist $(CROSSINGS_OOC)/$$unit/routed.json \
	       --sdf $(CROSSINGS_OOC)/$$unit/routed.sdf --report $(CROSSINGS_OOC)/$$unit.md; then \
	    passed=$$((passed + 1)); \
	  else \
	    failed=$$((failed + 1)); echo "ooc-crossings: $$unit FAILED"; \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; test $$failed -eq 0

# Each bad list, and a link FIFO whose Gray bus passes through logic, must fail the check (a
# list that the check refuses exits 2, a crossing that fails exits 1)
CROSSINGS_PLANT := $(CROSSINGS_OOC)/planted

$(CROSSINGS_PLANT)/fic_link_fifo.sv: rtl/shell/link/fic_link_fifo.sv
	@mkdir -p $(@D)
	sed 's/\.async_in (write_cells_gray)/.async_in (write_cells_gray ^ write_cells)/' $< > $@
	@! cmp -s $< $@ || { echo "selftest-crossings: planted bug not applied"; exit 1; }

$(CROSSINGS_PLANT)/synth.json: $(filter-out rtl/shell/link/fic_link_fifo.sv,$(CROSSINGS_LINK_RTL)) \
    $(CROSSINGS_PLANT)/fic_link_fifo.sv
	@echo "selftest-crossings: synthesizing the link fabric with logic on the write count"
	yosys -q -l $(@D)/synth.log -p "read_slang $^ --top fic_link_fabric; \
	  synth_ecp5 -nowidelut -top fic_link_fabric -json $@"

$(CROSSINGS_PLANT)/clocks.py: $(CROSSINGS_OOC)/link/clocks.py
	cp $< $@

# Two small designs for reset crossings: an X reset seen through a Y synchronizer must pass, and
# an X reset asserted into a Y chain whose output gates Y data must fail on its reset tree
CROSSINGS_RESET_TREE := $(CROSSINGS_OOC)/reset_tree

$(CROSSINGS_RESET_TREE)/plant%/synth.json: tests/cases/crossings_reset_tree.sv
	@mkdir -p $(@D)
	@echo "selftest-crossings: synthesizing the reset tree case, plant $*"
	yosys -q -l $(@D)/synth.log -p "read_slang -G PLANT=$* $< --top crossings_reset_tree; \
	  synth_ecp5 -nowidelut -top crossings_reset_tree -json $@"

$(CROSSINGS_RESET_TREE)/plant%/clocks.py:
	@mkdir -p $(@D)
	printf 'ctx.addClock("x_clk", 100)\nctx.addClock("y_clk", 50)\n' > $@

selftest-crossings: $(CROSSINGS_OOC)/link/routed.sdf $(CROSSINGS_PLANT)/routed.sdf \
    $(CROSSINGS_RESET_TREE)/plant0/routed.sdf $(CROSSINGS_RESET_TREE)/plant1/routed.sdf
	@passed=0; failed=0; \
	echo "selftest-crossings: reset seen through a synchronizer must pass"; \
	if $(CROSSINGS_CHECK) --list tests/cases/crossings_reset_tree.txt --scope synchronized \
	    --netlist $(CROSSINGS_RESET_TREE)/plant0/routed.json --sdf $(CROSSINGS_RESET_TREE)/plant0/routed.sdf \
	    > $(CROSSINGS_OOC)/selftest.log 2>&1; then passed=$$((passed + 1)); \
	else failed=$$((failed + 1)); grep -E "FAIL|cannot run" $(CROSSINGS_OOC)/selftest.log | cut -c1-240; fi; \
	echo "selftest-crossings: reset asserted into another clock's data must fail"; \
	$(CROSSINGS_CHECK) --list tests/cases/crossings_reset_tree.txt --scope planted \
	  --netlist $(CROSSINGS_RESET_TREE)/plant1/routed.json --sdf $(CROSSINGS_RESET_TREE)/plant1/routed.sdf \
	  > $(CROSSINGS_OOC)/selftest.log 2>&1; status=$$?; \
	grep -E "FAIL|cannot run" $(CROSSINGS_OOC)/selftest.log | cut -c1-240; \
	if [ $$status -eq 1 ] && grep -q "asynchronous reset reaches" $(CROSSINGS_OOC)/selftest.log; \
	then passed=$$((passed + 1)); \
	else failed=$$((failed + 1)); echo "selftest-crossings: planted reset tree was not caught (exit $$status)"; fi; \
	for bad in $(sort $(wildcard tests/cases/crossings_bad_*.txt)) planted; do \
	  if [ $$bad = planted ]; then list=$(CROSSINGS_LIST); design=$(CROSSINGS_PLANT); \
	  else list=$$bad; design=$(CROSSINGS_OOC)/link; fi; \
	  echo "selftest-crossings: $$bad must fail"; \
	  $(CROSSINGS_CHECK) --list $$list --scope link --netlist $$design/routed.json --sdf $$design/routed.sdf \
	    > $(CROSSINGS_OOC)/selftest.log 2>&1; status=$$?; \
	  grep -E "FAIL|cannot run" $(CROSSINGS_OOC)/selftest.log | cut -c1-240; \
	  if [ $$status -eq 1 ] || [ $$status -eq 2 ]; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "selftest-crossings: $$bad was not caught (exit $$status)"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; test $$failed -eq 0
