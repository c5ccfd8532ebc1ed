# Fabric link receiver: lint, unit test and out-of-context timing

LINK_BUILD := $(BUILD)/link
LINK_PRIMITIVES := tb/primitives/ECLKSYNCB.sv tb/primitives/CLKDIVF.sv \
  tb/primitives/IDDRX2F.sv tb/primitives/ODDRX1F.sv
LINK_RTL := rtl/core/fic_pkg.sv rtl/shell/link/fic_link_pkg.sv \
  rtl/shell/common/fic_dual_clock_ram.sv rtl/shell/link/fic_link_reset_sync.sv \
  rtl/shell/link/fic_bit_sync.sv rtl/shell/link/fic_link_phy.sv \
  rtl/shell/link/fic_link_align.sv rtl/shell/link/fic_link_decode.sv \
  rtl/shell/link/fic_link_fifo.sv rtl/shell/link/fic_link_credit.sv \
  rtl/shell/link/fic_link_fabric.sv rtl/shell/link/fic_link_receiver.sv
LINK_SEED ?= 1

.PHONY: lint-link test-link ooc-link mutants-link
lint: lint-link
test: test-link

lint-link:
	@mkdir -p $(LINK_BUILD)
	@echo "lint-link: verilator -Wall"
	verilator --lint-only -Wall tb/unit/link/link.vlt $(LINK_RTL) $(LINK_PRIMITIVES) \
	  --top-module fic_link_receiver
	@echo "lint-link: yosys read_slang"
	yosys -q -l $(LINK_BUILD)/slang.log -p "read_slang $(LINK_RTL) $(LINK_PRIMITIVES) \
	  --top fic_link_receiver --blackboxed-module IDDRX2F --blackboxed-module CLKDIVF \
	  --blackboxed-module ECLKSYNCB --blackboxed-module ODDRX1F"
	@echo "lint-link: clean"

$(LINK_BUILD)/sim/Vtb_link: $(LINK_RTL) $(LINK_PRIMITIVES) tb/unit/link/tb_link.sv tb/unit/link/link.vlt
	@mkdir -p $(LINK_BUILD)/sim
	verilator --binary --timing --timescale 1ps/1ps -O2 -Wno-fatal -Wno-lint -Wno-style \
	  --Mdir $(LINK_BUILD)/sim --top-module tb_link -o Vtb_link \
	  tb/unit/link/link.vlt $(LINK_RTL) $(LINK_PRIMITIVES) tb/unit/link/tb_link.sv > $(LINK_BUILD)/sim_build.log

test-link: $(LINK_BUILD)/sim/Vtb_link
	$(LINK_BUILD)/sim/Vtb_link +seed=$(LINK_SEED) | tee $(LINK_BUILD)/test.log
	@grep -q "^[0-9]* passed, 0 failed" $(LINK_BUILD)/test.log

# Time the fabric logic alone. The IDDRX2F cells need package pins, which
# nextpnr does not give an out-of-context design, so the I/O wrapper is left out.
# The 200 MHz goal may fail, but the link clock must reach 150 MHz and the core clock 50 MHz.
# OOC_LINK_SEED=N passes --seed N to nextpnr; left empty, nextpnr uses its default seed.
OOC_LINK_SEED ?=
ooc-link:
	@mkdir -p $(LINK_BUILD)
	@echo "ooc-link: synthesizing fic_link_fabric"
	yosys -q -l $(LINK_BUILD)/ooc_synth.log -p "read_slang $(LINK_RTL) --top fic_link_fabric; \
	  synth_ecp5 -nowidelut -top fic_link_fabric -json $(LINK_BUILD)/ooc.json"
	@rm -f $(LINK_BUILD)/ooc_pnr.log $(LINK_BUILD)/ooc_report.json
	@echo "ooc-link: placing and routing at 200 MHz, seed $(if $(OOC_LINK_SEED),$(OOC_LINK_SEED),default)"
	-nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --freq 200 \
	  $(if $(OOC_LINK_SEED),--seed $(OOC_LINK_SEED)) --json $(LINK_BUILD)/ooc.json --log $(LINK_BUILD)/ooc_pnr.log --report $(LINK_BUILD)/ooc_report.json > /dev/null 2>&1
	@grep -E "TRELLIS_COMB:|TRELLIS_FF:|DP16KD:" $(LINK_BUILD)/ooc_pnr.log | tail -3
	@grep "Max frequency for clock" $(LINK_BUILD)/ooc_pnr.log | tail -2
	@grep "Max frequency for clock" $(LINK_BUILD)/ooc_pnr.log | tail -2 | awk -F"'" \
	  '{ split($$3, field, " "); fmax[$$2] = field[2] } \
	   END { link = ("link_clk" in fmax) ? fmax["link_clk"] + 0 : 0; core = ("core_clk" in fmax) ? fmax["core_clk"] + 0 : 0; \
	         printf "ooc-link: link_clk %.2f MHz (needs 150), core_clk %.2f MHz (needs 50)\n", link, core; \
	         ok = (link >= 150 && core >= 50); printf "%d passed, %d failed\n", ok, 1 - ok; exit !ok }'

# Each planted bug must make the unit test fail
mutants-link:
	tb/unit/link/run_mutants.sh $(BUILD)
