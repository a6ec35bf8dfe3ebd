# Directed benches through the ports of cfm, run in Poppy

DIRECTED_GATE_OPTIONS := -nospecify
DIRECTED_KIT_VERILOG = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
DIRECTED_ERRORS := ^ERROR:|^FATAL|assertion failed|ProcAssertFail

# One run of the bench $(4) with top $(5) on the copy in $(1), with its files list, log, exit status
# and time in $(2). Log lines start with $(6) and the verdict with $(7), and $(8) holds more plus
# arguments. Without a netlist in $(3) the RTL comes from the copy's design description. A netlist
# takes the kit's cell models, and the copy's own cell models after them replace the kit's where both
# exist (the simulator keeps the last definition). The bench goes first, so that the time scale of
# the kit's files does not carry over to it. The number of ways comes from the copy's package and
# the core clock from its design description.
define directed_run
	test -f $(1)/design.json || { echo "$(6): no design at $(1)"; exit 1; }
	rm -rf $(2)/files.f $(2)/status
	mkdir -p $(2)
	echo $(4) > $(2)/files.f
	$(if $(3),printf '%s\n' $(sort $(wildcard $(1)/tb/models/*.sv)) $(3) $(DIRECTED_KIT_VERILOG)/sg13g2_udp.v \
	  $(DIRECTED_KIT_VERILOG)/sg13g2_stdcell.v $(sort $(wildcard $(1)/tb/cells/*.sv)) >> $(2)/files.f,
	python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); \
	  print("\n".join(sys.argv[2] + "/" + name for name in design["files"]))' $(1)/design.json $(1) >> $(2)/files.f
	printf '%s\n' $$(ls $(1)/tb/cells/*.sv $(1)/tb/models/*.sv | sort) >> $(2)/files.f)
	for file in $$(cat $(2)/files.f); do test -f $$file || { echo "$(6): missing $$file"; exit 1; }; done
	ways=$$(sed -n 's/^ *parameter int WAYS = \([0-9]*\);.*/\1/p' $(1)/rtl/cfm_pkg.sv); \
	  period=$$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' $(1)/design.json); \
	  test -n "$$ways" || { echo "$(6): no WAYS in $(1)/rtl/cfm_pkg.sv"; exit 1; }; \
	  start=$$(date +%s.%N); status=0; \
	  timeout 1200 poppy sim -f $(2)/files.f --top $(5) --timescale 1ns/1ps --threads $(THREADS) --seed 1 \
	    $(if $(3),$(DIRECTED_GATE_OPTIONS)) --cache $(2)/cache \
	    +ways=$$ways +period_ns=$$period $(8) > $(2)/run.log 2> $(2)/run.err || status=$$?; \
	  echo $$status > $(2)/status; \
	  printf '$(6): %s, exit %s in %.1f s\n' $(2) $$status $$(awk "BEGIN { print $$(date +%s.%N) - $$start }")
	grep -E '^$(6):|^ERROR:|^$(7)' $(2)/run.log || true
endef

# Passes on the verdict line $(2) PASS as the last line, exit 0 and no error line
define directed_passes
	test "$$(cat $(1)/status)" = 0
	tail -n 1 $(1)/run.log | grep -qx '$(2) PASS'
	! grep -Eq '$(DIRECTED_ERRORS)' $(1)/run.log $(1)/run.err
endef
