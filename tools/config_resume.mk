# Directed bench of the configuration after a core reset, run in Poppy

.PHONY: sim-config-resume sim-config-resume-selftest sim-config-resume-netlist

RESUME_DIR := $(BUILD)/config_resume
RESUME_BENCH := fixes/tb/cfm_config_resume_tb.sv
RESUME_OLD_COPY := metal
RESUME_OPTIONS = --top cfm_config_resume_tb --timescale 1ns/1ps --threads $(THREADS) --seed 1
RESUME_GATE_OPTIONS := -nospecify
RESUME_KIT_VERILOG = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
RESUME_ERRORS := ^ERROR:|^FATAL|assertion failed|ProcAssertFail

# One run of the bench on the copy in $(1), with its files list, log, exit status and time in $(2).
# Without a netlist in $(3) the RTL comes from the copy's design description. A netlist takes the
# kit's cell models, and the copy's own cell models after them replace the kit's where both exist
# (the simulator keeps the last definition). The bench goes first, so that the time scale of the
# kit's files does not carry over to it. The number of ways comes from the copy's package and the
# core clock from its design description.
define resume_run
	test -f $(1)/design.json || { echo "config resume: no design at $(1)"; exit 1; }
	rm -rf $(2)/files.f $(2)/status
	mkdir -p $(2)
	echo $(RESUME_BENCH) > $(2)/files.f
	$(if $(3),printf '%s\n' $(sort $(wildcard $(1)/tb/models/*.sv)) $(3) $(RESUME_KIT_VERILOG)/sg13g2_udp.v \
	  $(RESUME_KIT_VERILOG)/sg13g2_stdcell.v $(sort $(wildcard $(1)/tb/cells/*.sv)) >> $(2)/files.f,
	python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); \
	  print("\n".join(sys.argv[2] + "/" + name for name in design["files"]))' $(1)/design.json $(1) >> $(2)/files.f
	printf '%s\n' $$(ls $(1)/tb/cells/*.sv $(1)/tb/models/*.sv | sort) >> $(2)/files.f)
	for file in $$(cat $(2)/files.f); do test -f $$file || { echo "config resume: missing $$file"; exit 1; }; done
	ways=$$(sed -n 's/^ *parameter int WAYS = \([0-9]*\);.*/\1/p' $(1)/rtl/cfm_pkg.sv); \
	  period=$$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' $(1)/design.json); \
	  test -n "$$ways" || { echo "config resume: no WAYS in $(1)/rtl/cfm_pkg.sv"; exit 1; }; \
	  start=$$(date +%s.%N); status=0; \
	  timeout 1200 poppy sim -f $(2)/files.f $(RESUME_OPTIONS) $(if $(3),$(RESUME_GATE_OPTIONS)) --cache $(2)/cache \
	    +ways=$$ways +period_ns=$$period > $(2)/run.log 2> $(2)/run.err || status=$$?; \
	  echo $$status > $(2)/status; \
	  printf 'config resume: %s, exit %s in %.1f s\n' $(2) $$status $$(awk "BEGIN { print $$(date +%s.%N) - $$start }")
	grep -E '^config resume:|^ERROR:|^CONFIG RESUME' $(2)/run.log || true
endef

# Passes on the PASS line as the last line, exit 0 and no error line
define resume_passes
	test "$$(cat $(1)/status)" = 0
	tail -n 1 $(1)/run.log | grep -qx 'CONFIG RESUME PASS'
	! grep -Eq '$(RESUME_ERRORS)' $(1)/run.log $(1)/run.err
endef

# Releases 1.3.1, 2.0.1 and 2.1.1 all run before any verdict, so that one failure leaves the
# others' logs
sim-config-resume:
	$(call resume_run,$(BUILD)/r131/source,$(RESUME_DIR)/r131)
	$(call resume_run,$(BUILD)/g6/source,$(RESUME_DIR)/g6)
	$(call resume_run,$(BUILD)/g6p/source,$(RESUME_DIR)/g6p)
	$(call resume_passes,$(RESUME_DIR)/r131)
	$(call resume_passes,$(RESUME_DIR)/g6)
	$(call resume_passes,$(RESUME_DIR)/g6p)
	echo "config resume: passed on releases 1.3.1, 2.0.1 and 2.1.1"

# Release 1.3 sends only on a rise of core_ready that apb_pclk sees, so cases 1 and 2 must fail
# on the restart check, and every error line must be that check's
sim-config-resume-selftest:
	$(call resume_run,$(BUILD)/$(RESUME_OLD_COPY)/source,$(RESUME_DIR)/$(RESUME_OLD_COPY))
	test "$$(cat $(RESUME_DIR)/$(RESUME_OLD_COPY)/status)" != 0
	tail -n 1 $(RESUME_DIR)/$(RESUME_OLD_COPY)/run.log | grep -qx 'CONFIG RESUME FAIL'
	grep -q '^ERROR:.* restart: case 1: ' $(RESUME_DIR)/$(RESUME_OLD_COPY)/run.log
	grep -q '^ERROR:.* restart: case 2: ' $(RESUME_DIR)/$(RESUME_OLD_COPY)/run.log
	! grep -E '$(RESUME_ERRORS)' $(RESUME_DIR)/$(RESUME_OLD_COPY)/run.log $(RESUME_DIR)/$(RESUME_OLD_COPY)/run.err \
	  | grep -v '^[^:]*:ERROR:.* restart: '
	echo "config resume selftest: release 1.3 fails the restart check alone, in cases 1 and 2"

# make sim-config-resume-netlist RESUME_SOURCE=build/g6p/source RESUME_NETLIST=build/g6p/flow/results/final.v
RESUME_NETLIST_DIR = $(RESUME_DIR)/netlist-$(notdir $(patsubst %/source,%,$(abspath $(RESUME_SOURCE))))-$(basename $(notdir $(RESUME_NETLIST)))

sim-config-resume-netlist:
	test -n "$(RESUME_SOURCE)" && test -n "$(RESUME_NETLIST)" || \
	  { echo "config resume: give RESUME_SOURCE=<copy> and RESUME_NETLIST=<netlist.v>"; exit 1; }
	test -f $(RESUME_NETLIST) || { echo "config resume: no netlist $(RESUME_NETLIST)"; exit 1; }
	$(call resume_run,$(RESUME_SOURCE),$(RESUME_NETLIST_DIR),$(RESUME_NETLIST))
	$(call resume_passes,$(RESUME_NETLIST_DIR))
	echo "config resume: passed on $(RESUME_NETLIST)"
