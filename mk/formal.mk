# Formal runs on the full-set stall, outside CI

FORMAL_BUILD    := $(BUILD)/formal
FORMAL_RTL      := rtl/core/fic_pkg.sv rtl/core/cellbuf_intake.sv rtl/core/context_lookahead.sv \
                   rtl/core/context_tier2.sv
FORMAL_HARNESS  := formal/full_set_harness.sv
FORMAL_READ     := read_slang -D SYNTHESIS -D FORMAL --unroll-limit=1000000
FORMAL_INIT     := prep -top full_set_harness; flatten; opt -full; opt_clean -purge; chformal -lower; \
                   sim -clock clk -resetn rst_n -rstlen 2 -zinit -n 65537 -w full_set_harness
FORMAL_TIMEOUT  ?= 3600
FORMAL_PLANT    := s/else if (|eligible)    decide_victim/else if (|unpinned)    decide_victim/

.PHONY: formal-full-set formal-full-set-proof

# Every start state is the unit after reset and the 65,536-clock initialization sweep, simulated
# once by yosys sim on the netlist and written back as initial values. The simulation stops one
# clock before the unit is ready, so no undriven input has been taken into the state.
$(FORMAL_BUILD)/exact/post_init.il: $(FORMAL_RTL) rtl/macro/model/fic_ram_1r1w.sv rtl/core/fic_context.sv $(FORMAL_HARNESS)
	@mkdir -p $(@D)
	@echo "formal: simulating reset and initialization of the unit"
	yosys -q -p "$(FORMAL_READ) $^ --top full_set_harness; $(FORMAL_INIT); write_rtlil $@" > $(@D)/init.log 2>&1 \
	  || { tail -20 $(@D)/init.log; echo "formal: initialization failed"; exit 1; }

$(FORMAL_BUILD)/one_row/post_init.il: $(FORMAL_RTL) formal/ram_one_row.sv rtl/core/fic_context.sv $(FORMAL_HARNESS)
	@mkdir -p $(@D)
	@echo "formal: simulating reset and initialization with one tag row"
	yosys -q -p "$(FORMAL_READ) $^ --top full_set_harness; $(FORMAL_INIT); write_rtlil $@" > $(@D)/init.log 2>&1 \
	  || { tail -20 $(@D)/init.log; echo "formal: initialization failed"; exit 1; }

$(FORMAL_BUILD)/planted/post_init.il: $(FORMAL_RTL) rtl/macro/model/fic_ram_1r1w.sv rtl/core/fic_context.sv $(FORMAL_HARNESS)
	@mkdir -p $(@D)
	@echo "formal: planting a fault in a copy of fic_context, demand misses never evict a soft-pinned way"
	sed '$(FORMAL_PLANT)' rtl/core/fic_context.sv > $(@D)/fic_context.sv
	@! cmp -s rtl/core/fic_context.sv $(@D)/fic_context.sv || { echo "formal: victim line not found"; exit 1; }
	yosys -q -p "$(FORMAL_READ) $(FORMAL_RTL) rtl/macro/model/fic_ram_1r1w.sv $(@D)/fic_context.sv $(FORMAL_HARNESS) \
	  --top full_set_harness; $(FORMAL_INIT); write_rtlil $@" > $(@D)/init.log 2>&1 \
	  || { tail -20 $(@D)/init.log; echo "formal: initialization failed"; exit 1; }

# Run one task in the folder of its netlist. The results file collects every outcome line.
FORMAL_RUN = { cp formal/full_set.sby $(FORMAL_BUILD)/$(1)/ && \
	(cd $(FORMAL_BUILD)/$(1) && timeout $(FORMAL_TIMEOUT) sby -f full_set.sby $(2) > $(2).out 2>&1); \
	formal/expect.sh $(FORMAL_BUILD)/$(1) $(2) $(3); } 2>&1 | tee -a $(FORMAL_BUILD)/results

formal-full-set: $(FORMAL_BUILD)/exact/post_init.il $(FORMAL_BUILD)/one_row/post_init.il $(FORMAL_BUILD)/planted/post_init.il
	@command -v sby > /dev/null || { echo "formal: sby not found"; exit 1; }
	@rm -f $(FORMAL_BUILD)/results
	@echo "formal: simple covers on the unit as built"
	@$(call FORMAL_RUN,exact,sanity,PASS)
	@echo "formal: simple covers with every context in set 0"
	@$(call FORMAL_RUN,exact,sanity_one_set,PASS)
	@echo "formal: simple covers with one tag row and free words elsewhere"
	@$(call FORMAL_RUN,one_row,sanity_set_zero,PASS)
	@echo "formal: planted fault, must stall"
	@$(call FORMAL_RUN,planted,bmc_one_set,FAIL)
	@echo "formal: bound with every context in set 0"
	@$(call FORMAL_RUN,exact,bmc_one_set,PASS)
	@echo "formal: bound on set 0 with any context"
	@$(call FORMAL_RUN,one_row,bmc_set_zero,PASS)
	@test "$$(grep -c '^formal: [a-z_]* \(PASS\|FAIL\) after' $(FORMAL_BUILD)/results)" = 6 \
	  || { echo "formal: full-set runs did not all give their expected result"; exit 1; }
	@echo "formal: full-set runs gave their expected results"

