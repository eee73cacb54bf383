# SYNTHESIS
PLATFORM_DIR ?= build/platform
SYNTH_THREADS ?= 4
SYNTH_OUT ?= build/aulrx
SYNTH_SDC ?= constraints/func.sdc
SYNTH_EXTRA ?=

DESIGN_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
RTL_FILES := $(wildcard $(DESIGN_FILES)) $(SYNTH_EXTRA)

export PLATFORM_DIR SYNTH_THREADS SYNTH_SDC

.PHONY: synth synth-lanes

synth: $(SYNTH_OUT)/1_synth.v

$(SYNTH_OUT)/1_synth.v: tools/synth.tcl $(SYNTH_SDC) design.json $(RTL_FILES) $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
	mkdir -p $(SYNTH_OUT)/reports
	rm -rf $(SYNTH_OUT)/synth_stages
	SYNTH_OUT=$(SYNTH_OUT) RTL_FILES="$(RTL_FILES)" gatesyn tools/synth.tcl > $(SYNTH_OUT)/reports/synth.log 2>&1 \
	  || { tail -40 $(SYNTH_OUT)/reports/synth.log; exit 1; }
	grep -h -A3 'FLOW-040' $(SYNTH_OUT)/reports/synth.log | head -8
	cat $(SYNTH_OUT)/reports/synth_units.txt

# A count at another lane count, from a copy of the package with COMBINER_LANES
# changed. The committed package and build/aulrx stay as they are.
LANES_OUT = build/synth/lanes$(COMBINER_LANES)

synth-lanes:
	test -n "$(COMBINER_LANES)"
	mkdir -p $(LANES_OUT)/reports
	sed 's/\(localparam int COMBINER_LANES = \)[0-9]*;/\1$(COMBINER_LANES);/' rtl/aulrx_pkg.sv > $(LANES_OUT)/aulrx_pkg.sv
	grep -q 'COMBINER_LANES = $(COMBINER_LANES);' $(LANES_OUT)/aulrx_pkg.sv
	rm -rf $(LANES_OUT)/synth_stages
	SYNTH_OUT=$(LANES_OUT) RTL_FILES="$(LANES_OUT)/aulrx_pkg.sv $(filter-out rtl/aulrx_pkg.sv,$(RTL_FILES))" \
	  gatesyn tools/synth.tcl > $(LANES_OUT)/reports/synth.log 2>&1 \
	  || { tail -40 $(LANES_OUT)/reports/synth.log; exit 1; }
	cat $(LANES_OUT)/reports/synth_units.txt
