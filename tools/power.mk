# Power of a final netlist at the typical corner, from gate-level activity in Poppy and OpenROAD's
# power report

.PHONY: power power-6 power-6p

# One release's build: its copy of the sources, final netlist, typical parasitics and functional
# constraints
POWER_COPY ?= $(BUILD)/g6
POWER_NAME ?= $(notdir $(POWER_COPY))
POWER_SOURCE ?= $(POWER_COPY)/source
POWER_DESIGN ?= $(POWER_COPY)/design.json
POWER_NETLIST ?= $(POWER_COPY)/handoff/cfm.v
POWER_SPEF ?= $(POWER_COPY)/handoff/cfm_typ.spef
POWER_SDC ?= $(POWER_SOURCE)/constraints/cfm_func.sdc
POWER_OUT ?= $(BUILD)/power/$(POWER_NAME)
POWER_DENSE ?= tests/cases/dense
POWER_WORKLOADS := bist workload dense

power-6:
	$(MAKE) --no-print-directory power POWER_NAME=cfm6 POWER_COPY=$(BUILD)/g6

power-6p:
	$(MAKE) --no-print-directory power POWER_NAME=cfm6_power POWER_COPY=$(BUILD)/g6p

power: $(foreach workload,$(POWER_WORKLOADS),$(POWER_OUT)/$(workload)/power.json)
	python3 scripts/power_table.py table --out $(POWER_OUT) --release $(POWER_NAME) $(POWER_WORKLOADS)
	@cat $(foreach workload,$(POWER_WORKLOADS),$(POWER_OUT)/$(workload)/seconds.txt)

# Runs of the locked bench. The window of the BIST is the bench's own, as sign-off takes it. The
# sustained workload is the workload case at full rate: its 8,168 beats before the 24 isolated
# latency beats. The dense stimulus is taken from its third frame on, once both table sets and the
# grid hold the frame before.
POWER_TEST.bist = +test=bist +power_watch_ready
POWER_TEST.workload = +test=workload
POWER_TEST.dense = +test=density +cases=$(abspath $(POWER_DENSE))
POWER_BEATS.workload = --case $(POWER_SOURCE)/tests/cases/workload --first-frame 1 --tail 24
POWER_BEATS.dense = --case $(POWER_DENSE)/density --first-frame 3 --tail 1
POWER_MODE.bist := bist
POWER_MODE.workload := beats
POWER_MODE.dense := beats

# Each run's window and activity are kept, so that a later step reruns alone
.SECONDARY: $(foreach workload,$(POWER_WORKLOADS),$(POWER_OUT)/$(workload)/window.txt $(POWER_OUT)/$(workload)/activity.vcd)

POWER_PERIOD = $(shell python3 -c 'import json; print(json.load(open("$(POWER_DESIGN)"))["clocks"][0]["period_ns"])')
POWER_MACROS = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(POWER_DESIGN)"))["macros"]))')

# Simulator: the netlist with the kit's cell models, without their delays, from a random start of
# every register as sign-off's runs have; the memories' models are the bench's
POWER_KIT_VERILOG = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
POWER_SIM = poppy sim --top cfm_tb --top power_window --timescale 1ns/1ps --threads $(THREADS) --seed 1
POWER_GATE_OPTIONS := -nospecify -initreg random:1

# Power tool: the typical corner of the cells and memories, each memory's Liberty taken from the
# platform where it has one, as synthesis does
POWER_PLATFORM = $(FLOW_HOME)/platforms/ihp-sg13g2
POWER_SRAM = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
POWER_LEFS = $(POWER_PLATFORM)/lef/sg13g2_tech.lef $(POWER_PLATFORM)/lef/sg13g2_stdcell.lef \
  $(foreach name,$(POWER_MACROS),$(POWER_SRAM)/lef/$(name).lef)
POWER_LIBS = $(POWER_PLATFORM)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(foreach name,$(POWER_MACROS),$(firstword $(wildcard $(POWER_PLATFORM)/lib/$(name)_typ_1p20V_25C.lib \
  $(POWER_SRAM)/lib/$(name)_typ_1p20V_25C.lib)))

