# Scan shift and reset simulations in Poppy

.PHONY: scan-sim reset-sim dft-selftest

SIMULATE := poppy sim --threads $(THREADS) -f {files} --top {top}
DFT_WORK := $(BUILD)/dft
SCAN_LAYOUT ?= $(BUILD)/flow/results/ihp-sg13g2/cfm/base/6_final
SCAN_NETLIST ?= $(SCAN_LAYOUT).v
SCAN_DEF ?= $(SCAN_LAYOUT).def
RESET_NETLIST ?= $(wildcard $(SCAN_NETLIST))

# The expected chains are traced from the same layout as the netlist
$(DFT_WORK)/scan_chains.rst: $(SCAN_DEF) scripts/chain_description.py
	mkdir -p $(DFT_WORK)
	python3 scripts/chain_description.py $(SCAN_DEF) --out $@

scan-sim: $(DFT_WORK)/scan_chains.rst
	python3 scripts/scan_shift_sim --netlist $(SCAN_NETLIST) --description $< \
	  --work $(DFT_WORK)/scan_shift_sim --simulator '$(SIMULATE)'

# The RTL stands in until there is a netlist
reset-sim:
	python3 scripts/reset_x_sim $(if $(RESET_NETLIST),--netlist $(RESET_NETLIST)) \
	  --work $(DFT_WORK)/reset_x_sim --simulator '$(SIMULATE)'

# Each check must run and fail, on a broken chain and on an unknown input
dft-selftest: $(DFT_WORK)/scan_chains.rst
	python3 scripts/scan_shift_sim --netlist $(SCAN_NETLIST) --description $< \
	  --work $(DFT_WORK)/scan_shift_broken --simulator '$(SIMULATE)' --break-chain 3 \
	  > $(DFT_WORK)/scan_shift_broken.log; \
	  status=$$?; cat $(DFT_WORK)/scan_shift_broken.log; \
	  test $$status -eq 1 && grep -q '^SCAN SHIFT FAIL' $(DFT_WORK)/scan_shift_broken.log
	python3 scripts/reset_x_sim $(if $(RESET_NETLIST),--netlist $(RESET_NETLIST)) \
	  --work $(DFT_WORK)/reset_x_unknown --simulator '$(SIMULATE)' --unknown-input apb_psel \
	  > $(DFT_WORK)/reset_x_unknown.log; \
	  status=$$?; cat $(DFT_WORK)/reset_x_unknown.log; \
	  test $$status -eq 1 && grep -q '^RESET X FAIL' $(DFT_WORK)/reset_x_unknown.log
