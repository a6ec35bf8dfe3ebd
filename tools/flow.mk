# Layout flow: OpenROAD-flow-scripts run by laypnr on the synthesis netlist

export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT ?= /opt/pdk

FLOW_WORK := $(BUILD)/flow
FLOW_RESULTS := $(FLOW_WORK)/results/ihp-sg13g2/cfm/base
FLOW_LOGS := $(FLOW_WORK)/logs/ihp-sg13g2/cfm/base
FLOW_REPORTS := $(FLOW_WORK)/reports/ihp-sg13g2/cfm/base
FLOW_NETLIST ?= $(BUILD)/synth/cfm.v
FLOW_SDC ?= $(ROOT)/constraints/cfm_flow.sdc
FLOW_PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
LAYPNR := /usr/local/bin/laypnr

# The thread count is fixed, since placement and routing results depend on it
FLOW_THREADS := 8

# The netlist is copied in by the rule below, so -o keeps the flow from
# running its own synthesis on each call.
ORFS := $(MAKE) --no-print-directory -C $(FLOW_WORK) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(ROOT)/flow/config.mk WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=base \
  OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(FLOW_THREADS) \
  SYNTH_NETLIST_FILES=$(FLOW_NETLIST) SDC_FILE=$(FLOW_SDC) \
  -o $(FLOW_RESULTS)/1_2_yosys.v -o $(FLOW_RESULTS)/1_2_yosys.sdc

# Settings of the tool's own, given ahead of the floorplan
export PRE_FLOORPLAN_TCL := $(ROOT)/tools/flow_settings.tcl

# The tree builder spends skew on timing unless bounded, and the port
# registers must stay within 0.3 ns or so of each other. These arguments
# replace the stage's own, so the cluster size of 8 is given again.
export CTS_ARGS := -sink_clustering_size 8 -max_skew 0.3

# The current releases' tree step walks from each memory up the tree through buffers alone, so
# their trees are built of buffers (CTS_BUFFERS_ONLY=1 from the project's Makefile)
CTS_BUFFERS_ONLY ?= 0
ifeq ($(CTS_BUFFERS_ONLY),1)
CTS_ARGS += -no_inverters
endif

# Stage inputs the flow does not track itself
FLOORPLAN_INPUTS := $(ROOT)/flow/config.mk $(ROOT)/flow/tracks.tcl $(ROOT)/flow/layers.tcl \
  $(ROOT)/flow/scan_replace.tcl $(ROOT)/tools/flow_settings.tcl
PLACE_INPUTS := $(ROOT)/flow/global_place.tcl $(ROOT)/flow/scan_stitch.tcl
CTS_INPUTS := $(ROOT)/flow/cts.tcl
ROUTE_INPUTS := $(ROOT)/flow/route.tcl $(ROOT)/flow/antennas.tcl

# Removes a stage's database when the content of one of its inputs has changed since the stage
# last ran, so that the flow restarts from that stage
define restart-from
	@mkdir -p $(dir $(1))
	@sum=$$(cat $(2) | sha256sum); \
	if [ -f $(1) ] && [ "$$(cat $(1).inputs 2>/dev/null)" != "$$sum" ]; then \
	  echo "inputs of $(notdir $(1)) changed: restarting from it"; rm -f $(1); \
	fi; \
	echo "$$sum" > $(1).inputs

endef

FLOW_LEFS := $(FLOW_PLATFORM)/lef/sg13g2_tech.lef $(FLOW_PLATFORM)/lef/sg13g2_stdcell.lef \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef

.PHONY: floorplan place cts global-route route final place-check check-floorplan layout-picture routed-picture equiv-placed \
  paths-by-class

