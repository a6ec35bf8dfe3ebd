# Directed bench of the APB registers across an APB reset

.PHONY: sim-apb-reset sim-apb-reset-selftest

APB_RESET_DIR := $(BUILD)/apb_reset
APB_RESET_BENCH := benches/cfm_apb_reset_tb.sv
APB_RESET_MUTANT := tests/cases/apb_reset/frozen-rejects-reset-ones.patch
APB_RESET_MUTANT_COPY := r131

# The counters come from the copy's hazards case, made by its reference model at its number of ways
apb_reset_run = $(call directed_run,$(1),$(2),,$(APB_RESET_BENCH),cfm_apb_reset_tb,apb reset,APB RESET,+cases=$(1)/tests/cases/hazards)

sim-apb-reset:
	$(call apb_reset_run,$(BUILD)/r131/source,$(APB_RESET_DIR)/r131)
	$(call apb_reset_run,$(BUILD)/g6/source,$(APB_RESET_DIR)/g6)
	$(call apb_reset_run,$(BUILD)/g6p/source,$(APB_RESET_DIR)/g6p)
	$(call directed_passes,$(APB_RESET_DIR)/r131,APB RESET)
	$(call directed_passes,$(APB_RESET_DIR)/g6,APB RESET)
	$(call directed_passes,$(APB_RESET_DIR)/g6p,APB RESET)
	echo "apb reset: passed on releases 1.3.1, 2.0.1 and 2.1.1"

# With REJECTS' frozen copy reset to all ones, the counter check must fail on REJECTS, at start-up
# and after the APB reset, and no other check may fail
sim-apb-reset-selftest:
	test -f $(BUILD)/$(APB_RESET_MUTANT_COPY)/source/design.json || \
	  { echo "apb reset: no design at $(BUILD)/$(APB_RESET_MUTANT_COPY)/source"; exit 1; }
	rm -rf $(APB_RESET_DIR)/rejects-ones/source
	mkdir -p $(APB_RESET_DIR)/rejects-ones/source
	cp -r $(addprefix $(BUILD)/$(APB_RESET_MUTANT_COPY)/source/,design.json rtl tb tests) \
	  $(APB_RESET_DIR)/rejects-ones/source/
	patch -p1 -s -d $(APB_RESET_DIR)/rejects-ones/source < $(APB_RESET_MUTANT)
	$(call apb_reset_run,$(APB_RESET_DIR)/rejects-ones/source,$(APB_RESET_DIR)/rejects-ones)
	test "$$(cat $(APB_RESET_DIR)/rejects-ones/status)" != 0
	tail -n 1 $(APB_RESET_DIR)/rejects-ones/run.log | grep -qx 'APB RESET FAIL'
	grep -q '^ERROR:.* counters: start-up: REJECTS ' $(APB_RESET_DIR)/rejects-ones/run.log
	grep -q '^ERROR:.* counters: APB reset: REJECTS ' $(APB_RESET_DIR)/rejects-ones/run.log
	! grep -E '$(DIRECTED_ERRORS)' $(APB_RESET_DIR)/rejects-ones/run.log $(APB_RESET_DIR)/rejects-ones/run.err \
	  | grep -v '^[^:]*:ERROR:.* counters: [^:]*: REJECTS '
	echo "apb reset selftest: REJECTS reset to all ones fails the counter check alone, at start-up and after the APB reset"
