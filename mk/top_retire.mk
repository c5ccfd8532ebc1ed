# Partial-frame timeout and cell buffer ECC at the top level

TOP_FULL_RUNS += \
  'retire_ecc:+scale=2 +tests=r5_ecc_single,r5_ecc_double,r5_head_ecc_timeout +verilator+seed+$(TOP_SEED)' \
  'retire_write:+tests=r10_timeout_write +verilator+seed+$(TOP_SEED)' \
  'retire_default:+tests=r10_timeout_default +verilator+seed+$(TOP_SEED)' \
  'retire_cap:+tests=r10_timeout_cap +verilator+seed+$(TOP_SEED)' \
  'retire_burst:+tests=r10_retire_burst +verilator+seed+$(TOP_SEED)'

# plant, test and the error it must raise, with dots for spaces
RETIRE_PLANTS := \
  early:r5_head_ecc_timeout:retired.early \
  skip_write:r5_head_ecc_timeout:still.open \
  lost_retire:r5_head_ecc_timeout:COUNT_RETIRES.is.1,.expected.0 \
  life:r5_head_ecc_timeout:lived \
  leak:r5_ecc_single:free.list.holds \
  unsent_row:r5_ecc_single:row.errors.armed \
  ecc_single:r5_ecc_single:COUNT_DROP_ECC.is.1,.expected.0 \
  ecc_double:r5_ecc_double:COUNT_DROP_ECC \
  short_fill:r10_retire_burst:partial.frames.open.and

.PHONY: test-top-retire-plants
test-top-retire-plants: $(TOP_BUILD)/sim/fic_top_tb
	@mkdir -p $(TOP_BUILD)/retire-plants
	@echo "top: planted faults for the timeout and ECC checks"
	@caught=0; missed=0; \
	for entry in $(RETIRE_PLANTS); do \
	  plant=$${entry%%:*}; rest=$${entry#*:}; test=$${rest%%:*}; pattern=$${rest#*:}; \
	  log=$(TOP_BUILD)/retire-plants/$$plant.log; \
	  echo "top: plant $$plant in $$test"; \
	  if $< +tests=$$test +retire_plant=$$plant +verilator+seed+$(TOP_SEED) > $$log 2>&1; then \
	    echo "FAIL $$plant: $$test passed"; missed=$$((missed + 1)); \
	  elif grep -m1 -E "ERROR .*$$pattern" $$log; then \
	    caught=$$((caught + 1)); \
	  else \
	    echo "FAIL $$plant: $$test failed without the error $$pattern, see $$log"; missed=$$((missed + 1)); \
	  fi; \
	done; \
	echo "$$caught passed, $$missed failed"; [ $$missed -eq 0 ]
