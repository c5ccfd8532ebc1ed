# Invariant test and planted faults for the reassembly invariants

TOP_FULL_RUNS += 'invariants:+tests=partial_frame_timeout +verilator+seed+$(TOP_SEED)'

# name of the fault, the invariant that must catch it, and the short run that shows it
# The timeout fault needs a partial frame open for 10 ms, so it starts first.
INVARIANT_PLANTS := \
  'no_retire:4:+tests=partial_frame_timeout' \
  'lost_frame:1:+tests=short_frames' \
  'double_tier:2:+tests=short_frames' \
  'lost_spill:2:+tests=r8_set_collision' \
  'skipped_free:3:+cases=tests/cases/top_rules.txt' \
  'full_set_drop:5:+tests=short_frames'

.PHONY: test-invariant-plants
test-invariant-plants: $(TOP_BUILD)/sim/fic_top_tb
	@echo "top: planted invariant faults"
	bash tb/top/run_invariant_plants.sh $< $(TOP_BUILD)/invariant-plants $(TOP_SEED) $(INVARIANT_PLANTS)
