# Testbench runs in Poppy, four-state

.PHONY: sim sim-all

SIM_DIR := $(BUILD)/sim
SIM_TOP := cfm_tb
SIM_SEED ?= 1
TEST ?= workload
SIM_MODELS := $(sort $(wildcard tb/cells/*.sv) $(wildcard tb/models/*.sv))
SIM_OPTIONS := --top $(SIM_TOP) --timescale 1ns/1ps --threads $(THREADS) --seed $(SIM_SEED) --cache $(SIM_DIR)/cache

# Sources and runs as design.json lists them, with our own cell and SRAM models
$(SIM_DIR)/files.f: design.json $(SIM_MODELS)
	mkdir -p $(SIM_DIR)
	python3 -c 'import json; d = json.load(open("design.json")); print("\n".join(d["files"] + d["bench"]["files"]))' > $@
	printf '%s\n' $(SIM_MODELS) >> $@

$(SIM_DIR)/runs.txt: design.json
	mkdir -p $(SIM_DIR)
	python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))' > $@

# A run passes when its last line is BENCH PASS, Poppy exits with 0, and it reported no failed
# assertion and no $error. Poppy prints a $error (the SRAM models' checks) as an ERROR: line and
# runs on to the bench's own verdict.
SIM_ASSERTION_FAILED := ProcAssertFail|assertion failed|^ERROR:

# One run: make sim TEST=workload
sim: $(SIM_DIR)/files.f $(SIM_DIR)/runs.txt
	set -o pipefail -f; \
	args="$$(grep -E -m1 -- '^\+test=$(TEST)( |$$)' $(SIM_DIR)/runs.txt || echo +test=$(TEST))"; \
	poppy sim -f $(SIM_DIR)/files.f $(SIM_OPTIONS) $$args 2> $(SIM_DIR)/$(TEST).err | tee $(SIM_DIR)/$(TEST).log
	tail -n 1 $(SIM_DIR)/$(TEST).log | grep -qx 'BENCH PASS'
	! grep -Eq '$(SIM_ASSERTION_FAILED)' $(SIM_DIR)/$(TEST).log $(SIM_DIR)/$(TEST).err

# Every run, each with its own log numbered by its line; the simulator's own messages go to
# NN-NAME.err. Globbing is off, because instance names in the arguments hold brackets.
sim-all: $(SIM_DIR)/files.f $(SIM_DIR)/runs.txt
	set -f; failed=0; line=0; \
	while read -r args; do \
	  line=$$((line + 1)); \
	  name=$$(printf '%02d-%s' $$line "$$(echo "$$args" | sed -e 's/^+test=//' -e 's/ .*//')"); \
	  start=$$(date +%s.%N); \
	  poppy sim -f $(SIM_DIR)/files.f $(SIM_OPTIONS) $$args > $(SIM_DIR)/$$name.log 2> $(SIM_DIR)/$$name.err; \
	  status=$$?; \
	  seconds=$$(awk "BEGIN { print $$(date +%s.%N) - $$start }"); \
	  if [ $$status -eq 0 ] && tail -n 1 $(SIM_DIR)/$$name.log | grep -qx 'BENCH PASS' \
	    && ! grep -Eq '$(SIM_ASSERTION_FAILED)' $(SIM_DIR)/$$name.log $(SIM_DIR)/$$name.err; then \
	    printf 'PASS %-12s %5.1f s\n' $$name $$seconds; \
	  else \
	    printf 'FAIL %-12s %5.1f s  %s\n' $$name $$seconds \
	      "$$(grep -m1 -E 'BENCH FAIL|$(SIM_ASSERTION_FAILED)' $(SIM_DIR)/$$name.log $(SIM_DIR)/$$name.err)"; \
	    failed=1; \
	  fi; \
	done < $(SIM_DIR)/runs.txt; \
	exit $$failed
