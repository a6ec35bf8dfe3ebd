# Release 1.1: the retire write, as a functional change on the routed database of release 1.0.
# The sources of release 1.0 stay as they are; the patches in eco/ apply to a copy under build/eco.

.PHONY: eco-source eco-synth eco-cases eco-layout eco-handoff eco-signoff eco-pictures

ECO_BUILD := $(BUILD)/eco
ECO_SOURCE := $(ECO_BUILD)/source
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_COPY := Makefile design.json rtl tb model tests tools constraints flow scripts
ECO_RESULTS := $(FLOW_WORK)/results/ihp-sg13g2/cfm/eco
ECO_LOGS := $(FLOW_WORK)/logs/ihp-sg13g2/cfm/eco
ECO_REPORTS := $(FLOW_WORK)/reports/ihp-sg13g2/cfm/eco
ECO_NETLIST := $(ECO_BUILD)/synth/cfm.v
ECO_LIBERTY := $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib

ORFS_ECO := $(subst FLOW_VARIANT=base,FLOW_VARIANT=eco,$(subst SYNTH_NETLIST_FILES=$(FLOW_NETLIST),SYNTH_NETLIST_FILES=$(ECO_NETLIST),$(ORFS)))

# Patched copy, and its design description with paths from the project's root
eco-source:
	rm -rf $(ECO_SOURCE).new
	mkdir -p $(ECO_SOURCE).new
	cp -r $(ECO_COPY) $(ECO_SOURCE).new/
	for patch in $(ECO_PATCHES); do patch -p1 -s -d $(ECO_SOURCE).new < $$patch || exit 1; done
	rm -rf $(ECO_SOURCE)
	mv $(ECO_SOURCE).new $(ECO_SOURCE)
	python3 scripts/eco_design.py $(ECO_SOURCE)/design.json --root $(patsubst $(ROOT)/%,%,$(ECO_SOURCE)) \
	  --out $(ECO_BUILD)/design.json

# Synthesis of the patched RTL, with the same script and settings as release 1.0
eco-synth: eco-source
	$(MAKE) --no-print-directory -C $(ECO_SOURCE) synth BUILD=$(ECO_BUILD) THREADS=$(THREADS)

# The alias case of the patched bench, from the patched model
eco-cases: eco-source
	python3 $(ECO_SOURCE)/model/gen_cases.py --out tests/cases

# Cones of the change and their edits on the routed netlist of release 1.0
$(ECO_BUILD)/edits.tcl: $(ECO_NETLIST) $(FLOW_RESULTS)/6_final.v scripts/eco_cones.py
	python3 scripts/eco_cones.py --liberty $(ECO_LIBERTY) --routed $(FLOW_RESULTS)/6_final.v --new $(ECO_NETLIST) \
	  --hold scan_en=0 --hold scan_mode=0 --inserted 'scan_out*' --edits $@.new --summary $(ECO_BUILD)/cones.txt
	mv $@.new $@

# The change stage on a copy of the routed database, then the flow's final report and GDS. It
# reruns when the content of its inputs changes.
ECO_INPUTS = $(ECO_BUILD)/edits.tcl $(ROOT)/flow/eco.tcl $(FLOW_RESULTS)/6_final.odb

eco-layout: $(ECO_BUILD)/edits.tcl
	mkdir -p $(ECO_RESULTS) $(ECO_LOGS) $(ECO_REPORTS) $(ECO_BUILD)/results
	@sum=$$(cat $(ECO_INPUTS) | sha256sum); \
	if [ -f $(ECO_RESULTS)/6_final.gds ] && [ "$$(cat $(ECO_RESULTS)/eco.inputs 2>/dev/null)" = "$$sum" ]; then \
	  echo "eco-layout: inputs unchanged"; exit 0; \
	fi; \
	rm -f $(ECO_RESULTS)/6_* $(ECO_RESULTS)/eco.inputs; \
	cp $(FLOW_RESULTS)/6_final.odb $(ECO_RESULTS)/6_eco_start.odb && \
	cp $(FLOW_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_eco_start.sdc && \
	$(ORFS_ECO) run RUN_SCRIPT=$(ROOT)/flow/eco.tcl RUN_LOG_NAME_STEM=6_eco ECO_EDITS=$(ECO_BUILD)/edits.tcl \
	  > $(ECO_LOGS)/6_eco_run.log 2>&1 || { tail -30 $(ECO_LOGS)/6_eco_run.log; exit 1; }; \
	grep '^eco:' $(ECO_LOGS)/6_eco_run.log; \
	cp $(ECO_RESULTS)/6_eco_start.sdc $(ECO_RESULTS)/6_1_fill.sdc && \
	$(ORFS_ECO) do-6_report do-gds > $(ECO_LOGS)/6_eco_final.log 2>&1 || { tail -30 $(ECO_LOGS)/6_eco_final.log; exit 1; }; \
	echo "$$sum" > $(ECO_RESULTS)/eco.inputs
	cp $(ECO_RESULTS)/6_final.def $(ECO_BUILD)/results/final.def
	cp $(ECO_RESULTS)/6_final.gds $(ECO_BUILD)/results/final.gds
	cp $(ECO_RESULTS)/6_final.v $(ECO_BUILD)/results/final.v

# Hand-off views of release 1.1, with antenna figures on the abstract's pins
eco-handoff: eco-layout
	$(MAKE) --no-print-directory handoff HANDOFF=$(ECO_BUILD)/handoff HANDOFF_LAYOUT=$(ECO_RESULTS) HANDOFF_PIN_ANTENNAS=1

# Sign-off of release 1.1: the build of release 1.0, the change on its routed database, the views,
# and the same checks as make signoff with the change's configuration
eco-signoff:
	$(MAKE) --no-print-directory signoff SIGNOFF_CONFIG=signoff/cfm_eco.toml \
	  SIGNOFF_BUILDS="synth final eco-synth eco-layout eco-handoff" SIGNOFF_DEF=$(ECO_BUILD)/results/final.def \
	  SCAN_LAYOUT=$(ECO_RESULTS)/6_final DFT_WORK=$(ECO_BUILD)/dft HANDOFF=$(ECO_BUILD)/handoff

# Pictures of release 1.1 for the README and the run record, committed with these rules: the routed
# layout, and the cells that the change added over the released ones
eco-pictures:
	$(MAKE) --no-print-directory routed-picture ROUTED_PICTURE_DEF=$(ECO_BUILD)/results/final.def
	$(PYTHON_EXE) scripts/eco_picture.py --start $(FLOW_WORK)/results/final.def \
	  --final $(ECO_BUILD)/results/final.def --out runs/eco_added_cells.png --pixels 700
