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
-include tools/directed.mk
-include tools/synth.mk
-include tools/flow.mk
-include tools/test.mk
-include tools/handoff.mk
-include tools/eco.mk
-include tools/prev_reads.mk
-include tools/power.mk
-include tools/config_resume.mk
-include tools/apb_reset.mk

# Continuous integration of the current releases: function checks, flow through global placement,
# equivalence and early sign-off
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
SIGNOFF_TAPS ?= signoff/cfm.limits.toml
SIGNOFF_FLOORPLAN_CHECK ?= scripts/check_floorplan.py
SIGNOFF_FLOW_CONFIG ?= flow/config.mk
# --record writes the run's figures into runs/signoff.csv, for a release
SIGNOFF_RECORD ?=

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
	step "signoff run" signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD); \
	step "scan shift simulation" $(MAKE) --no-print-directory scan-sim; \
	step "reset simulation" $(MAKE) --no-print-directory reset-sim; \
	step "scan and reset selftest" $(MAKE) --no-print-directory dft-selftest; \
	step "floorplan of final DEF" python3 $(SIGNOFF_FLOORPLAN_CHECK) $(SIGNOFF_DEF) \
	  --config $(SIGNOFF_FLOW_CONFIG) $(foreach lef,$(FLOW_LEFS),--lef $(lef)); \
	step "supply taps on abstract" python3 scripts/check_lef_taps.py $(HANDOFF)/cfm.lef --limits $(SIGNOFF_TAPS); \
	step "ports of hand-off views" python3 scripts/check_views.py --lef $(HANDOFF)/cfm.lef \
	  $(foreach corner,slow typ fast,--lib $(HANDOFF)/cfm_$(corner).lib) --netlist $(HANDOFF)/cfm.v; \
	if [ -n "$(SIGNOFF_SAME_ABSTRACT)" ]; then \
	  step "abstract as the other grade" python3 scripts/compare_abstracts.py $(SIGNOFF_SAME_ABSTRACT) $(HANDOFF)/cfm.lef; \
	fi; \
	if [ -n "$(SIGNOFF_SAME_INTERFACE)" ]; then \
	  step "interface as release 1.3.1" python3 scripts/compare_abstracts.py --interface \
	    $(SIGNOFF_SAME_INTERFACE) $(HANDOFF)/cfm.lef; \
	  step "interface selftest" $(MAKE) --no-print-directory abstract-interface-selftest \
	    INTERFACE_REFERENCE=$(SIGNOFF_SAME_INTERFACE) INTERFACE_ABSTRACT=$(HANDOFF)/cfm.lef; \
	fi; \
	for corner in $(SIGNOFF_CORNERS); do \
	  step "parasitics, $${corner%%_*} corner" python3 scripts/compare_spef.py $(HANDOFF)/cfm_$${corner%%_*}.spef \
	    $(BUILD)/signoff/$(SIGNOFF_NAME)/parasitics/$$corner.spef; \
	done; \
	step "timing of hand-off views" $(MAKE) --no-print-directory handoff-timing \
	  SIGNOFF_REPORT=$(BUILD)/signoff/$(SIGNOFF_NAME)/report.json; \
	if [ -n "$(SIGNOFF_RESUME_SOURCE)" ]; then \
	  step "configuration after reset" $(MAKE) --no-print-directory sim-config-resume-netlist \
	    RESUME_SOURCE=$(SIGNOFF_RESUME_SOURCE) RESUME_NETLIST=$(HANDOFF)/cfm.v THREADS=2; \
	fi; \
	if [ -n "$(SIGNOFF_SAME_NETS)" ]; then \
	  step "released nets unchanged" python3 scripts/compare_nets.py $(SIGNOFF_SAME_NETS) $(SIGNOFF_DEF); \
	fi; \
	if [ -n "$(SIGNOFF_MASKS)" ]; then \
	  step "masks of the fix" $(PYTHON_EXE) scripts/compare_gds_layers.py $(SIGNOFF_MASKS) \
	    --allow $(METAL_LAYERS); \
	fi; \
	echo "== make signoff: results"; \
	printf '%s' "$$results"; \
	if [ $$status -eq 0 ]; then echo "make signoff: every step passed"; else echo "make signoff: FAILED"; fi; \
	exit $$status