# The flow reads the constraints once, when it loads the netlist, so a
# change to either starts it from there. Both are copied only when their content differs, so
# that a synthesis run that gives the same netlist restarts nothing.
$(FLOW_RESULTS)/1_2_yosys.v: $(FLOW_NETLIST) $(FLOW_SDC) $(wildcard $(ROOT)/constraints/*.sdc)
	mkdir -p $(FLOW_RESULTS) $(FLOW_LOGS) $(FLOW_REPORTS)
	cat $(FLOW_SDC) $(sort $(wildcard $(ROOT)/constraints/*.sdc)) > $(FLOW_RESULTS)/1_2_yosys.sdc.new
	if ! cmp -s $(FLOW_NETLIST) $@ || ! cmp -s $(FLOW_RESULTS)/1_2_yosys.sdc.new $(FLOW_RESULTS)/1_2_yosys.inputs; then \
	  cp $(FLOW_NETLIST) $@; cp $(FLOW_SDC) $(FLOW_RESULTS)/1_2_yosys.sdc; \
	  mv $(FLOW_RESULTS)/1_2_yosys.sdc.new $(FLOW_RESULTS)/1_2_yosys.inputs; rm -f $(FLOW_RESULTS)/1_synth.odb; \
	fi
	rm -f $(FLOW_RESULTS)/1_2_yosys.sdc.new

floorplan: $(FLOW_RESULTS)/1_2_yosys.v
	$(call restart-from,$(FLOW_RESULTS)/2_1_floorplan.odb,$(FLOORPLAN_INPUTS))
	$(ORFS) floorplan

place: floorplan
	$(call restart-from,$(FLOW_RESULTS)/3_3_place_gp.odb,$(PLACE_INPUTS))
	$(ORFS) place

cts: place
	$(call restart-from,$(FLOW_RESULTS)/4_1_cts.odb,$(CTS_INPUTS))
	$(ORFS) cts

global-route: cts
	$(call restart-from,$(FLOW_RESULTS)/5_1_grt.odb,$(ROUTE_INPUTS))
	$(ORFS) grt

route: global-route
	$(ORFS) route

final: route
	$(ORFS) finish
	cp $(FLOW_RESULTS)/1_2_yosys.v $(FLOW_WORK)/results/synth.v
	cp $(FLOW_RESULTS)/6_final.def $(FLOW_WORK)/results/final.def
	cp $(FLOW_RESULTS)/6_final.gds $(FLOW_WORK)/results/final.gds

# Placed design as DEF, for the checks, the pictures and early sign-off
$(FLOW_WORK)/results/placed.def: $(FLOW_RESULTS)/3_place.odb
	rm -f $(FLOW_RESULTS)/3_place.odb.def
	$(ORFS) 3_place.odb.def
	cp $(FLOW_RESULTS)/3_place.odb.def $@

# The flow through placement and stitching, held to its constraints,
# supplies and floorplan
# The current releases bound the BIST enable to the macros' A_BIST_EN pins, which have no timing
# arc, and laypnr notes that the bound cuts paths there (STA-3441). No path passes through a macro
# input, so the note is let pass for those pins alone.
place-check: place $(FLOW_WORK)/results/placed.def
	rm -f $(FLOW_REPORTS)/place_check.json
	-$(ORFS) run RUN_SCRIPT=$(ROOT)/tools/place_check.tcl RUN_LOG_NAME_STEM=place_check \
	  OR_ARGS="--no-guess --allow STA-3441:A_BIST_EN --run-record $(FLOW_REPORTS)/place_check.json" > /dev/null
	@grep -q '"end": "pass"' $(FLOW_REPORTS)/place_check.json \
	  || { tail -20 $(FLOW_LOGS)/place_check.log; echo "place check failed"; exit 1; }
	@echo "place check passed: constraints, placement and supplies"
	$(MAKE) --no-print-directory check-floorplan

check-floorplan: $(FLOW_WORK)/results/placed.def
	python3 $(ROOT)/scripts/check_floorplan.py $< --config $(ROOT)/flow/config.mk \
	  $(foreach lef,$(FLOW_LEFS),--lef $(lef))

# Placed netlist, scan included, for equivalence with the RTL
$(FLOW_WORK)/results/placed.v: $(FLOW_RESULTS)/3_place.odb
	$(ORFS) run RUN_SCRIPT=$(ROOT)/flow/write_netlist.tcl RUN_LOG_NAME_STEM=placed_netlist \
	  NETLIST_DB=$< NETLIST_OUT=$@ > /dev/null
	test -s $@

equiv-placed: $(FLOW_WORK)/results/placed.v
	$(MAKE) --no-print-directory equiv NETLIST=$<

# Placed layout pictures
layout-picture: $(FLOW_WORK)/results/placed.def
	PICTURE_LEFS="$(FLOW_LEFS)" PICTURE_DEF=$< PICTURE_PREFIX=$(FLOW_WORK)/placed \
	QT_QPA_PLATFORM=offscreen openroad -exit $(ROOT)/flow/picture.tcl > $(FLOW_LOGS)/picture.log 2>&1
	ls $(FLOW_WORK)/placed_*.png

# Small picture of the routed layout for the README, committed with this rule
ROUTED_PICTURE_DEF ?= $(FLOW_WORK)/results/final.def
ROUTED_PICTURE_OUT ?= runs/cfm_routed.png

routed-picture: $(ROUTED_PICTURE_DEF)
	PICTURE_LEFS="$(FLOW_LEFS)" PICTURE_DEF=$< PICTURE_PREFIX=$(FLOW_WORK)/routed PICTURE_PIXELS=440 \
	QT_QPA_PLATFORM=offscreen openroad -exit $(ROOT)/flow/picture.tcl > $(FLOW_LOGS)/routed_picture.log 2>&1
	cp $(FLOW_WORK)/routed_cells.png $(ROUTED_PICTURE_OUT)

# Worst paths by class of one stage's database, for the run records:
# make paths-by-class PATHS_STAGE=3_place PATHS_PARASITICS=placement (or 4_cts, 5_1_grt with global_routing,
# or 6_final with spef and PATHS_SPEF_SLOW, PATHS_SPEF_FAST and a PATHS_NAME for the report)
PATHS_STAGE ?= 3_place
PATHS_PARASITICS ?= placement
PATHS_NAME ?= $(PATHS_STAGE)

paths-by-class:
	$(ORFS) run RUN_SCRIPT=$(ROOT)/flow/paths_by_class.tcl RUN_LOG_NAME_STEM=paths_$(PATHS_NAME) \
	  PATHS_DB=$(FLOW_RESULTS)/$(PATHS_STAGE).odb PATHS_PARASITICS=$(PATHS_PARASITICS) \
	  PATHS_SPEF_SLOW=$(PATHS_SPEF_SLOW) PATHS_SPEF_FAST=$(PATHS_SPEF_FAST) \
	  PATHS_OUT=$(FLOW_REPORTS)/paths_$(PATHS_NAME).txt > $(FLOW_LOGS)/paths_$(PATHS_NAME).run.log 2>&1 \
	  || { tail -20 $(FLOW_LOGS)/paths_$(PATHS_NAME).run.log; exit 1; }
	sed -n '1,/^$$/p' $(FLOW_REPORTS)/paths_$(PATHS_NAME).txt
