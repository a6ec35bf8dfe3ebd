# Directed bench of release 2.1's reads of the previous table set, run in Poppy

.PHONY: sim-prev-reads sim-prev-reads-selftest

PREV_READS_DIR := $(BUILD)/prev_reads
PREV_READS_SOURCE ?= $(BUILD)/g6p/source
PREV_READS_OLD_SOURCE ?= $(BUILD)/g6/source
PREV_READS_BENCH := cfm6_power/tb/cfm_prev_reads_tb.sv
PREV_READS_NO_GATE := tests/cases/prev_reads/no-s5-gate.patch
PREV_READS_CODE_STUCK := tests/cases/prev_reads/code-bit1-stuck.patch
PREV_READS_OPTIONS = --top cfm_prev_reads_tb --timescale 1ns/1ps --threads $(THREADS) --seed 1
PREV_READS_ERRORS := ^ERROR:|^FATAL|assertion failed|ProcAssertFail

# One run of the bench on the copy in $(1), with its files list, log and exit status in $(2). The
# RTL comes from the copy's design description and the cell and SRAM models from its tb folder, as
# sim.mk takes them. A copy that is missing fails the run.
define prev_reads_run
	test -f $(1)/design.json || { echo "prev reads: no design at $(1)"; exit 1; }
	mkdir -p $(2)
	python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); \
	  print("\n".join(sys.argv[2] + "/" + name for name in design["files"]))' $(1)/design.json $(1) > $(2)/files.f
	printf '%s\n' $$(ls $(1)/tb/cells/*.sv $(1)/tb/models/*.sv | sort) >> $(2)/files.f
	echo $(PREV_READS_BENCH) >> $(2)/files.f
	status=0; timeout 600 poppy sim -f $(2)/files.f $(PREV_READS_OPTIONS) --cache $(2)/cache \
	  > $(2)/run.log 2> $(2)/run.err || status=$$?; echo $$status > $(2)/status
	grep -E '^prev reads:|^PREV READS' $(2)/run.log || true
endef

# Passes on the bench's PASS line as its last line, exit 0 and no error line
sim-prev-reads:
	$(call prev_reads_run,$(PREV_READS_SOURCE),$(PREV_READS_DIR)/g6p)
	test "$$(cat $(PREV_READS_DIR)/g6p/status)" = 0
	tail -n 1 $(PREV_READS_DIR)/g6p/run.log | grep -qx 'PREV READS PASS'
	! grep -Eq '$(PREV_READS_ERRORS)' $(PREV_READS_DIR)/g6p/run.log $(PREV_READS_DIR)/g6p/run.err

# A bad version must exit non-zero with the FAIL line, and every error line must be the named
# check's own, at least one
define prev_reads_fails_alone
	test "$$(cat $(1)/status)" != 0
	tail -n 1 $(1)/run.log | grep -q '^PREV READS FAIL'
	grep -q '^ERROR:.* $(2): ' $(1)/run.log
	! grep -E '$(PREV_READS_ERRORS)' $(1)/run.log $(1)/run.err | grep -v '^[^:]*:ERROR:.* $(2): '
	echo "prev reads selftest: $(3) fails the $(2) check alone"
endef

# Release 2.0 reads every way, so only the read-count check may fail on it. Release 2.1 without the
# gate at S5 reads as it should, so only the case of the stale output latch may fail. Release 2.1
# with bit 1 of the code stuck at 1 for counts above 3 (a mutant that survives sign-off's draw, since
# reading more ways changes no output) reads too many ways, so only the read count may fail.
sim-prev-reads-selftest:
	$(call prev_reads_run,$(PREV_READS_OLD_SOURCE),$(PREV_READS_DIR)/g6)
	$(call prev_reads_fails_alone,$(PREV_READS_DIR)/g6,read count,release 2.0)
	test -f $(PREV_READS_SOURCE)/design.json || { echo "prev reads: no design at $(PREV_READS_SOURCE)"; exit 1; }
	rm -rf $(PREV_READS_DIR)/no-s5-gate/source
	mkdir -p $(PREV_READS_DIR)/no-s5-gate/source
	cp -r $(PREV_READS_SOURCE)/design.json $(PREV_READS_SOURCE)/rtl $(PREV_READS_SOURCE)/tb \
	  $(PREV_READS_DIR)/no-s5-gate/source/
	patch -p1 -s -d $(PREV_READS_DIR)/no-s5-gate/source < $(PREV_READS_NO_GATE)
	$(call prev_reads_run,$(PREV_READS_DIR)/no-s5-gate/source,$(PREV_READS_DIR)/no-s5-gate)
	$(call prev_reads_fails_alone,$(PREV_READS_DIR)/no-s5-gate,latch case,release 2.1 without the gate at S5)
	rm -rf $(PREV_READS_DIR)/code-bit1-stuck/source
	mkdir -p $(PREV_READS_DIR)/code-bit1-stuck/source
	cp -r $(PREV_READS_SOURCE)/design.json $(PREV_READS_SOURCE)/rtl $(PREV_READS_SOURCE)/tb \
	  $(PREV_READS_DIR)/code-bit1-stuck/source/
	patch -p1 -s -d $(PREV_READS_DIR)/code-bit1-stuck/source < $(PREV_READS_CODE_STUCK)
	$(call prev_reads_run,$(PREV_READS_DIR)/code-bit1-stuck/source,$(PREV_READS_DIR)/code-bit1-stuck)
	$(call prev_reads_fails_alone,$(PREV_READS_DIR)/code-bit1-stuck,read count,release 2.1 with bit 1 of the code stuck at 1)
	echo "prev reads selftest: passed"
