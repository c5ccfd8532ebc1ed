# Egress bridges, MACs and host bridge

BRIDGE_RTL   := rtl/shell/common/fic_registered_dual_clock_ram.sv rtl/shell/egress/fic_egress_bridge.sv \
                rtl/shell/egress/fic_rgmii_transmit.sv rtl/shell/egress/fic_egress_port.sv
HOST_RTL     := rtl/core/fic_pkg.sv rtl/shell/host/fic_host_bridge.sv rtl/shell/host/fic_shell_registers.sv
BRIDGE_CELLS := tb/primitives/ODDRX1F.sv tb/primitives/PDPW16KD.sv
BRIDGE_TB    := $(BRIDGE_CELLS) tb/unit/bridge/rgmii_receiver.sv tb/unit/bridge/bridge_tb.sv
HOST_CELLS   := tb/primitives/BB.sv tb/primitives/DELAYG.sv tb/primitives/IFS1P3DX.sv tb/primitives/OFS1P3BX.sv tb/primitives/OFS1P3DX.sv
HOST_TB      := $(HOST_CELLS) tb/unit/host/usb_fifo_model.sv tb/unit/host/host_tb.sv
BRIDGE_LINT  := tb/unit/bridge/lint.vlt
BRIDGE_BUILD := $(BUILD)/bridge
BRIDGE_SIM   := verilator --binary --timing --timescale 1ns/1ps -j 0 -Wno-fatal -Wno-lint -Wno-style
OOC_SEEDS    := 1 2 3 4

.PHONY: test-bridge test-host lint-bridge ooc-mac
test: test-bridge test-host
lint: lint-bridge

lint-bridge:
	@echo "bridge: verilator lint of fic_egress_port"
	verilator --lint-only -Wall $(BRIDGE_LINT) $(BRIDGE_RTL) $(BRIDGE_CELLS) --top-module fic_egress_port
	@echo "bridge: verilator lint of fic_host_bridge and fic_shell_registers"
	verilator --lint-only -Wall $(BRIDGE_LINT) $(HOST_RTL) $(HOST_CELLS) --top-module fic_host_bridge
	verilator --lint-only -Wall $(BRIDGE_LINT) $(HOST_RTL) --top-module fic_shell_registers
	@echo "bridge: yosys read_slang"
	@mkdir -p $(BRIDGE_BUILD)
	yosys -q -l $(BRIDGE_BUILD)/parse.log -p "read_slang $(ECP5_CELLS) $(HOST_RTL) $(BRIDGE_RTL) --top fic_egress_port --top fic_host_bridge --top fic_shell_registers; \
	  hierarchy -check"

# Simulation builds
$(BRIDGE_BUILD)/sim/bridge_tb: $(BRIDGE_RTL) $(BRIDGE_TB)
	@mkdir -p $(BRIDGE_BUILD)/sim
	$(BRIDGE_SIM) --top-module bridge_tb -Mdir $(BRIDGE_BUILD)/sim -o bridge_tb \
	  $(BRIDGE_RTL) $(BRIDGE_TB) > $(BRIDGE_BUILD)/sim_build.log 2>&1 \
	  || (tail -40 $(BRIDGE_BUILD)/sim_build.log; echo "0 passed, 1 failed"; exit 1)

$(BRIDGE_BUILD)/host/host_tb: $(HOST_RTL) $(HOST_TB)
	@mkdir -p $(BRIDGE_BUILD)/host
	$(BRIDGE_SIM) --top-module host_tb -Mdir $(BRIDGE_BUILD)/host -o host_tb \
	  $(HOST_RTL) $(HOST_TB) > $(BRIDGE_BUILD)/host_build.log 2>&1 \
	  || (tail -40 $(BRIDGE_BUILD)/host_build.log; echo "0 passed, 1 failed"; exit 1)

# Tests
test-bridge: $(BRIDGE_BUILD)/sim/bridge_tb
	@echo "bridge: egress bridge and MAC test"
	@rm -f $(BRIDGE_BUILD)/test.status
	{ $(BRIDGE_BUILD)/sim/bridge_tb +verilator+quiet +seed=$(or $(SEED),1); \
	  echo $$? > $(BRIDGE_BUILD)/test.status; } | tee $(BRIDGE_BUILD)/test.log
	@line=$$(grep -E '^[0-9]+ passed, [0-9]+ failed$$' $(BRIDGE_BUILD)/test.log | tail -1); \
	  if [ -z "$$line" ]; then echo "0 passed, 1 failed"; exit 1; fi; \
	  echo "$$line"; \
	  test "$$(cat $(BRIDGE_BUILD)/test.status)" = 0 && echo "$$line" | grep -q ' 0 failed$$'

test-host: $(BRIDGE_BUILD)/host/host_tb
	@echo "host: host bridge and shell register test"
	@rm -f $(BRIDGE_BUILD)/host.status
	{ $(BRIDGE_BUILD)/host/host_tb +verilator+quiet +seed=$(or $(SEED),1); \
	  echo $$? > $(BRIDGE_BUILD)/host.status; } | tee $(BRIDGE_BUILD)/host.log
	@line=$$(grep -E '^[0-9]+ passed, [0-9]+ failed$$' $(BRIDGE_BUILD)/host.log | tail -1); \
	  if [ -z "$$line" ]; then echo "0 passed, 1 failed"; exit 1; fi; \
	  echo "$$line"; \
	  test "$$(cat $(BRIDGE_BUILD)/host.status)" = 0 && echo "$$line" | grep -q ' 0 failed$$'

# Out-of-context timing of one bridge with its MAC, committed seed first
ooc-mac:
	@mkdir -p $(BRIDGE_BUILD)/ooc
	@echo "ooc-mac: synth_ecp5"
	yosys -q -l $(BRIDGE_BUILD)/ooc/synth.log -p "read_slang $(ECP5_CELLS) \
	  rtl/shell/common/fic_registered_dual_clock_ram.sv rtl/shell/egress/fic_egress_bridge.sv \
	  --top fic_egress_bridge; synth_ecp5 -nowidelut -top fic_egress_bridge -json $(BRIDGE_BUILD)/ooc/mac.json"
	printf 'ctx.addClock("core_clk", 50)\nctx.addClock("ethernet_clk", 167)\n' > $(BRIDGE_BUILD)/ooc/clocks.py
	@echo "ooc-mac: nextpnr-ecp5, seeds $(OOC_SEEDS)"
	@for seed in $(OOC_SEEDS); do \
	  nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --freq 167 \
	    --pre-pack $(BRIDGE_BUILD)/ooc/clocks.py --seed $$seed --json $(BRIDGE_BUILD)/ooc/mac.json \
	    --report $(BRIDGE_BUILD)/ooc/report_$$seed.json --log $(BRIDGE_BUILD)/ooc/pnr_$$seed.log \
	    > /dev/null 2>&1 & \
	done; wait
	python3 tb/unit/bridge/ooc_summary.py $(BRIDGE_BUILD)/ooc $(OOC_SEEDS)
