# Release 1.3's base: spare cell sets on the 125 MHz grade's routed layout. laypnr places the sets
# and routes their tie nets in a scratch layout where every released net is special wiring; the
# tie wiring then goes into the placed layout, and the flow writes its final report and GDS.

.PHONY: spares-layout

SPARES_BUILD := $(BUILD)/spares
SPARES_FLOW := $(SPARES_BUILD)/flow
SPARES_RESULTS := $(SPARES_FLOW)/results/ihp-sg13g2/cfm/spares
SPARES_LOGS := $(SPARES_FLOW)/logs/ihp-sg13g2/cfm/spares
SPARES_START := $(G125_BUILD)/flow/results/final.def
SPARES_ROUNDS := 3
SPARES_SETS := --pitch 150 --region-sets 3 --reach 60 --clearance 0.4

ORFS_SPARES = $(MAKE) --no-print-directory -C $(SPARES_FLOW) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(G125_SOURCE)/flow/config.mk WORK_HOME=$(SPARES_FLOW) FLOW_VARIANT=spares \
  OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(FLOW_THREADS) SYNTH_NETLIST_FILES=$(G125_BUILD)/synth/cfm.v \
  SDC_FILE=$(G125_SOURCE)/constraints/cfm_flow.sdc

SPARES_INPUTS = $(SPARES_START) $(ROOT)/scripts/spare_sets.py $(ROOT)/flow/spares.tcl \
  $(ROOT)/scripts/splice_nets.py $(ROOT)/flow/def_to_db.tcl

