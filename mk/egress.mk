# Egress scheduler, registers, trace, link supervisor and core top

EGRESS_RTL   := rtl/core/fic_pkg.sv rtl/macro/model/fic_ram_1r1w.sv rtl/core/fic_egress.sv \
                rtl/core/fic_drop_counters.sv
EGRESS_UNITS := rtl/core/fic_egress.sv rtl/core/fic_regs.sv rtl/core/fic_trace.sv rtl/core/fic_drop_counters.sv \
                rtl/core/fic_link_supervisor.sv
CORE_RTL     := rtl/core/fic_pkg.sv rtl/macro/model/fic_ram_1r1w.sv \
                $(filter-out rtl/core/fic_pkg.sv,$(sort $(wildcard rtl/core/*.sv)))
EGRESS_TB    := tb/unit/egress/tb_egress.sv
EGRESS_LINT  := tb/unit/egress/lint.vlt
EGRESS_BUILD := $(BUILD)/egress

.PHONY: test-egress lint-egress lint-core ooc-egress
test: test-egress
lint: lint-egress

lint-egress:
	@echo "egress: verilator lint of each unit"
	@for top in fic_egress fic_regs fic_trace fic_link_supervisor fic_drop_counters; do \
	  echo "egress: lint $$top"; \
	  verilator --lint-only -Wall $(EGRESS_LINT) rtl/core/fic_pkg.sv rtl/macro/model/fic_ram_1r1w.sv \
	    $(EGRESS_UNITS) --top-module $$top || exit 1; \
	done
	@echo "egress: yosys read_slang"
	@mkdir -p $(EGRESS_BUILD)
	yosys -q -l $(EGRESS_BUILD)/parse.log -p "read_slang --unroll-limit=1000000 \
	  rtl/core/fic_pkg.sv rtl/macro/model/fic_ram_1r1w.sv $(EGRESS_UNITS) --top fic_egress --top fic_regs --top fic_trace --top fic_link_supervisor --top fic_drop_counters"

lint-core:
	@echo "core: verilator lint of fic_core with every core file"
	verilator --lint-only -Wall $(EGRESS_LINT) $(CORE_RTL) --top-module fic_core
	@echo "core: yosys read_slang"
	@mkdir -p $(EGRESS_BUILD)
	yosys -q -l $(EGRESS_BUILD)/parse-core.log -p "read_slang --unroll-limit=1000000 $(CORE_RTL) --top fic_core"

$(EGRESS_BUILD)/sim/Vtb_egress: $(EGRESS_RTL) $(EGRESS_TB)
	@mkdir -p $(EGRESS_BUILD)/sim
	verilator --binary --timing -j 0 -Wno-fatal -Wno-lint -Wno-style \
	  --top-module tb_egress -Mdir $(EGRESS_BUILD)/sim -o Vtb_egress \
	  $(EGRESS_RTL) $(EGRESS_TB) > $(EGRESS_BUILD)/sim_build.log 2>&1 \
	  || (tail -40 $(EGRESS_BUILD)/sim_build.log; echo "0 passed, 1 failed"; exit 1)

test-egress: $(EGRESS_BUILD)/sim/Vtb_egress
	@echo "egress: smoke test"
	@rm -f $(EGRESS_BUILD)/test.status
	{ $(EGRESS_BUILD)/sim/Vtb_egress; echo $$? > $(EGRESS_BUILD)/test.status; } | tee $(EGRESS_BUILD)/test.log
	@grep -Eq '^[0-9]+ passed, [0-9]+ failed$$' $(EGRESS_BUILD)/test.log \
	  || { echo "0 passed, 1 failed"; exit 1; }
	@test "$$(cat $(EGRESS_BUILD)/test.status)" = 0 \
	  && grep -Eq '^[0-9]+ passed, 0 failed$$' $(EGRESS_BUILD)/test.log

# Time each unit alone: synthesis, then out-of-context place and route at 67 MHz.
OOC_UNITS := fic_egress fic_regs fic_trace fic_link_supervisor fic_drop_counters
OOC_RTL   := rtl/core/fic_pkg.sv rtl/macro/fpga/fic_ram_1r1w.sv $(EGRESS_UNITS)
OOC_CELLS := $(shell yosys-config --datdir 2>/dev/null)/lattice/cells_bb_ecp5.v scripts/ecp5_blackboxes.sv

.SECONDARY: $(foreach unit,$(OOC_UNITS),$(EGRESS_BUILD)/ooc/$(unit).synth.json)

ooc-egress: $(foreach unit,$(OOC_UNITS),$(EGRESS_BUILD)/ooc/$(unit).report.json)
	@for unit in $(OOC_UNITS); do \
	  echo "egress: $$unit"; \
	  grep -E "TRELLIS_COMB:|TRELLIS_FF:|DP16KD:" $(EGRESS_BUILD)/ooc/$$unit.pnr.log; \
	  grep "Max frequency for clock" $(EGRESS_BUILD)/ooc/$$unit.pnr.log | tail -1; \
	done

$(EGRESS_BUILD)/ooc/%.synth.json: $(OOC_RTL)
	@mkdir -p $(EGRESS_BUILD)/ooc
	@echo "egress: synthesize $*"
	yosys -q -l $(EGRESS_BUILD)/ooc/$*.synth.log -p "read_slang --unroll-limit=1000000 -D SYNTHESIS \
	  $(OOC_CELLS) $(OOC_RTL) --top $*; synth_ecp5 -nowidelut -top $* -json $@"

$(EGRESS_BUILD)/ooc/%.report.json: $(EGRESS_BUILD)/ooc/%.synth.json
	@echo "egress: place and route $*"
	nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --freq 67 \
	  --json $< --report $@ -l $(EGRESS_BUILD)/ooc/$*.pnr.log > /dev/null 2>&1 \
	  || { tail -20 $(EGRESS_BUILD)/ooc/$*.pnr.log; exit 1; }

CONTROL_RTL := rtl/core/fic_pkg.sv rtl/macro/model/fic_ram_1r1w.sv rtl/core/fic_regs.sv \
               rtl/core/fic_trace.sv rtl/core/fic_link_supervisor.sv
CONTROL_TB  := tb/unit/egress/tb_control.sv

.PHONY: test-egress-control
test: test-egress-control

$(EGRESS_BUILD)/control/Vtb_control: $(CONTROL_RTL) $(CONTROL_TB)
	@mkdir -p $(EGRESS_BUILD)/control
	verilator --binary --timing -j 0 -Wno-fatal -Wno-lint -Wno-style \
	  --top-module tb_control -Mdir $(EGRESS_BUILD)/control -o Vtb_control \
	  $(CONTROL_RTL) $(CONTROL_TB) > $(EGRESS_BUILD)/control_build.log 2>&1 \
	  || (tail -40 $(EGRESS_BUILD)/control_build.log; echo "0 passed, 1 failed"; exit 1)

test-egress-control: $(EGRESS_BUILD)/control/Vtb_control
	@echo "egress: registers, trace and link supervisor smoke test"
	@rm -f $(EGRESS_BUILD)/control.status
	{ $(EGRESS_BUILD)/control/Vtb_control; echo $$? > $(EGRESS_BUILD)/control.status; } \
	  | tee $(EGRESS_BUILD)/control.log
	@grep -Eq '^[0-9]+ passed, [0-9]+ failed$$' $(EGRESS_BUILD)/control.log \
	  || { echo "0 passed, 1 failed"; exit 1; }
	@test "$$(cat $(EGRESS_BUILD)/control.status)" = 0 \
	  && grep -Eq '^[0-9]+ passed, 0 failed$$' $(EGRESS_BUILD)/control.log

# Plant a bug in a copy of the scheduler (source counts never released) and require the smoke test to fail.
.PHONY: selftest-egress
selftest-egress:
	@mkdir -p $(EGRESS_BUILD)/planted
	sed 's/s2_new_entry.frames = s2_entry.frames - 1.b1;/s2_new_entry.frames = s2_entry.frames;/' \
	  rtl/core/fic_egress.sv > $(EGRESS_BUILD)/planted/fic_egress.sv
	@! cmp -s rtl/core/fic_egress.sv $(EGRESS_BUILD)/planted/fic_egress.sv || { echo "planted bug not applied"; exit 1; }
	verilator --binary --timing -j 0 -Wno-fatal -Wno-lint -Wno-style \
	  --top-module tb_egress -Mdir $(EGRESS_BUILD)/planted/sim -o Vtb_egress \
	  rtl/core/fic_pkg.sv rtl/macro/model/fic_ram_1r1w.sv $(EGRESS_BUILD)/planted/fic_egress.sv \
	  rtl/core/fic_drop_counters.sv $(EGRESS_TB) \
	  > $(EGRESS_BUILD)/planted/build.log 2>&1
	@if $(EGRESS_BUILD)/planted/sim/Vtb_egress > $(EGRESS_BUILD)/planted/test.log 2>&1; then \
	  echo "egress: planted bug was not caught"; echo "0 passed, 1 failed"; exit 1; \
	else grep -E '^(FAIL|[0-9]+ passed)' $(EGRESS_BUILD)/planted/test.log; \
	  echo "egress: planted bug caught"; fi

CORE_TB := tb/unit/egress/tb_core.sv

.PHONY: test-egress-core
test: test-egress-core

$(EGRESS_BUILD)/core/Vtb_core: $(CORE_RTL) rtl/macro/model/fic_t2_macro.sv $(CORE_TB)
	@mkdir -p $(EGRESS_BUILD)/core
	verilator --binary --timing -j 0 -Wno-fatal -Wno-lint -Wno-style \
	  --top-module tb_core -Mdir $(EGRESS_BUILD)/core -o Vtb_core \
	  $(CORE_RTL) rtl/macro/model/fic_t2_macro.sv $(CORE_TB) > $(EGRESS_BUILD)/core_build.log 2>&1 \
	  || (tail -40 $(EGRESS_BUILD)/core_build.log; echo "0 passed, 1 failed"; exit 1)

test-egress-core: $(EGRESS_BUILD)/core/Vtb_core
	@echo "egress: core top smoke test, then core resets with a tier-2 read in flight"
	@rm -f $(EGRESS_BUILD)/core.status
	{ $(EGRESS_BUILD)/core/Vtb_core; echo $$? > $(EGRESS_BUILD)/core.status; } | tee $(EGRESS_BUILD)/core.log
	@grep -Eq '^[0-9]+ passed, [0-9]+ failed$$' $(EGRESS_BUILD)/core.log \
	  || { echo "0 passed, 1 failed"; exit 1; }
	@test "$$(cat $(EGRESS_BUILD)/core.status)" = 0 \
	  && grep -Eq '^[0-9]+ passed, 0 failed$$' $(EGRESS_BUILD)/core.log

DROP_COUNTERS_RTL := rtl/core/fic_pkg.sv rtl/macro/model/fic_ram_1r1w.sv rtl/core/fic_drop_counters.sv
DROP_COUNTERS_TB  := tb/unit/egress/tb_drop_counters.sv

.PHONY: test-drop-counters
test: test-drop-counters

$(EGRESS_BUILD)/drop_counters/Vtb_drop_counters: $(DROP_COUNTERS_RTL) $(DROP_COUNTERS_TB)
	@mkdir -p $(EGRESS_BUILD)/drop_counters
	verilator --binary --timing -j 0 -Wno-fatal -Wno-lint -Wno-style \
	  --top-module tb_drop_counters -Mdir $(EGRESS_BUILD)/drop_counters -o Vtb_drop_counters \
	  $(DROP_COUNTERS_RTL) $(DROP_COUNTERS_TB) > $(EGRESS_BUILD)/drop_counters_build.log 2>&1 \
	  || (tail -40 $(EGRESS_BUILD)/drop_counters_build.log; echo "0 passed, 1 failed"; exit 1)

test-drop-counters: $(EGRESS_BUILD)/drop_counters/Vtb_drop_counters
	@echo "egress: per-priority drop counters at the highest event rates"
	@rm -f $(EGRESS_BUILD)/drop_counters.status
	{ $(EGRESS_BUILD)/drop_counters/Vtb_drop_counters; echo $$? > $(EGRESS_BUILD)/drop_counters.status; } \
	  | tee $(EGRESS_BUILD)/drop_counters.log
	@grep -Eq '^[0-9]+ passed, [0-9]+ failed$$' $(EGRESS_BUILD)/drop_counters.log \
	  || { echo "0 passed, 1 failed"; exit 1; }
	@test "$$(cat $(EGRESS_BUILD)/drop_counters.status)" = 0 \
	  && grep -Eq '^[0-9]+ passed, 0 failed$$' $(EGRESS_BUILD)/drop_counters.log

TRACE_RTL := rtl/core/fic_pkg.sv rtl/macro/model/fic_ram_1r1w.sv rtl/core/fic_trace.sv
TRACE_TB  := tb/unit/egress/tb_trace.sv

.PHONY: test-trace
test: test-trace

$(EGRESS_BUILD)/trace/Vtb_trace: $(TRACE_RTL) $(TRACE_TB)
	@mkdir -p $(EGRESS_BUILD)/trace
	verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
	  --top-module tb_trace -Mdir $(EGRESS_BUILD)/trace -o Vtb_trace \
	  $(TRACE_RTL) $(TRACE_TB) > $(EGRESS_BUILD)/trace_build.log 2>&1 \
	  || (tail -40 $(EGRESS_BUILD)/trace_build.log; echo "0 passed, 1 failed"; exit 1)

test-trace: $(EGRESS_BUILD)/trace/Vtb_trace
	@echo "egress: trace triggers, POST count, sweep, wrap and loss markers"
	@rm -f $(EGRESS_BUILD)/trace.status
	{ $(EGRESS_BUILD)/trace/Vtb_trace; echo $$? > $(EGRESS_BUILD)/trace.status; } | tee $(EGRESS_BUILD)/trace.log
	@grep -Eq '^[0-9]+ passed, [0-9]+ failed$$' $(EGRESS_BUILD)/trace.log \
	  || { echo "0 passed, 1 failed"; exit 1; }
	@test "$$(cat $(EGRESS_BUILD)/trace.status)" = 0 \
	  && grep -Eq '^[0-9]+ passed, 0 failed$$' $(EGRESS_BUILD)/trace.log
