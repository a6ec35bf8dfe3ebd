# Directed bench of the configuration after a core reset

.PHONY: sim-config-resume sim-config-resume-selftest sim-config-resume-netlist

RESUME_DIR := $(BUILD)/config_resume
RESUME_BENCH := fixes/tb/cfm_config_resume_tb.sv
RESUME_OLD_COPY := metal

resume_run = $(call directed_run,$(1),$(2),$(3),$(RESUME_BENCH),cfm_config_resume_tb,config resume,CONFIG RESUME)
resume_passes = $(call directed_passes,$(1),CONFIG RESUME)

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
	! grep -E '$(DIRECTED_ERRORS)' $(RESUME_DIR)/$(RESUME_OLD_COPY)/run.log $(RESUME_DIR)/$(RESUME_OLD_COPY)/run.err \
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