# Sets whose ties the router leaves with a violation are dropped, and the sets are placed again
spares-layout: final-125
	mkdir -p $(SPARES_BUILD) $(SPARES_RESULTS) $(SPARES_LOGS)
	@sum=$$(echo "$(SPARES_SETS)" | cat - $(SPARES_INPUTS) | sha256sum); \
	if [ -f $(SPARES_RESULTS)/6_final.gds ] && [ "$$(cat $(SPARES_RESULTS)/spares.inputs 2>/dev/null)" = "$$sum" ]; then \
	  echo "spares-layout: inputs unchanged"; exit 0; \
	fi; \
	rm -f $(SPARES_RESULTS)/6_* $(SPARES_RESULTS)/spares.inputs; \
	: > $(SPARES_BUILD)/dropped.txt; \
	for round in $$(seq $(SPARES_ROUNDS)); do \
	  python3 scripts/spare_sets.py $(SPARES_START) $(foreach lef,$(FLOW_LEFS),--lef $(lef)) $(SPARES_SETS) \
	    --drop $(SPARES_BUILD)/dropped.txt --edits $(SPARES_BUILD)/edits.tcl --summary $(SPARES_BUILD)/sets.txt || exit 1; \
	  SPARES_LEFS="$(FLOW_LEFS)" SPARES_START_DEF=$(SPARES_START) SPARES_EDITS=$(SPARES_BUILD)/edits.tcl \
	  SPARES_PLACED_DEF=$(SPARES_BUILD)/placed.def SPARES_ROUTED_DEF=$(SPARES_BUILD)/tie_routed.def \
	  SPARES_DRC_REPORT=$(SPARES_BUILD)/tie_route.drc SPARES_THREADS=$(FLOW_THREADS) \
	    $(LAYPNR) -no_init -exit -threads $(FLOW_THREADS) flow/spares.tcl > $(SPARES_LOGS)/6_spares_route_$$round.log 2>&1 \
	    || { tail -20 $(SPARES_LOGS)/6_spares_route_$$round.log; exit 1; }; \
	  if [ $$(grep -c 'violation type' $(SPARES_BUILD)/tie_route.drc) -eq 0 ]; then break; fi; \
	  if grep -A1 'violation type' $(SPARES_BUILD)/tie_route.drc | grep 'srcs:' | grep -v 'spare_[0-9]*_'; then \
	    echo "spares-layout: a violation names no spare net"; exit 1; \
	  fi; \
	  if [ $$round -eq $(SPARES_ROUNDS) ]; then echo "spares-layout: violations left after $$round rounds"; exit 1; fi; \
	  grep -o 'spare_[0-9]*_' $(SPARES_BUILD)/tie_route.drc | sed 's/spare_0*\([0-9]\)/\1/; s/_$$//' | sort -un >> $(SPARES_BUILD)/dropped.txt; \
	  echo "spares-layout: round $$round dropped $$(wc -w < $(SPARES_BUILD)/dropped.txt) sets"; \
	done; \
	python3 scripts/splice_nets.py $(SPARES_BUILD)/placed.def $(SPARES_BUILD)/tie_routed.def --nets 'spare_*' \
	  --out $(SPARES_BUILD)/spliced.def || exit 1; \
	cp $(G125_LAYOUT)/6_final.sdc $(SPARES_RESULTS)/6_1_fill.sdc && \
	$(ORFS_SPARES) run RUN_SCRIPT=$(ROOT)/flow/def_to_db.tcl RUN_LOG_NAME_STEM=6_spares_db \
	  LAYOUT_DEF=$(SPARES_BUILD)/spliced.def > $(SPARES_LOGS)/6_spares_db.log 2>&1 \
	  || { tail -20 $(SPARES_LOGS)/6_spares_db.log; exit 1; }; \
	$(ORFS_SPARES) do-6_report do-gds > $(SPARES_LOGS)/6_spares_final.log 2>&1 \
	  || { tail -30 $(SPARES_LOGS)/6_spares_final.log; exit 1; }; \
	echo "$$sum" > $(SPARES_RESULTS)/spares.inputs
	mkdir -p $(SPARES_BUILD)/results
	# Copied only when they differ, so that a run reading them is never cut short
	cmp -s $(SPARES_RESULTS)/6_final.def $(SPARES_BUILD)/results/final.def || cp $(SPARES_RESULTS)/6_final.def $(SPARES_BUILD)/results/final.def
	cmp -s $(SPARES_RESULTS)/6_final.gds $(SPARES_BUILD)/results/final.gds || cp $(SPARES_RESULTS)/6_final.gds $(SPARES_BUILD)/results/final.gds
	cmp -s $(SPARES_RESULTS)/6_final.v $(SPARES_BUILD)/results/final.v || cp $(SPARES_RESULTS)/6_final.v $(SPARES_BUILD)/results/final.v

# Release 1.3: the fix of the BIST idle cycle on the base's spare cells. laypnr makes the generated
# edits, routes the changed nets on Metal1 to Metal3 in a scratch layout where every other net is
# special wiring, and the flow writes the final report and GDS of the spliced layout.

.PHONY: metal-layout

METAL_FLOW := $(METAL_BUILD)/flow
METAL_RESULTS := $(METAL_FLOW)/results/ihp-sg13g2/cfm/metal
METAL_LOGS := $(METAL_FLOW)/logs/ihp-sg13g2/cfm/metal
METAL_START := $(SPARES_BUILD)/results/final.def

ORFS_METAL = $(MAKE) --no-print-directory -C $(METAL_FLOW) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(METAL_SOURCE)/flow/config.mk WORK_HOME=$(METAL_FLOW) FLOW_VARIANT=metal \
  OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(FLOW_THREADS) SYNTH_NETLIST_FILES=$(METAL_BUILD)/synth/cfm.v \
  SDC_FILE=$(METAL_SOURCE)/constraints/cfm_flow.sdc

METAL_INPUTS = $(METAL_START) $(SPARES_BUILD)/results/final.v $(METAL_BUILD)/synth/cfm.v \
  $(ROOT)/scripts/metal_edits.py $(ROOT)/flow/metal.tcl $(ROOT)/scripts/splice_nets.py $(ROOT)/flow/def_to_db.tcl