# Chain description from the final layout, committed with its generator
scan-chains:
	python3 scripts/chain_description.py $(BUILD)/flow/results/final.def --out doc/scan_chains.rst

# Release 1.2: the 125 MHz grade of release 1.1, on the same outline, pins and taps. Its sources are
# release 1.0's with release 1.1's patches and the grade's own in cfm125/, applied to a copy that
# builds in a folder of its own. Files whose content is unchanged keep their dates in the copy, so
# that no stage reruns for a fresh copy.
G125_BUILD := $(BUILD)/g125
G125_SOURCE := $(G125_BUILD)/source
G125_PATCHES := $(ECO_PATCHES) $(sort $(wildcard cfm125/*.patch))
G125_LAYOUT := $(G125_BUILD)/flow/results/ihp-sg13g2/cfm/base
G125 = $(MAKE) --no-print-directory -C $(G125_SOURCE) BUILD=$(G125_BUILD) THREADS=$(THREADS)

.PHONY: source-125 synth-125 place-125 final-125 handoff-125 signoff-125 handoff-timing-125 paths-125 \
  scan-chains-125 pictures-125

source-125:
	rm -rf $(G125_BUILD)/staged
	mkdir -p $(G125_BUILD)/staged $(G125_SOURCE)
	cp -r $(ECO_COPY) $(G125_BUILD)/staged/
	for patch in $(G125_PATCHES); do patch -p1 -s -d $(G125_BUILD)/staged < $$patch || exit 1; done
	rsync -rlc --delete $(G125_BUILD)/staged/ $(G125_SOURCE)/
	rm -rf $(G125_BUILD)/staged
	python3 scripts/eco_design.py $(G125_SOURCE)/design.json --root $(patsubst $(ROOT)/%,%,$(G125_SOURCE)) \
	  --copy-flow --out $(G125_BUILD)/design.json

synth-125: source-125
	$(G125) synth

# Through placement and scan stitching, with the placement checks
place-125: synth-125
	$(G125) place-check

final-125: synth-125
	$(G125) final

# Worst paths by class of a stage: make paths-125 PATHS_STAGE=4_cts
paths-125:
	$(G125) paths-by-class PATHS_STAGE=$(PATHS_STAGE) PATHS_PARASITICS=$(PATHS_PARASITICS)

handoff-125: final-125
	$(G125) handoff HANDOFF=$(G125_BUILD)/handoff HANDOFF_PIN_ANTENNAS=1

handoff-timing-125:
	$(G125) handoff-timing HANDOFF=$(G125_BUILD)/handoff SIGNOFF_REPORT=$(BUILD)/signoff/cfm125/report.json

# Chain description of the grade's layout, committed with its generator
scan-chains-125:
	python3 scripts/chain_description.py $(G125_BUILD)/flow/results/final.def \
	  --title "Scan chains of the 125 MHz grade" --out doc/scan_chains_125.rst

# Picture of the grade's routed layout for the README, committed with this rule
pictures-125:
	$(MAKE) --no-print-directory routed-picture ROUTED_PICTURE_DEF=$(G125_BUILD)/flow/results/final.def \
	  ROUTED_PICTURE_OUT=runs/cfm125_routed.png

# Sign-off of the grade: its build and views, the builds of release 1.0 and 1.1 that its frozen check
# starts from, and the same checks as make signoff with its configuration
signoff-125:
	$(MAKE) --no-print-directory signoff SIGNOFF_CONFIG=signoff/cfm125.toml \
	  SIGNOFF_BUILDS="synth final eco-synth eco-layout eco-handoff source-125 synth-125 final-125 handoff-125" SIGNOFF_DEF=$(G125_BUILD)/flow/results/final.def \
	  SCAN_LAYOUT=$(G125_LAYOUT)/6_final DFT_WORK=$(G125_BUILD)/dft HANDOFF=$(G125_BUILD)/handoff \
	  SIGNOFF_SAME_ABSTRACT=$(ECO_BUILD)/handoff/cfm.lef

# Release 1.3: the grade's layout with spare cells (the base), and the fix of the BIST idle cycle made
# in metal on them. The fix's sources are the grade's with the patches in metal/, in a copy of their
# own.
METAL_BUILD := $(BUILD)/metal
METAL_SOURCE := $(METAL_BUILD)/source
METAL_PATCHES := $(G125_PATCHES) $(sort $(wildcard metal/*.patch))
METAL = $(MAKE) --no-print-directory -C $(METAL_SOURCE) BUILD=$(METAL_BUILD) THREADS=$(THREADS)

.PHONY: source-metal synth-metal

source-metal:
	rm -rf $(METAL_BUILD)/staged
	mkdir -p $(METAL_BUILD)/staged $(METAL_SOURCE)
	cp -r $(ECO_COPY) $(METAL_BUILD)/staged/
	for patch in $(METAL_PATCHES); do patch -p1 -s -d $(METAL_BUILD)/staged < $$patch || exit 1; done
	rsync -rlc --delete $(METAL_BUILD)/staged/ $(METAL_SOURCE)/
	rm -rf $(METAL_BUILD)/staged
	python3 scripts/eco_design.py $(METAL_SOURCE)/design.json --root $(patsubst $(ROOT)/%,%,$(METAL_SOURCE)) \
	  --copy-flow --out $(METAL_BUILD)/design.json

synth-metal: source-metal
	$(METAL) synth

-include tools/spares.mk

.PHONY: handoff-spares handoff-metal signoff-spares signoff-metal pictures-metal masks-selftest

handoff-spares: spares-layout
	$(G125) handoff HANDOFF=$(SPARES_BUILD)/handoff HANDOFF_LAYOUT=$(SPARES_RESULTS) HANDOFF_PIN_ANTENNAS=1

handoff-metal: metal-layout
	$(METAL) handoff HANDOFF=$(METAL_BUILD)/handoff HANDOFF_LAYOUT=$(METAL_RESULTS) HANDOFF_PIN_ANTENNAS=1

# The mask comparison must fail on the base with one cell moved by a site
masks-selftest:
	$(PYTHON_EXE) scripts/move_one_cell.py $(SPARES_BUILD)/results/final.gds $(METAL_BUILD)/moved_one_cell.gds
	$(PYTHON_EXE) scripts/compare_gds_layers.py $(SPARES_BUILD)/results/final.gds $(METAL_BUILD)/moved_one_cell.gds \
	  --allow $(METAL_LAYERS) > $(METAL_BUILD)/masks_selftest.log; \
	  status=$$?; cat $(METAL_BUILD)/masks_selftest.log; test $$status -eq 1

# Pictures of release 1.3 for the README and the run records, committed with this rule: the routed
# layout of the fix, and the spare cells that the base added to release 1.2
pictures-metal:
	$(MAKE) --no-print-directory routed-picture ROUTED_PICTURE_DEF=$(METAL_BUILD)/results/final.def \
	  ROUTED_PICTURE_OUT=runs/cfm_metal_routed.png
	$(PYTHON_EXE) scripts/eco_picture.py --start $(SPARES_START) --final $(SPARES_BUILD)/results/final.def \
	  --out runs/spares_added_cells.png --pixels 700

# Sign-off of the base and of release 1.3: the builds of every release that they start from, and
# the same checks as make signoff with their configurations. The base also holds every released
# net's wiring to release 1.2's, and release 1.3 holds the masks it changes to the listed layers.
METAL_LAYERS := Metal1 Via1 Metal2 Via2 Metal3
SPARES_BUILDS := synth final eco-synth eco-layout eco-handoff source-125 synth-125 final-125 spares-layout handoff-spares

signoff-spares:
	$(MAKE) --no-print-directory signoff SIGNOFF_CONFIG=signoff/cfm125_spares.toml \
	  SIGNOFF_BUILDS="$(SPARES_BUILDS)" SIGNOFF_DEF=$(SPARES_BUILD)/results/final.def \
	  SCAN_LAYOUT=$(SPARES_RESULTS)/6_final DFT_WORK=$(SPARES_BUILD)/dft HANDOFF=$(SPARES_BUILD)/handoff \
	  SIGNOFF_SAME_ABSTRACT=$(ECO_BUILD)/handoff/cfm.lef \
	  SIGNOFF_SAME_NETS=$(SPARES_START)

signoff-metal:
	$(MAKE) --no-print-directory signoff SIGNOFF_CONFIG=signoff/cfm125_metal.toml \
	  SIGNOFF_BUILDS="$(SPARES_BUILDS) source-metal synth-metal metal-layout handoff-metal" \
	  SIGNOFF_DEF=$(METAL_BUILD)/results/final.def \
	  SCAN_LAYOUT=$(METAL_RESULTS)/6_final DFT_WORK=$(METAL_BUILD)/dft HANDOFF=$(METAL_BUILD)/handoff \
	  SIGNOFF_SAME_ABSTRACT=$(ECO_BUILD)/handoff/cfm.lef \
	  SIGNOFF_MASKS="$(SPARES_BUILD)/results/final.gds $(METAL_BUILD)/results/final.gds"

# Fixes of every current release, applied after release 1.3's patches: the configuration crosses
# to the APB side as the core's configured level, the BIST enable is bounded to the macros, and the
# crossings keep their reasons in capture
FIXES_PATCHES := $(sort $(wildcard fixes/*.patch))

# Release 1.3.1: release 1.3's RTL with the fixes, laid out again by the 125 MHz grade's flow in a
# folder of its own, with the patches of cfm131/ (spare cell sets fixed in the rows before placement,
# as in the six-way derivative). Its targets are the grade's, run with their folder and patches moved.
R131_BUILD := $(BUILD)/r131
R131_PATCHES := $(METAL_PATCHES) $(FIXES_PATCHES) $(sort $(wildcard cfm131/*.patch))
R131_LAYOUT := $(R131_BUILD)/flow/results/ihp-sg13g2/cfm/base
R131 = $(MAKE) --no-print-directory G125_BUILD=$(R131_BUILD) G125_PATCHES="$(R131_PATCHES)" CTS_BUFFERS_ONLY=1

.PHONY: source-131 synth-131 place-131 equiv-placed-131 early-131 final-131 handoff-131 signoff-131 \
  paths-131 scan-chains-131 pictures-131

source-131:
	$(R131) source-125

synth-131:
	$(R131) synth-125

place-131:
	$(R131) place-125

# Equivalence with its RTL and early sign-off, on what make place-131 left
equiv-placed-131:
	$(MAKE) --no-print-directory -C $(R131_BUILD)/source BUILD=$(R131_BUILD) THREADS=$(THREADS) equiv-placed

early-131:
	signoff run signoff/cfm131.toml -j $(THREADS) --out $(R131_BUILD)/early --early $(R131_BUILD)/flow/results/placed.def

final-131:
	$(R131) final-125

handoff-131:
	$(R131) handoff-125

paths-131:
	$(R131) paths-125 PATHS_STAGE=$(PATHS_STAGE) PATHS_PARASITICS=$(PATHS_PARASITICS)

scan-chains-131:
	python3 scripts/chain_description.py $(R131_BUILD)/flow/results/final.def \
	  --title "Scan chains of release 1.3.1" --out doc/scan_chains_131.rst

pictures-131:
	$(MAKE) --no-print-directory routed-picture ROUTED_PICTURE_DEF=$(R131_BUILD)/flow/results/final.def \
	  ROUTED_PICTURE_OUT=runs/cfm131_routed.png

# Sign-off of release 1.3.1: release 1.1's views for the abstract comparison, its own build and views,
# and the same checks as make signoff with its configuration
signoff-131:
	$(MAKE) --no-print-directory signoff SIGNOFF_CONFIG=signoff/cfm131.toml \
	  SIGNOFF_BUILDS="synth final eco-synth eco-layout eco-handoff source-131 synth-131 final-131 handoff-131" \
	  SIGNOFF_DEF=$(R131_BUILD)/flow/results/final.def \
	  SCAN_LAYOUT=$(R131_LAYOUT)/6_final DFT_WORK=$(R131_BUILD)/dft HANDOFF=$(R131_BUILD)/handoff \
	  SIGNOFF_SAME_ABSTRACT=$(ECO_BUILD)/handoff/cfm.lef \
	  SIGNOFF_RESUME_SOURCE=$(R131_BUILD)/source

# Six-way derivative (release 2.0.1): release 1.3's RTL, that is release 1.0's sources with the
# patches of eco/, cfm125/ and metal/, and the fixes, then the derivative's own patches in cfm6/ (WAYS = 6, the
# bench's expectations, its flow settings) and its own flow files in cfm6/copy/ (floorplan, power
# grid, spare cells), in a copy that builds in a folder of its own. The released scripts are not
# touched. The floorplan stage restarts when one of its scripts changes, the derivative's among them.
G6_BUILD := $(BUILD)/g6
G6_SOURCE := $(G6_BUILD)/source
G6_PATCHES := $(METAL_PATCHES) $(FIXES_PATCHES) $(sort $(wildcard cfm6/*.patch))
G6_LAYOUT := $(G6_BUILD)/flow/results/ihp-sg13g2/cfm/base
G6_FLOORPLAN_INPUTS := config.mk tracks.tcl layers.tcl scan_replace.tcl floorplan.tcl rows.tcl pdn.tcl supplies.tcl \
  spare_cells.tcl pins.tcl corner_rc.tcl
G6 = $(MAKE) --no-print-directory -C $(G6_SOURCE) BUILD=$(G6_BUILD) THREADS=$(THREADS) CTS_BUFFERS_ONLY=1 \
  FLOORPLAN_INPUTS="$(addprefix $(G6_SOURCE)/flow/,$(G6_FLOORPLAN_INPUTS)) $(G6_SOURCE)/tools/flow_settings.tcl"

.PHONY: source-6 cases-6 synth-6 floorplan-6 place-6 equiv-placed-6 early-6 global-route-6 final-6 handoff-6 signoff-6 \
  scan-chains-6 paths-6 pictures-6

source-6:
	rm -rf $(G6_BUILD)/staged
	mkdir -p $(G6_BUILD)/staged $(G6_SOURCE)
	cp -r $(ECO_COPY) $(G6_BUILD)/staged/
	for patch in $(G6_PATCHES); do patch -p1 -s -d $(G6_BUILD)/staged < $$patch || exit 1; done
	if [ -d cfm6/copy ]; then cp -r cfm6/copy/. $(G6_BUILD)/staged/; fi
	rsync -rlc --delete $(G6_BUILD)/staged/ $(G6_SOURCE)/
	rm -rf $(G6_BUILD)/staged
	python3 scripts/eco_design.py $(G6_SOURCE)/design.json --root $(patsubst $(ROOT)/%,%,$(G6_SOURCE)) \
	  --copy-flow --out $(G6_BUILD)/design.json
	$(MAKE) --no-print-directory cases-6

synth-6: source-6
	$(G6) synth

floorplan-6: synth-6
	$(G6) floorplan

# Through placement and scan stitching, with the placement checks
place-6: synth-6
	$(G6) place-check

# Equivalence with its RTL and early sign-off, on what make place-6 left
equiv-placed-6:
	$(G6) equiv-placed

early-6:
	signoff run signoff/cfm6.toml -j $(THREADS) --out $(G6_BUILD)/early --early $(G6_BUILD)/flow/results/placed.def

global-route-6: synth-6
	$(G6) global-route

final-6: synth-6
	$(G6) final

handoff-6: final-6
	$(G6) handoff HANDOFF=$(G6_BUILD)/handoff HANDOFF_PIN_ANTENNAS=1

# Sign-off of the derivative: its build and views, signoff/cfm6.toml and the same checks as make
# signoff, with the supply taps of its locked limits and its abstract's interface against release
# 1.3's, whose views are built first
signoff-6:
	$(MAKE) --no-print-directory signoff SIGNOFF_CONFIG=signoff/cfm6.toml SIGNOFF_TAPS=signoff/cfm6.limits.toml \
	  SIGNOFF_BUILDS="handoff-131 source-6 synth-6 final-6 handoff-6" SIGNOFF_DEF=$(G6_BUILD)/flow/results/final.def \
	  SCAN_LAYOUT=$(G6_LAYOUT)/6_final DFT_WORK=$(G6_BUILD)/dft HANDOFF=$(G6_BUILD)/handoff \
	  SIGNOFF_FLOORPLAN_CHECK=$(G6_SOURCE)/scripts/check_floorplan.py SIGNOFF_FLOW_CONFIG=$(G6_SOURCE)/flow/config.mk \
	  SIGNOFF_SAME_INTERFACE=$(R131_BUILD)/handoff/cfm.lef \
	  SIGNOFF_RESUME_SOURCE=$(G6_SOURCE)

# Six-way derivative with less power in operation (release 2.1): release 2.0's sources, patches and
# flow files, then the patches of cfm6_power/ (reads of the previous set by the previous frame's
# count) and its own flow files in cfm6_power/copy/, in a copy of its own that builds in build/g6p.
# Release 2.0's targets and files are not touched. The bench is release 2.0's, locked.
G6P_BUILD := $(BUILD)/g6p
G6P_SOURCE := $(G6P_BUILD)/source
G6P_PATCHES := $(G6_PATCHES) $(sort $(wildcard cfm6_power/*.patch))
G6P_LAYOUT := $(G6P_BUILD)/flow/results/ihp-sg13g2/cfm/base
G6P = $(MAKE) --no-print-directory -C $(G6P_SOURCE) BUILD=$(G6P_BUILD) THREADS=$(THREADS) CTS_BUFFERS_ONLY=1 \
  FLOORPLAN_INPUTS="$(addprefix $(G6P_SOURCE)/flow/,$(G6_FLOORPLAN_INPUTS)) $(G6P_SOURCE)/tools/flow_settings.tcl"

.PHONY: source-6p cases-6p synth-6p floorplan-6p place-6p equiv-placed-6p early-6p global-route-6p final-6p handoff-6p \
  signoff-6p scan-chains-6p paths-6p pictures-6p

source-6p:
	rm -rf $(G6P_BUILD)/staged
	mkdir -p $(G6P_BUILD)/staged $(G6P_SOURCE)
	cp -r $(ECO_COPY) $(G6P_BUILD)/staged/
	for patch in $(G6P_PATCHES); do patch -p1 -s -d $(G6P_BUILD)/staged < $$patch || exit 1; done
	cp -r cfm6/copy/. $(G6P_BUILD)/staged/
	if [ -d cfm6_power/copy ]; then cp -r cfm6_power/copy/. $(G6P_BUILD)/staged/; fi
	rsync -rlc --delete $(G6P_BUILD)/staged/ $(G6P_SOURCE)/
	rm -rf $(G6P_BUILD)/staged
	python3 scripts/eco_design.py $(G6P_SOURCE)/design.json --root $(patsubst $(ROOT)/%,%,$(G6P_SOURCE)) \
	  --copy-flow --out $(G6P_BUILD)/design.json
	$(MAKE) --no-print-directory cases-6p

# The bench's cases at six ways, from the copy's own model, as for release 2.0
cases-6p:
	cd $(G6P_SOURCE) && python3 model/gen_cases.py --ways 6 --quiet --out tests/cases
	python3 -c 'import json, sys; path, data = sys.argv[1:]; design = json.load(open(path)); \
	  design["bench"]["data"] = [data]; open(path, "w").write(json.dumps(design, indent=2) + "\n")' \
	  $(G6P_BUILD)/design.json $(patsubst $(ROOT)/%,%,$(G6P_SOURCE))/tests/cases

synth-6p: source-6p
	$(G6P) synth

floorplan-6p: synth-6p
	$(G6P) floorplan

place-6p: synth-6p
	$(G6P) place-check

equiv-placed-6p:
	$(G6P) equiv-placed

early-6p:
	signoff run signoff/cfm6_power.toml -j $(THREADS) --out $(G6P_BUILD)/early --early $(G6P_BUILD)/flow/results/placed.def

global-route-6p: synth-6p
	$(G6P) global-route

final-6p: synth-6p
	$(G6P) final

handoff-6p: final-6p
	$(G6P) handoff HANDOFF=$(G6P_BUILD)/handoff HANDOFF_PIN_ANTENNAS=1

# Sign-off of release 2.1: signoff/cfm6_power.toml and the same checks as make signoff, with the
# supply taps of its locked limits and its abstract against release 2.0's (same outline, pins at the
# same positions on the same layers), whose views are built first
signoff-6p:
	$(MAKE) --no-print-directory signoff SIGNOFF_CONFIG=signoff/cfm6_power.toml \
	  SIGNOFF_TAPS=signoff/cfm6_power.limits.toml \
	  SIGNOFF_BUILDS="handoff-6 source-6p synth-6p final-6p handoff-6p" SIGNOFF_DEF=$(G6P_BUILD)/flow/results/final.def \
	  SCAN_LAYOUT=$(G6P_LAYOUT)/6_final DFT_WORK=$(G6P_BUILD)/dft HANDOFF=$(G6P_BUILD)/handoff \
	  SIGNOFF_FLOORPLAN_CHECK=$(G6P_SOURCE)/scripts/check_floorplan.py SIGNOFF_FLOW_CONFIG=$(G6P_SOURCE)/flow/config.mk \
	  SIGNOFF_SAME_ABSTRACT=$(G6_BUILD)/handoff/cfm.lef \
	  SIGNOFF_RESUME_SOURCE=$(G6P_SOURCE)

# Release 2.1's directed bench of the reads of the previous set runs with the bench runs of make
# sim-all, on release 2.1's copy; its self-test runs it on release 2.0's copy and on release 2.1's
# without the gate at S5. Only the project's root holds cfm6_power/, so the copies keep their sim-all.
ifneq ($(wildcard cfm6_power/tb),)
sim-all: sim-prev-reads
sim-prev-reads: source-6p
sim-prev-reads-selftest: source-6 source-6p
endif

# Directed bench of the configuration after a core reset, on the RTL of the current releases'
# copies; its self-test runs it on release 1.3's RTL, where the core stays unconfigured after a
# reset inside a stop of apb_pclk. Only the project's root holds fixes/tb.
ifneq ($(wildcard fixes/tb),)
sim-all: sim-config-resume
sim-config-resume: source-131 source-6 source-6p
sim-config-resume-selftest: source-metal
endif

# Directed bench of the APB registers across an APB reset, on the RTL of the current releases'
# copies; its self-test runs it on release 1.3.1's copy with one counter's reset value changed. Only
# the project's root holds benches/.
ifneq ($(wildcard benches),)
sim-all: sim-apb-reset
sim-apb-reset: source-131 source-6 source-6p
sim-apb-reset-selftest: source-131
endif

scan-chains-6p:
	python3 scripts/chain_description.py $(G6P_BUILD)/flow/results/final.def \
	  --title "Scan chains of the six-way derivative, release 2.1" --out doc/scan_chains_6p.rst

pictures-6p:
	$(MAKE) --no-print-directory routed-picture ROUTED_PICTURE_DEF=$(G6P_BUILD)/flow/results/final.def \
	  ROUTED_PICTURE_OUT=runs/cfm6_power_routed.png

paths-6p:
	$(G6P) paths-by-class PATHS_STAGE=$(PATHS_STAGE) PATHS_PARASITICS=$(PATHS_PARASITICS) PATHS_NAME=$(PATHS_NAME) \
	  PATHS_SPEF_SLOW=$(PATHS_SPEF_SLOW) PATHS_SPEF_FAST=$(PATHS_SPEF_FAST)

# The interface comparison of abstracts must pass on the derivative's against release 1.3's, and
# fail on copies of the derivative's with two pins swapped, a pin on another edge, another
# direction or layer, a pin removed, and a pin it cannot read
INTERFACE_REFERENCE ?= $(R131_BUILD)/handoff/cfm.lef
INTERFACE_ABSTRACT ?= $(G6_BUILD)/handoff/cfm.lef

.PHONY: abstract-interface-selftest

abstract-interface-selftest:
	python3 scripts/abstract_interface_selftest.py $(INTERFACE_REFERENCE) $(INTERFACE_ABSTRACT)

# Chain description of the derivative's layout, committed with its generator
scan-chains-6:
	python3 scripts/chain_description.py $(G6_BUILD)/flow/results/final.def \
	  --title "Scan chains of the six-way derivative" --out doc/scan_chains_6.rst

# Picture of the derivative's routed layout, committed with this rule
pictures-6:
	$(MAKE) --no-print-directory routed-picture ROUTED_PICTURE_DEF=$(G6_BUILD)/flow/results/final.def \
	  ROUTED_PICTURE_OUT=runs/cfm6_routed.png

# Worst paths by class of a stage: make paths-6 PATHS_STAGE=4_cts, or the final layout on
# extracted parasitics (PATHS_STAGE=6_final PATHS_PARASITICS=spef PATHS_SPEF_SLOW=... PATHS_SPEF_FAST=...)
paths-6:
	$(G6) paths-by-class PATHS_STAGE=$(PATHS_STAGE) PATHS_PARASITICS=$(PATHS_PARASITICS) PATHS_NAME=$(PATHS_NAME) \
	  PATHS_SPEF_SLOW=$(PATHS_SPEF_SLOW) PATHS_SPEF_FAST=$(PATHS_SPEF_FAST)

# Cases of the derivative's bench, written into its copy by the copy's own model at WAYS = 6 in place
# of the released ones, and named in its design description. They are built, never committed. The
# bench checks that they were written for its WAYS. Run after source-6.
.PHONY: cases-6

# The derivative's bench cases, from its own model at six ways, in its copy; they are generated, not
# committed, because the project's cases are those of the locked testbench
cases-6:
	cd $(G6_SOURCE) && python3 model/gen_cases.py --ways 6 --quiet --out tests/cases
	python3 -c 'import json, sys; path, data = sys.argv[1:]; design = json.load(open(path)); \
	  design["bench"]["data"] = [data]; open(path, "w").write(json.dumps(design, indent=2) + "\n")' \
	  $(G6_BUILD)/design.json $(patsubst $(ROOT)/%,%,$(G6_SOURCE))/tests/cases
