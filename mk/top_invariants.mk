# Invariant tests and planted faults for the reassembly invariants

TOP_FULL_RUNS += 'invariants:+tests=partial_frame_timeout +verilator+seed+$(TOP_SEED)' \
                 'invariant_full_set:+tests=full_set_pins +verilator+seed+$(TOP_SEED)' \
                 'invariant_spill_race:+tests=spill_refill_race +verilator+seed+$(TOP_SEED)'

# name of the fault, the invariant and check that must catch it, and the short run that shows it
# The timeout fault needs a partial frame open for 10 ms, so it starts first.
INVARIANT_PLANTS := \
  'no_retire:4:partial_frame_lifetime:+tests=partial_frame_timeout' \
  'lost_frame:1:frame_order:+tests=short_frames' \
  'double_tier:2:tier_single_copy:+tests=short_frames' \
  'lost_spill:2:tier_spill_on_release:+tests=r8_set_collision' \
  'skipped_free:3:slot_leak:+cases=tests/cases/top_rules.txt' \
  'full_set_drop:5:operation_dropped:+tests=short_frames' \
  'fill_before_spill:2:tier_fill_order:+tests=r8_set_collision' \
  'fill_data:2:tier_fill_data:+tests=short_frames' \
  'pinned_victim:5:full_set_victim:+tests=r8_set_collision' \
  'free_count:3:slot_count:+tests=short_frames'

.PHONY: test-invariant-plants
test-invariant-plants: $(TOP_BUILD)/sim/fic_top_tb
	@echo "top: planted invariant faults"
	bash tb/top/run_invariant_plants.sh $< $(TOP_BUILD)/invariant-plants $(TOP_SEED) $(INVARIANT_PLANTS)
