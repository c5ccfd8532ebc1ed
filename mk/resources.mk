# Resource table per unit, from a synthesis run that keeps the unit boundaries

RESOURCE_BUILD  := $(BUILD)/resources
RESOURCE_COMMIT := $(shell git rev-parse --short=7 HEAD)$(shell git diff --quiet HEAD -- rtl || echo ' with local RTL changes')

.PHONY: resources
resources:
	python3 scripts/resource_table.py --build $(RESOURCE_BUILD) --slang "$(SLANG_FPGA)" \
	  --cells $(ECP5_CELLS) --sources $(FLOW_SOURCES) --commit "$(RESOURCE_COMMIT)" \
	  --output doc/resources_table.rst