# File lists: the RTL as the bench runs it, and the final netlist in its place. The bench and the
# window come ahead of the cell models, whose time scale would otherwise carry over to them.
$(POWER_OUT)/rtl.f: $(POWER_DESIGN)
	@test -f $(POWER_NETLIST) || { echo "power: no final netlist $(POWER_NETLIST)"; exit 1; }
	mkdir -p $(@D)
	python3 -c 'import json; d = json.load(open("$<")); print("\n".join(d["files"] + d["bench"]["files"]))' > $@
	printf '%s\n' $(sort $(wildcard $(POWER_SOURCE)/tb/cells/*.sv)) $(sort $(wildcard $(POWER_SOURCE)/tb/models/*.sv)) \
	  scripts/power_window.sv >> $@

$(POWER_OUT)/gate.f: $(POWER_DESIGN) $(POWER_NETLIST)
	mkdir -p $(@D)
	python3 -c 'import json; print("\n".join(json.load(open("$<"))["bench"]["files"]))' > $@
	printf '%s\n' scripts/power_window.sv $(sort $(wildcard $(POWER_SOURCE)/tb/models/*.sv)) $(POWER_NETLIST) \
	  $(POWER_KIT_VERILOG)/sg13g2_udp.v $(POWER_KIT_VERILOG)/sg13g2_stdcell.v >> $@

# RTL run: it must pass as sim.mk passes a run, and it gives the window in ns. Globbing is off
# for the plusargs.
$(POWER_OUT)/%/window.txt: $(POWER_OUT)/rtl.f scripts/power_window.sv scripts/power_table.py
	mkdir -p $(@D)
	set -f; beats="$(if $(POWER_BEATS.$*),$$(python3 scripts/power_table.py beats $(POWER_BEATS.$*)))"; \
	  [ -z "$(POWER_BEATS.$*)" ] || [ -n "$$beats" ] || exit 1; \
	  set -- $$beats; start=$$(date +%s.%N); \
	  $(POWER_SIM) -f $< --cache $(POWER_OUT)/rtl-cache $(POWER_TEST.$*) +period_ns=$(POWER_PERIOD) \
	    $${1:++power_first_beat=$$1} $${2:++power_last_beat=$$2} > $(@D)/rtl.log 2> $(@D)/rtl.err; \
	  status=$$?; \
	  printf '%-9s RTL run        %6.1f s\n' $* $$(awk "BEGIN { print $$(date +%s.%N) - $$start }") > $(@D)/seconds.txt; \
	  [ $$status -eq 0 ] || { echo "power: RTL run of $* exited with $$status"; tail -5 $(@D)/rtl.err; exit 1; }
	python3 scripts/power_table.py window --log $(@D)/rtl.log --err $(@D)/rtl.err --mode $(POWER_MODE.$*) --period $(POWER_PERIOD) \
	  --failed '$(SIM_ASSERTION_FAILED)' > $@.new && mv $@.new $@
	@echo "power: $* window $$(cat $@) ns"

# Gate-level run over the window, dumping the block's pins, then ended
$(POWER_OUT)/%/activity.vcd: $(POWER_OUT)/%/window.txt $(POWER_OUT)/gate.f
	rm -f $@
	set -f; read start end < $<; set -- $$(grep -o 'beat [0-9]* taken' $(@D)/rtl.log | cut -d' ' -f2); \
	  begin=$$(date +%s.%N); \
	  $(POWER_SIM) $(POWER_GATE_OPTIONS) -f $(POWER_OUT)/gate.f --cache $(POWER_OUT)/gate-cache $(POWER_TEST.$*) \
	    +period_ns=$(POWER_PERIOD) $${1:++power_first_beat=$$1} $${2:++power_last_beat=$$2} \
	    +power_from_ns=$$start +power_to_ns=$$end +power_vcd=$@.new > $(@D)/gate.log 2> $(@D)/gate.err; \
	  status=$$?; \
	  printf '%-9s gate-level run %6.1f s\n' $* $$(awk "BEGIN { print $$(date +%s.%N) - $$begin }") >> $(@D)/seconds.txt; \
	  [ $$status -eq 0 ] || { echo "power: gate-level run of $* exited with $$status"; tail -5 $(@D)/gate.err; exit 1; }
	python3 scripts/power_table.py check --rtl $(@D)/rtl.log --gate $(@D)/gate.log --err $(@D)/gate.err \
	  --failed '$(SIM_ASSERTION_FAILED)'
	mv $@.new $@

$(POWER_OUT)/%/power.json: $(POWER_OUT)/%/activity.vcd scripts/power_measure.tcl
	rm -f $@
	start=$$(date +%s.%N); \
	POWER_LEFS="$(POWER_LEFS)" POWER_LIBS="$(POWER_LIBS)" POWER_NETLIST=$(POWER_NETLIST) POWER_SDC=$(POWER_SDC) \
	  POWER_SPEF=$(POWER_SPEF) POWER_SCOPE=cfm_tb/dut POWER_VCD=$< POWER_OUT=$(@D) \
	  openroad -no_splash -no_init -exit -threads $(THREADS) scripts/power_measure.tcl > $(@D)/power.log 2>&1; \
	  status=$$?; \
	  printf '%-9s power          %6.1f s\n' $* $$(awk "BEGIN { print $$(date +%s.%N) - $$start }") >> $(@D)/seconds.txt; \
	  [ $$status -eq 0 ] && [ -s $@ ] || { rm -f $@; echo "power: the power report of $* failed"; tail -20 $(@D)/power.log; exit 1; }
	@grep -A2 '^Annotated' $(@D)/power.log
