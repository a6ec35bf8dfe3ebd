# Hand-off views of the routed block, written by laypnr from the final database (parasitics by
# OpenROAD from the final DEF)

.PHONY: handoff

HANDOFF ?= $(BUILD)/handoff
HANDOFF_LAYOUT ?= $(FLOW_RESULTS)
HANDOFF_DB = $(HANDOFF_LAYOUT)/6_final.odb
HANDOFF_LOGS = $(HANDOFF)/logs
HANDOFF_RUN = $(LAYPNR) -no_init -exit -threads $(THREADS)
# Extraction runs in OpenROAD, which the sign-off command extracts with: on the 125 MHz grade's
# layout, laypnr's extract_parasitics with the same rules gave nets under 20 fF a median 7% more
# capacitance than OpenROAD's (1.7% in all), and the hand-off timing then read setup 61 ps under
# sign-off; OpenROAD's on the same DEF equals sign-off's parasitics net for net
HANDOFF_EXTRACT_RUN = openroad -no_init -exit -threads $(THREADS)
HANDOFF_CONSTRAINTS := $(wildcard $(ROOT)/constraints/*.sdc)
HANDOFF_CORNERS := slow typ fast
HANDOFF_MODES := func bist shift capture

HANDOFF_VIEWS = $(addprefix $(HANDOFF)/,cfm.gds cfm.lef cfm.v \
  $(foreach corner,$(HANDOFF_CORNERS),cfm_$(corner).spef cfm_$(corner).lib) \
  $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),cfm_$(mode)_$(corner).sdc)))

handoff: $(HANDOFF_VIEWS)
	@ls -l $(HANDOFF_VIEWS)

$(HANDOFF_LAYOUT)/6_final.%:
	@echo "$@ is missing: run make final first"; exit 1

# Layout and netlist as the flow wrote them
$(HANDOFF)/cfm.gds: $(HANDOFF_LAYOUT)/6_final.gds
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/cfm.v: $(HANDOFF_LAYOUT)/6_final.v
	mkdir -p $(@D)
	cp $< $@

# Parasitics: nominal extraction, and the other corners through the unit line
$(HANDOFF)/cfm_typ.spef: $(HANDOFF_LAYOUT)/6_final.def flow/extract_corner.tcl
	@echo "parasitics, typical: $@"
	@mkdir -p $(HANDOFF_LOGS)
	@HANDOFF_LEFS="$(FLOW_LEFS)" HANDOFF_DEF=$(HANDOFF_LAYOUT)/6_final.def HANDOFF_CORNER=typ \
	  HANDOFF_RULES=$(HANDOFF_RCX_RULES) HANDOFF_OUT=$@ \
	  $(HANDOFF_EXTRACT_RUN) flow/extract_corner.tcl > $(HANDOFF_LOGS)/cfm_typ_spef.log 2>&1 \
	  || { rm -f $@; tail -20 $(HANDOFF_LOGS)/cfm_typ_spef.log; exit 1; }

$(HANDOFF)/cfm_slow.spef $(HANDOFF)/cfm_fast.spef: $(HANDOFF)/cfm_%.spef: $(HANDOFF)/cfm_typ.spef
	grep -q '^\*C_UNIT 1 PF$$' $<
	sed -e 's/^\*C_UNIT 1 PF$$/*C_UNIT $(HANDOFF_CAP_UNIT.$*) PF/' $< > $@

# Abstract. With HANDOFF_PIN_ANTENNAS=1 it is written to the logs folder
# first, and the gate and diffusion areas that the writer gives each signal
# pin are checked against the sums over the cells on its net, and added where
# a pin has none.
HANDOFF_PIN_ANTENNAS ?= 0
ifeq ($(HANDOFF_PIN_ANTENNAS),1)
HANDOFF_ABSTRACT = $(HANDOFF_LOGS)/cfm_abstract.lef
else
HANDOFF_ABSTRACT = $(HANDOFF)/cfm.lef
endif

$(HANDOFF_ABSTRACT): $(HANDOFF_DB) flow/abstract_lef.tcl
	@echo "abstract: $@"
	@mkdir -p $(HANDOFF_LOGS)
	@HANDOFF_DB=$(HANDOFF_DB) HANDOFF_OUT=$@ \
	  $(HANDOFF_RUN) flow/abstract_lef.tcl > $(HANDOFF_LOGS)/cfm_lef.log 2>&1 \
	  || { rm -f $@; tail -20 $(HANDOFF_LOGS)/cfm_lef.log; exit 1; }

ifeq ($(HANDOFF_PIN_ANTENNAS),1)
$(HANDOFF)/cfm.lef: $(HANDOFF_ABSTRACT) $(HANDOFF_DB) flow/pin_antennas.tcl
	@echo "pin antennas: $@"
	@HANDOFF_DB=$(HANDOFF_DB) HANDOFF_LEF_IN=$< HANDOFF_OUT=$@ \
	  $(HANDOFF_RUN) flow/pin_antennas.tcl > $(HANDOFF_LOGS)/cfm_pin_antennas.log 2>&1 \
	  || { rm -f $@; tail -20 $(HANDOFF_LOGS)/cfm_pin_antennas.log; exit 1; }
	@grep '^pin antennas:' $(HANDOFF_LOGS)/cfm_pin_antennas.log
endif

# Libraries of each corner. The memories' fast corner is characterized at -55 C.
CELL_CORNER.slow := slow_1p08V_125C
CELL_CORNER.typ := typ_1p20V_25C
CELL_CORNER.fast := fast_1p32V_m40C
SRAM_CORNER.slow := slow_1p08V_125C
SRAM_CORNER.typ := typ_1p20V_25C
SRAM_CORNER.fast := fast_1p32V_m55C
corner_libs = $(PLATFORM_DIR)/lib/sg13g2_stdcell_$(CELL_CORNER.$(1)).lib \
  $(foreach name,$(SRAM_NAMES),$(SRAM_DIR)/lib/$(name)_$(SRAM_CORNER.$(1)).lib)

# Timing models in functional mode, one corner a session, because with several
# corners loaded every model gets the slow clock-to-output
$(HANDOFF)/cfm_%.lib: $(HANDOFF_DB) $(HANDOFF)/cfm_%.spef flow/timing_model.tcl $(HANDOFF_CONSTRAINTS) | $(SYNTH_DIR)/design.tcl
	@echo "timing model, $* corner: $@"
	@mkdir -p $(HANDOFF_LOGS)
	@HANDOFF_LIBS="$(call corner_libs,$*)" HANDOFF_CORNER=$* HANDOFF_DB=$(HANDOFF_DB) \
	  HANDOFF_SPEF=$(HANDOFF)/cfm_$*.spef HANDOFF_SDC=$(ROOT)/constraints/cfm_func.sdc HANDOFF_OUT=$@ \
	  $(HANDOFF_RUN) flow/timing_model.tcl > $(HANDOFF_LOGS)/cfm_$*_lib.log 2>&1 \
	  || { rm -f $@; tail -20 $(HANDOFF_LOGS)/cfm_$*_lib.log; exit 1; }

# Flat constraints of each mode at each corner. The port budgets count from the register whose
# clock arrives nearest the mean of the port registers', and that register differs between the
# corners, so each corner's file resolves them with its own models and parasitics, as sign-off does.
$(HANDOFF)/cfm_%.sdc: $(HANDOFF_DB) $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/cfm_$(corner).spef) flow/mode_sdc.tcl \
  $(HANDOFF_CONSTRAINTS) | $(SYNTH_DIR)/design.tcl
	@echo "constraints, $(call timing_mode,$*) mode at the $(call timing_corner,$*) corner: $@"
	@mkdir -p $(HANDOFF_LOGS)
	@HANDOFF_LIBS="$(call corner_libs,$(call timing_corner,$*))" HANDOFF_DB=$(HANDOFF_DB) \
	  HANDOFF_SPEF=$(HANDOFF)/cfm_$(call timing_corner,$*).spef \
	  HANDOFF_SDC=$(ROOT)/constraints/cfm_$(call timing_mode,$*).sdc HANDOFF_OUT=$@ \
	  $(HANDOFF_RUN) flow/mode_sdc.tcl > $(HANDOFF_LOGS)/cfm_$*_sdc.log 2>&1 \
	  || { rm -f $@; tail -20 $(HANDOFF_LOGS)/cfm_$*_sdc.log; exit 1; }

# Timing of the written views, each mode at each corner in a session of its
# own, against the sign-off report. Every session runs, so the comparison
# sees all that failed.
.PHONY: handoff-timing

SIGNOFF_REPORT ?= $(BUILD)/signoff/cfm/report.json
HANDOFF_TIMING_JOBS ?= 3
HANDOFF_TIMING_RUN = $(LAYPNR) -no_init -exit -threads 1
HANDOFF_TIMING_LOGS = $(foreach mode,$(HANDOFF_MODES),\
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_LOGS)/cfm_$(mode)_$(corner)_timing.log))

handoff-timing:
	@status=0; \
	$(MAKE) --no-print-directory -k -j $(HANDOFF_TIMING_JOBS) $(HANDOFF_TIMING_LOGS) || status=1; \
	python3 scripts/compare_handoff_timing.py --logs $(HANDOFF_LOGS) --report $(SIGNOFF_REPORT) \
	  --modes $(HANDOFF_MODES) $(foreach corner,$(HANDOFF_CORNERS),--corner $(corner)=$(CELL_CORNER.$(corner))) \
	  || status=1; \
	exit $$status

timing_mode = $(word 1,$(subst _, ,$(1)))
timing_corner = $(word 2,$(subst _, ,$(1)))

$(HANDOFF_LOGS)/cfm_%_timing.log: flow/handoff_timing.tcl FORCE | $(SYNTH_DIR)/design.tcl
	@mkdir -p $(@D)
	@rm -f $@ $@.failed
	@echo "timing, $(call timing_mode,$*) mode at the $(call timing_corner,$*) corner: $@"
	@HANDOFF_LIBS="$(call corner_libs,$(call timing_corner,$*))" HANDOFF_NETLIST=$(HANDOFF)/cfm.v \
	  HANDOFF_SPEF=$(HANDOFF)/cfm_$(call timing_corner,$*).spef HANDOFF_SDC=$(HANDOFF)/cfm_$*.sdc \
	  $(HANDOFF_TIMING_RUN) flow/handoff_timing.tcl > $@ 2>&1 \
	  || { mv $@ $@.failed; tail -5 $@.failed; exit 1; }
