# Census flow matcher: build, checks and hand-off views

SHELL := /bin/bash
ROOT := $(CURDIR)
BUILD := $(ROOT)/build
THREADS ?= 4

.PHONY: all cases sim-all synth place route final handoff signoff ci check-floorplan scan-sim reset-sim scan-chains

all: final
	$(MAKE) --no-print-directory handoff

$(BUILD):
	mkdir -p $(BUILD)

# Reference model cases
cases:
	python3 model/gen_cases.py --out tests/cases

# Hand-off parasitics. The kit's extraction rules hold one nominal model, so
# the slow and fast files scale its capacitance by 1.12 and 0.88, as sign-off's
# extraction corners do. Resistance stays nominal.
HANDOFF_RCX_RULES = $(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
HANDOFF_CAP_UNIT.slow := 1.12
HANDOFF_CAP_UNIT.fast := 0.88

# Tool-specific rules live in tools/
-include tools/sim.mk
-include tools/synth.mk
-include tools/flow.mk
-include tools/test.mk
-include tools/handoff.mk
-include tools/eco.mk

# Continuous integration: function checks, flow through global placement, equivalence and early sign-off
ci:
	bash scripts/ci.sh

# Sign-off from the sources: synthesis, layout to GDS and the hand-off views,
# then the sign-off command and our own scan, reset, floorplan and view checks.
# A failed build stops the build, but every check still runs, on whatever
# layout is there, and the summary at the end lists each result. The
# variables name another release's configuration, builds and views.
SIGNOFF_JOBS ?= 8
SIGNOFF_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
SIGNOFF_CONFIG ?= signoff/cfm.toml
SIGNOFF_NAME = $(basename $(notdir $(SIGNOFF_CONFIG)))
SIGNOFF_BUILDS ?= synth final handoff
SIGNOFF_DEF ?= $(FLOW_WORK)/results/final.def

signoff:
	@status=0; results=""; \
	step() { \
	  echo "== make signoff: $$1"; \
	  if "$${@:2}"; then result=pass; else result="FAIL (exit $$?)"; status=1; fi; \
	  results+="$$(printf '%-24s %s' "$$1" "$$result")"$$'\n'; \
	}; \
	for target in $(SIGNOFF_BUILDS); do \
	  if [ $$status -eq 0 ]; then step "build: $$target" $(MAKE) --no-print-directory $$target; \
	  else results+="$$(printf '%-24s %s' "build: $$target" "FAIL (not run after a failed build)")"$$'\n'; fi; \
	done; \
	step "signoff run" signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS); \
	step "scan shift simulation" $(MAKE) --no-print-directory scan-sim; \
	step "reset simulation" $(MAKE) --no-print-directory reset-sim; \
	step "scan and reset selftest" $(MAKE) --no-print-directory dft-selftest; \
	step "floorplan of final DEF" python3 scripts/check_floorplan.py $(SIGNOFF_DEF) \
	  --config flow/config.mk $(foreach lef,$(FLOW_LEFS),--lef $(lef)); \
	step "supply taps on abstract" python3 scripts/check_lef_taps.py $(HANDOFF)/cfm.lef; \
	step "ports of hand-off views" python3 scripts/check_views.py --lef $(HANDOFF)/cfm.lef \
	  $(foreach corner,slow typ fast,--lib $(HANDOFF)/cfm_$(corner).lib) --netlist $(HANDOFF)/cfm.v; \
	for corner in $(SIGNOFF_CORNERS); do \
	  step "parasitics, $${corner%%_*} corner" python3 scripts/compare_spef.py $(HANDOFF)/cfm_$${corner%%_*}.spef \
	    $(BUILD)/signoff/$(SIGNOFF_NAME)/parasitics/$$corner.spef; \
	done; \
	step "timing of hand-off views" $(MAKE) --no-print-directory handoff-timing \
	  SIGNOFF_REPORT=$(BUILD)/signoff/$(SIGNOFF_NAME)/report.json; \
	echo "== make signoff: results"; \
	printf '%s' "$$results"; \
	if [ $$status -eq 0 ]; then echo "make signoff: every step passed"; else echo "make signoff: FAILED"; fi; \
	exit $$status

# Chain description from the final layout, committed with its generator
scan-chains:
	python3 scripts/chain_description.py $(BUILD)/flow/results/final.def --out doc/scan_chains.rst
