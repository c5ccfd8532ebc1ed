# FPGA flow: pin plan, synthesis, checks, pack, place and route, bitstream

# Keep Python's bytecode caches out of the source tree
export PYTHONDONTWRITEBYTECODE := 1

FLOW_BUILD := $(BUILD)/flow
PNR_BUILD  := $(BUILD)/pnr
LPF        := constraints/fic_top.lpf
# Block RAM sites of the I/O-side FIFOs, applied before placement
FLOORPLAN  := constraints/bram_floorplan.py
IODB       := /usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json
CELL_TIMING := /usr/local/share/trellis/database/ECP5/timing/speed_8/cells.json

# Packages first, then the core, the FPGA macros and the shell
FLOW_PACKAGES := rtl/core/fic_pkg.sv $(sort $(shell find rtl/shell -name '*_pkg.sv'))
FLOW_SOURCES  := $(FLOW_PACKAGES) \
  $(filter-out $(FLOW_PACKAGES),$(sort $(wildcard rtl/core/*.sv))) \
  $(sort $(wildcard rtl/macro/fpga/*.sv)) \
  $(filter-out $(FLOW_PACKAGES),$(sort $(shell find rtl/shell -name '*.sv')))

# Cell black boxes for read_slang. The library has no DP16KD black box, so the project keeps one.
YOSYS_DATDIR := $(shell yosys-config --datdir 2>/dev/null)
ECP5_CELLS   := $(YOSYS_DATDIR)/lattice/cells_bb_ecp5.v scripts/ecp5_blackboxes.sv
SLANG_FPGA   := -D SYNTHESIS --unroll-limit=1000000

YOSYS_VERSION   := $(shell yosys -V 2>/dev/null)
NEXTPNR_VERSION := $(shell nextpnr-ecp5 --version 2>&1 | head -1 | tr -d '"')

NEXTPNR_DEVICE := --85k --package CABGA554 --speed 8
PNR_SEED       ?= 1
PNR_SEEDS      := $(PNR_SEED) 2 3 4
PNR_RECORD     ?= runs/flow-pnr


.PHONY: pinplan pinplan-check synth synth-checks check-bram check-clocks pack pnr pnr-seeds \
        pnr-timing-allow-fail bitstream test-macro test-hold-report flow-force full
test: test-macro test-hold-report

flow-force:

# Write a stamp holding the hash of the named files and settings. Its date changes only with
# its content, so a stage reruns when an input's content changes and never for a new date alone.
define content_stamp
	@mkdir -p $(dir $@)
	@{ printf '%s\n' $(2); sha256sum $(1); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "flow: inputs of $@ changed"; fi
endef

# Pin plan
pinplan:
	python3 scripts/pinplan.py --iodb $(IODB)

pinplan-check:
	@mkdir -p $(FLOW_BUILD)/pinplan
	@echo "pinplan-check: regenerating the pin plan"
	python3 scripts/pinplan.py --iodb $(IODB) --lpf $(FLOW_BUILD)/pinplan/fic_top.lpf \
	  --doc $(FLOW_BUILD)/pinplan/pinplan.rst
	@python3 scripts/flow_selftest.py pinplan --build $(FLOW_BUILD)/pinplan --iodb $(IODB) --lpf $(LPF)

# Synthesis
$(FLOW_BUILD)/synth.stamp: flow-force
	$(call content_stamp,$(FLOW_SOURCES) $(ECP5_CELLS),"$(YOSYS_VERSION)" "$(SLANG_FPGA)" synth_ecp5-nowidelut)

$(FLOW_BUILD)/fic_top.json: $(FLOW_BUILD)/synth.stamp
	@echo "synth: yosys on $(words $(FLOW_SOURCES)) files"
	yosys -q -l $(FLOW_BUILD)/synth.log -p "read_slang $(SLANG_FPGA) $(ECP5_CELLS) $(FLOW_SOURCES) \
	  --top fic_top; synth_ecp5 -nowidelut -top fic_top -json $@.tmp"
	mv $@.tmp $@
	python3 scripts/utilization.py $@ --lpf $(LPF) | tee $(FLOW_BUILD)/utilization.txt

synth: $(FLOW_BUILD)/fic_top.json

# Checks on the synthesized netlist
check-bram: $(FLOW_BUILD)/fic_top.json
	python3 scripts/check_bram_map.py --json $< --table scripts/bram_map.txt

check-clocks: $(FLOW_BUILD)/fic_top.json
	python3 scripts/check_clocks.py --json $<

synth-checks: $(FLOW_BUILD)/fic_top.json
	@python3 scripts/flow_selftest.py netlist --build $(FLOW_BUILD)/selftest --json $< \
	  --table scripts/bram_map.txt

# Pack
$(FLOW_BUILD)/pack.stamp: $(FLOW_BUILD)/fic_top.json flow-force
	$(call content_stamp,$(FLOW_BUILD)/fic_top.json $(LPF),"$(NEXTPNR_VERSION)" "$(NEXTPNR_DEVICE)")

$(FLOW_BUILD)/pack.log: $(FLOW_BUILD)/pack.stamp
	@echo "pack: nextpnr-ecp5 --pack-only"
	nextpnr-ecp5 $(NEXTPNR_DEVICE) --json $(FLOW_BUILD)/fic_top.json --lpf $(LPF) --pack-only \
	  --write $(FLOW_BUILD)/packed.json.tmp \
	  --log $@.tmp > /dev/null 2>&1 || { grep -E "^(ERROR|Warning)" $@.tmp | tail -20; exit 1; }
	mv $(FLOW_BUILD)/packed.json.tmp $(FLOW_BUILD)/packed.json
	mv $@.tmp $@
	@grep -E "^Info:[[:space:]]+(TRELLIS_COMB|TRELLIS_FF|TRELLIS_IO|DP16KD|EHXPLLL|MULT18X18D):" $@

pack: $(FLOW_BUILD)/pack.log

# Place and route, one directory per seed. The per-seed files are kept, or make would delete
# them as intermediate files and run the seed again next time.
.PRECIOUS: $(PNR_BUILD)/seed-%/pnr.stamp $(PNR_BUILD)/seed-%/fic_top.config

$(PNR_BUILD)/seed-%/pnr.stamp: $(FLOW_BUILD)/fic_top.json flow-force
	$(call content_stamp,$(FLOW_BUILD)/fic_top.json $(LPF) $(FLOORPLAN),"$(NEXTPNR_VERSION)" "$(NEXTPNR_DEVICE)" static seed-$*)

# A seed whose router has not converged after PNR_MINUTES is stopped and fails. A routable seed
# takes under 45 minutes on a loaded machine; router1 never gives up on its own.
PNR_MINUTES ?= 90

$(PNR_BUILD)/seed-%/fic_top.config: $(PNR_BUILD)/seed-%/pnr.stamp
	@echo "pnr: seed $*"
	rm -f $(@D)/report.json $(@D)/pnr.log $(@D)/hold.json $(@D)/routed.json $(@D)/routed.sdf $@
	timeout $(PNR_MINUTES)m nextpnr-ecp5 $(NEXTPNR_DEVICE) --json $(FLOW_BUILD)/fic_top.json --lpf $(LPF) \
	  --placer static --pre-place $(FLOORPLAN) --seed $* --report $(@D)/report.json --detailed-timing-report \
	  --write $(@D)/routed.json --sdf $(@D)/routed.sdf \
	  --log $(@D)/pnr.log --textcfg $@.tmp > /dev/null 2>&1; status=$$?; \
	  if [ $$status -eq 124 ]; then \
	    echo "pnr: seed $* stopped after $(PNR_MINUTES) min, $$(grep -E '^Info: +[0-9]+ \|' $(@D)/pnr.log | tail -1 | awk -F'|' '{print $$4+0}') arcs left to route"; \
	    echo "pnr: seed $* stopped after $(PNR_MINUTES) min, router not converged" >> $(@D)/pnr.log; exit 1; \
	  elif [ $$status -ne 0 ]; then grep -E "^ERROR" $(@D)/pnr.log | tail -5; exit 1; fi
	mv $@.tmp $@

# Hold per clock from the routed netlist and SDF. The results are kept when hold fails, so that
# the record shows the failing figures.
$(PNR_BUILD)/seed-%/hold.json: $(PNR_BUILD)/seed-%/fic_top.config scripts/hold_report.py $(CELL_TIMING)
	@echo "hold: seed $*"
	rm -f $@ $@.tmp
	python3 scripts/hold_report.py $(@D) --timing-database $(CELL_TIMING) --json $@.tmp; \
	  status=$$?; if [ -f $@.tmp ]; then mv $@.tmp $@; fi; exit $$status

test-hold-report:
	python3 scripts/flow_selftest.py hold --build $(FLOW_BUILD)/hold-selftest --cases tests/cases

# Extract the figures whether or not the seed met timing, then fail if it did not
pnr: $(FLOW_BUILD)/fic_top.json
	-$(MAKE) --no-print-directory $(PNR_BUILD)/seed-$(PNR_SEED)/hold.json
	python3 scripts/pnr_report.py --output $(PNR_RECORD).md --seed $(PNR_SEED) \
	  $(PNR_BUILD)/seed-$(PNR_SEED)

# Run the four seeds side by side. A failing seed is reported, and the rule is applied afterwards.
pnr-seeds: $(FLOW_BUILD)/fic_top.json
	-$(MAKE) --no-print-directory -k -j4 $(foreach seed,$(PNR_SEEDS),$(PNR_BUILD)/seed-$(seed)/hold.json)
	python3 scripts/pnr_report.py --output $(PNR_RECORD)-seeds.md --seed $(PNR_SEED) --require-one-other \
	  $(foreach seed,$(PNR_SEEDS),$(PNR_BUILD)/seed-$(seed))

# A first run only, never a release result. It writes no configuration, so nothing can pack it.
ALLOW_FAIL_BUILD := $(PNR_BUILD)/timing-allow-fail-seed-$(PNR_SEED)

pnr-timing-allow-fail: $(FLOW_BUILD)/fic_top.json
	@mkdir -p $(ALLOW_FAIL_BUILD)
	nextpnr-ecp5 $(NEXTPNR_DEVICE) --json $(FLOW_BUILD)/fic_top.json --lpf $(LPF) \
	  --placer static --pre-place $(FLOORPLAN) --seed $(PNR_SEED) --timing-allow-fail \
	  --report $(ALLOW_FAIL_BUILD)/report.json --detailed-timing-report \
	  --log $(ALLOW_FAIL_BUILD)/pnr.log > /dev/null 2>&1
	python3 scripts/pnr_report.py --output $(ALLOW_FAIL_BUILD)/summary.md --seed $(PNR_SEED) \
	  --no-fail $(ALLOW_FAIL_BUILD)

# Bitstream from the committed seed
$(BUILD)/bitstream/bitstream.stamp: $(PNR_BUILD)/seed-$(PNR_SEED)/fic_top.config flow-force
	$(call content_stamp,$(PNR_BUILD)/seed-$(PNR_SEED)/fic_top.config,ecppack-compress)

$(BUILD)/bitstream/fic_top.bit: $(BUILD)/bitstream/bitstream.stamp
	ecppack --compress $(PNR_BUILD)/seed-$(PNR_SEED)/fic_top.config $@.tmp
	mv $@.tmp $@
	@ls -l $@

bitstream: $(BUILD)/bitstream/fic_top.bit

# Memory macro against its behavioral model
MACRO_BUILD := $(BUILD)/macro
MACRO_TB    := tb/unit/macro/macro_pair.sv tb/unit/macro/macro_tb.sv
MACRO_FPGA  := rtl/macro/fpga/fic_ram_1r1w.sv tb/primitives/DP16KD.sv tb/primitives/PDPW16KD.sv

$(MACRO_BUILD)/fic_ram_1r1w_model.sv: rtl/macro/model/fic_ram_1r1w.sv
	@mkdir -p $(@D)
	sed 's/^module fic_ram_1r1w\b/module fic_ram_1r1w_model/' $< > $@

$(MACRO_BUILD)/obj/macro_tb: $(MACRO_BUILD)/fic_ram_1r1w_model.sv $(MACRO_FPGA) $(MACRO_TB)
	@echo "test-macro: building"
	verilator --binary --timing -Wall -j 0 --top-module macro_tb -Mdir $(MACRO_BUILD)/obj -o macro_tb \
	  $^ > $(MACRO_BUILD)/build.log 2>&1 || { tail -30 $(MACRO_BUILD)/build.log; echo "0 passed, 1 failed"; exit 1; }

test-macro: $(MACRO_BUILD)/obj/macro_tb
	$(MACRO_BUILD)/obj/macro_tb | tee $(MACRO_BUILD)/test.log
	@grep -Eq '^[0-9]+ passed, 0 failed$$' $(MACRO_BUILD)/test.log

# Every full-size result from committed files. CI runs first, with synthesis and the
# top-level build. The seeds and the long simulations then run side by side, each set with
# its own cap on simulations, so the machine is not oversubscribed.
FULL_RUNS := $(shell sed -n 's/^\([A-Za-z0-9_-]*-full\):.*/\1/p' mk/*.mk)
FULL_JOBS ?= 4

# Every planted fault of the top-level checks, each of which must be caught
PLANT_TARGETS = $(shell sed -n 's/^\(test-[A-Za-z0-9_-]*-plants\):.*/\1/p' mk/*.mk)

.PHONY: plants full full-pnr full-simulations placement
plants:
	$(MAKE) --no-print-directory -k $(PLANT_TARGETS)

# Placement picture and unit regions of the committed seed
placement:
	python3 scripts/placement_png.py $(PNR_BUILD)/seed-$(PNR_SEED)/routed.json runs/placement-release.png
	python3 scripts/placement_regions.py $(PNR_BUILD)/seed-$(PNR_SEED)/routed.json > $(PNR_BUILD)/regions.txt
	@cat $(PNR_BUILD)/regions.txt

# Seeds, then the checks and I/O figures of each routed seed
full-pnr:
	$(MAKE) --no-print-directory pnr-seeds
	$(MAKE) --no-print-directory -k crossings-full check-host-io-routed io-budget bitstream placement resources

full-simulations:
	$(MAKE) --no-print-directory -k -j$(FULL_JOBS) TOP_JOBS=4 RATES_JOBS=5 COV_JOBS=4 \
	  $(filter-out crossings-full,$(FULL_RUNS)) coverage model formal-full-set search-full-set plants

full:
	bash scripts/install_tools.sh full
	rm -rf $(FLOW_BUILD) $(PNR_BUILD) $(BUILD)/bitstream
	$(MAKE) --no-print-directory ci
	$(MAKE) --no-print-directory -k -j2 full-pnr full-simulations

# Continuous integration
.PHONY: ci
ci:
	bash scripts/ci.sh
