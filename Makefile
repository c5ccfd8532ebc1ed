# Egress reassembly prototype

BUILD ?= build
export TMPDIR ?= /tmp

.PHONY: all test lint model full clean
all: test

include $(sort $(wildcard mk/*.mk))

clean:
	rm -rf $(BUILD)/*
