# Synthesis, equivalence and early sign-off

.PHONY: synth equiv early

SYNTH_DIR := $(BUILD)/synth
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
CELL_LIBERTY := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib

# The synthesis interpreter loads no Tcl packages, so tclsh reads design.json for it
define design_reader
package require json
lassign $$argv source target
set channel [open $$source]
set design [json::json2dict [read $$channel]]
close $$channel
set channel [open $$target w]
foreach key {top files macros} {
  puts $$channel [list set $$key [dict get $$design $$key]]
}
close $$channel
endef
export design_reader

$(SYNTH_DIR)/design.tcl: design.json
	mkdir -p $(@D)
	echo "$$design_reader" | tclsh /dev/stdin $< $@

RTL_FILES = $(shell tclsh <<< 'source $(SYNTH_DIR)/design.tcl; puts $$files')
SRAM_NAMES = $(shell tclsh <<< 'source $(SYNTH_DIR)/design.tcl; puts $$macros')
SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_LIBERTY = $(foreach name,$(SRAM_NAMES),$(firstword $(wildcard \
  $(PLATFORM_DIR)/lib/$(name)_slow_1p08V_125C.lib $(SRAM_DIR)/lib/$(name)_slow_1p08V_125C.lib)))

# Synthesis reruns when the content of its inputs changes, not their dates
$(SYNTH_DIR)/inputs.sha: FORCE
	mkdir -p $(@D)
	cat design.json tools/synth.tcl $(sort $(wildcard rtl/*.sv constraints/*.sdc)) | sha256sum > $@.new
	cmp -s $@.new $@ && rm $@.new || mv $@.new $@

FORCE:

$(SYNTH_DIR)/cfm.v: $(SYNTH_DIR)/design.tcl $(SYNTH_DIR)/inputs.sha
	rm -rf $(SYNTH_DIR)/stages
	TMPDIR=/tmp gatesyn tools/synth.tcl $(SYNTH_DIR)/design.tcl $(SYNTH_DIR) $(THREADS) > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	cat $(SYNTH_DIR)/cfm.summary.rpt

synth: $(SYNTH_DIR)/cfm.v

# Equivalence of a netlist with the RTL, in the real folder below build/eq, since the checker
# refuses linked paths and inputs in its own folder. The scan outputs leave both designs.
NETLIST ?= $(SYNTH_DIR)/cfm.v
EQ_NAME ?= $(basename $(notdir $(NETLIST)))
EQ_DIR = $(shell realpath -m $(BUILD))/eq/$(EQ_NAME)
comma := ,
EQ_LIBERTY = $(subst ' ','$(comma) ',$(patsubst %,'%',$(realpath $(CELL_LIBERTY) $(SRAM_LIBERTY))))

equiv: $(SYNTH_DIR)/design.tcl
	rm -rf $(EQ_DIR)
	mkdir -p $(EQ_DIR)/in
	gatesyn ref --top cfm $(addprefix --lib ,$(CELL_LIBERTY) $(SRAM_LIBERTY)) --remove-port scan_out --threads $(THREADS) \
	  --findings $(EQ_DIR)/ref.findings -o $(EQ_DIR)/in/ref.v $(RTL_FILES) > $(EQ_DIR)/ref.log 2>&1 || { tail -20 $(EQ_DIR)/ref.log; exit 1; }
	python3 tools/eqcheck/remove_port.py $(NETLIST) $(EQ_DIR)/in/netlist.v scan_out
	cp -r $(SYNTH_DIR)/stages $(EQ_DIR)/in/stages
	sed -e "s|@LIBERTY@|$(EQ_LIBERTY)|" -e 's|@THREADS@|$(THREADS)|' \
	  tools/eqcheck/cfm.job > $(EQ_DIR)/job.yaml
	cd $(EQ_DIR) && start=$$SECONDS && eqcheck --config job.yaml > eqcheck.log 2>&1; \
	  status=$$?; tail -5 $(EQ_DIR)/eqcheck.log; \
	  echo "exit $$status after $$((SECONDS - start)) s" | tee $(EQ_DIR)/result.txt; exit $$status

# Early sign-off on a placed DEF or a synthesized netlist
DEF ?= $(SYNTH_DIR)/cfm.v

early:
	signoff run signoff/cfm.toml -j $(THREADS) --out $(BUILD)/early --early $(DEF)