metal-layout: spares-layout synth-metal
	mkdir -p $(METAL_RESULTS) $(METAL_LOGS)
	@sum=$$(cat $(METAL_INPUTS) | sha256sum); \
	if [ -f $(METAL_RESULTS)/6_final.gds ] && [ "$$(cat $(METAL_RESULTS)/metal.inputs 2>/dev/null)" = "$$sum" ]; then \
	  echo "metal-layout: inputs unchanged"; exit 0; \
	fi; \
	rm -f $(METAL_RESULTS)/6_* $(METAL_RESULTS)/metal.inputs; \
	python3 scripts/metal_edits.py --base $(SPARES_BUILD)/results/final.v --base-def $(METAL_START) \
	  --new $(METAL_BUILD)/synth/cfm.v --edits $(METAL_BUILD)/edits.tcl --summary $(METAL_BUILD)/edits.txt || exit 1; \
	METAL_LEFS="$(FLOW_LEFS)" METAL_START_DEF=$(METAL_START) METAL_EDITS=$(METAL_BUILD)/edits.tcl \
	METAL_CHANGED_DEF=$(METAL_BUILD)/changed.def METAL_PLAN=$(METAL_BUILD)/plan.txt \
	METAL_ROUTED_DEF=$(METAL_BUILD)/routed.def METAL_DRC_REPORT=$(METAL_BUILD)/route.drc \
	METAL_THREADS=$(FLOW_THREADS) \
	  $(LAYPNR) -no_init -exit -threads $(FLOW_THREADS) flow/metal.tcl > $(METAL_LOGS)/6_metal_route.log 2>&1 \
	  || { tail -20 $(METAL_LOGS)/6_metal_route.log; exit 1; }; \
	grep '^metal:' $(METAL_LOGS)/6_metal_route.log; \
	if [ $$(grep -c 'violation type' $(METAL_BUILD)/route.drc) -ne 0 ]; then \
	  echo "metal-layout: the router left violations"; grep -A2 'violation type' $(METAL_BUILD)/route.drc | head -20; exit 1; \
	fi; \
	python3 scripts/splice_nets.py $(METAL_BUILD)/changed.def $(METAL_BUILD)/routed.def --plan $(METAL_BUILD)/plan.txt \
	  --out $(METAL_BUILD)/spliced.def || exit 1; \
	cp $(SPARES_RESULTS)/6_1_fill.sdc $(METAL_RESULTS)/6_1_fill.sdc && \
	$(ORFS_METAL) run RUN_SCRIPT=$(ROOT)/flow/def_to_db.tcl RUN_LOG_NAME_STEM=6_metal_db \
	  LAYOUT_DEF=$(METAL_BUILD)/spliced.def > $(METAL_LOGS)/6_metal_db.log 2>&1 \
	  || { tail -20 $(METAL_LOGS)/6_metal_db.log; exit 1; }; \
	$(ORFS_METAL) do-6_report do-gds > $(METAL_LOGS)/6_metal_final.log 2>&1 \
	  || { tail -30 $(METAL_LOGS)/6_metal_final.log; exit 1; }; \
	echo "$$sum" > $(METAL_RESULTS)/metal.inputs
	mkdir -p $(METAL_BUILD)/results
	cmp -s $(METAL_RESULTS)/6_final.def $(METAL_BUILD)/results/final.def || cp $(METAL_RESULTS)/6_final.def $(METAL_BUILD)/results/final.def
	cmp -s $(METAL_RESULTS)/6_final.gds $(METAL_BUILD)/results/final.gds || cp $(METAL_RESULTS)/6_final.gds $(METAL_BUILD)/results/final.gds
	cmp -s $(METAL_RESULTS)/6_final.v $(METAL_BUILD)/results/final.v || cp $(METAL_RESULTS)/6_final.v $(METAL_BUILD)/results/final.v