# Unbounded proof by abc pdr. It has ended undecided so far, and then this target fails.
formal-full-set-proof: $(FORMAL_BUILD)/exact/post_init.il $(FORMAL_BUILD)/one_row/post_init.il
	@command -v sby > /dev/null || { echo "formal: sby not found"; exit 1; }
	@rm -f $(FORMAL_BUILD)/results
	@$(call FORMAL_RUN,exact,prove_one_set,PASS)
	@$(call FORMAL_RUN,one_row,prove_set_zero,PASS)
	@test "$$(grep -c '^formal: [a-z_]* PASS after' $(FORMAL_BUILD)/results)" = 2 \
	  || { echo "formal: the stall is not proved unreachable"; exit 1; }

# Directed-random search for the full-set stall: the unit as built, fed through the same harness
# with long traffic of contexts of one set among misses of other sets, and retires.
SEARCH_BUILD   := $(BUILD)/search
SEARCH_RTL     := $(FORMAL_RTL) rtl/macro/model/fic_ram_1r1w.sv
SEARCH_TB      := $(FORMAL_HARNESS) tb/unit/context/full_set_search.sv
SEARCH_SEEDS   ?= 1 2 3
SEARCH_TRIALS  ?= 500000
SEARCH_TIMEOUT ?= 1800
SEARCH_VERILATE = verilator --binary -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
                  --top-module full_set_search -o full_set_search

.PHONY: search-full-set

$(SEARCH_BUILD)/exact/full_set_search: $(SEARCH_RTL) rtl/core/fic_context.sv $(SEARCH_TB)
	@mkdir -p $(@D)
	@echo "search: building the search testbench"
	$(SEARCH_VERILATE) -Mdir $(@D) $(SEARCH_RTL) rtl/core/fic_context.sv $(SEARCH_TB) > $(@D)/build.log 2>&1 \
	  || { tail -20 $(@D)/build.log; echo "search: build failed"; exit 1; }

$(SEARCH_BUILD)/planted/full_set_search: $(SEARCH_RTL) rtl/core/fic_context.sv $(SEARCH_TB)
	@mkdir -p $(@D)
	@echo "search: planting a fault in a copy of fic_context, demand misses never evict a soft-pinned way"
	sed '$(FORMAL_PLANT)' rtl/core/fic_context.sv > $(@D)/fic_context.sv
	@! cmp -s rtl/core/fic_context.sv $(@D)/fic_context.sv || { echo "search: victim line not found"; exit 1; }
	$(SEARCH_VERILATE) -Mdir $(@D) $(SEARCH_RTL) $(@D)/fic_context.sv $(SEARCH_TB) > $(@D)/build.log 2>&1 \
	  || { tail -20 $(@D)/build.log; echo "search: build failed"; exit 1; }

# The planted copy must stall. Each seed of the unit as built must find no stall and must still
# reach misses with three ways held and compares with two prefetch fills in flight.
search-full-set: $(SEARCH_BUILD)/exact/full_set_search $(SEARCH_BUILD)/planted/full_set_search
	@rm -f $(SEARCH_BUILD)/results
	@echo "search: planted fault, must stall"
	@timeout $(SEARCH_TIMEOUT) $(SEARCH_BUILD)/planted/full_set_search +trials=$(SEARCH_TRIALS) +verilator+seed+1 \
	  > $(SEARCH_BUILD)/planted.log 2>&1; \
	  tb/unit/context/check_search.sh $(SEARCH_BUILD)/planted.log stall | tee -a $(SEARCH_BUILD)/results
	@echo "search: $(SEARCH_TRIALS) trials on each of seeds $(SEARCH_SEEDS)"
	@for seed in $(SEARCH_SEEDS); do \
	  timeout $(SEARCH_TIMEOUT) $(SEARCH_BUILD)/exact/full_set_search +trials=$(SEARCH_TRIALS) +verilator+seed+$$seed \
	    > $(SEARCH_BUILD)/seed-$$seed.log 2>&1 & \
	done; wait
	@for seed in $(SEARCH_SEEDS); do \
	  tb/unit/context/check_search.sh $(SEARCH_BUILD)/seed-$$seed.log none | tee -a $(SEARCH_BUILD)/results; \
	done
	@test "$$(grep -c '^search: [a-z0-9-]* as expected' $(SEARCH_BUILD)/results)" = $$(( $(words $(SEARCH_SEEDS)) + 1 )) \
	  || { echo "search: full-set search did not give its expected results"; exit 1; }
	@echo "search: full-set search gave its expected results"
