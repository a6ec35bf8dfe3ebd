# Census flow matcher: build, checks and hand-off views

SHELL := /bin/bash
ROOT := $(CURDIR)
BUILD := $(ROOT)/build
THREADS ?= 4

.PHONY: all cases sim-all synth place route final handoff signoff ci check-floorplan scan-sim reset-sim clean

all: final
	$(MAKE) --no-print-directory handoff

$(BUILD):
	mkdir -p $(BUILD)

# Reference model cases
cases:
	python3 model/gen_cases.py --out tests/cases

# Tool-specific rules live in tools/
-include tools/sim.mk
-include tools/synth.mk
-include tools/flow.mk
-include tools/test.mk
-include tools/handoff.mk

# Continuous integration: function checks, flow through global placement, equivalence and early sign-off
ci:
	bash scripts/ci.sh

