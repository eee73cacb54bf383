# EQUIVALENCE
# eqcheck proves the last netlist of the flow against the RTL of design.json,
# with scan_en held low and the scan outputs taken off both sides. It refuses
# paths through links and inputs in its own folder, so it runs in the real
# folder behind build/ with its inputs in a folder below.
RESULTS_DIR ?= build/aulrx
EQ_NETLIST ?= $(RESULTS_DIR)/3_2_scan_stitch.v
EQ_STAGES ?= $(SYNTH_OUT)/synth_stages
EQ_RTL ?= $(RTL_FILES)
EQ_DIR = $(realpath build)/eqcheck
EQ_LIB_DIR = $(realpath $(PLATFORM_DIR))/lib/NLDM
EQ_LIBS = $(foreach vt,LVT RVT SLVT,$(wildcard $(EQ_LIB_DIR)/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*)) \
          $(EQ_LIB_DIR)/fakeram_256x64.lib $(EQ_LIB_DIR)/fakeram_256x128.lib
eq_comma := ,
eq_empty :=
eq_space := $(eq_empty) $(eq_empty)
EQ_LIB_LIST = $(subst $(eq_space),$(eq_comma),$(strip $(foreach lib,$(EQ_LIBS),"$(lib)")))

.PHONY: eqcheck

# The flow writes the netlist beside the stitched database.
$(RESULTS_DIR)/3_2_scan_stitch.v: $(RESULTS_DIR)/3_2_scan_stitch.odb ;

eqcheck: $(EQ_NETLIST)
	test -n "$(realpath build)"
	rm -rf $(EQ_DIR)
	mkdir -p $(EQ_DIR)/in
	gatesyn ref --top aulrx $(addprefix --lib ,$(EQ_LIBS)) --ignore-assertions --remove-port scan_out \
	  --findings $(EQ_DIR)/in/ref.findings -o $(EQ_DIR)/in/ref.v $(EQ_RTL) > $(EQ_DIR)/ref.log 2>&1 \
	  || { tail -20 $(EQ_DIR)/ref.log; exit 1; }
	perl -0pe 's/(module\s+aulrx\s*\([^;]*?)\s*,\s*scan_out\b/$$1/s; s/\boutput\s+(\[[^\]]*\]\s*)?scan_out\s*;/wire $$1scan_out;/' \
	  $(EQ_NETLIST) > $(EQ_DIR)/in/net.v
	! grep -q 'output.*scan_out' $(EQ_DIR)/in/net.v
	cp -r $(EQ_STAGES) $(EQ_DIR)/in/stages
	sed 's|@LIBS@|$(EQ_LIB_LIST)|' tools/eqcheck.job > $(EQ_DIR)/job.yaml
	cd $(EQ_DIR) && eqcheck --config job.yaml > run.log 2>&1; status=$$?; \
	  grep -h 'Verdict' run.log; exit $$status

# The name the rest of the project uses for this step
.PHONY: equivalence
equivalence: eqcheck

# NETLIST AGAINST NETLIST
# For the ECO, which keeps the released netlist and adds a cone: both sides
# lose the scan outputs and the ports of EQ_DROP_PORTS, and no hints are
# needed, since the two netlists share their structure.
EQ_GOLDEN_NETLIST ?=
EQ_DROP_PORTS ?=
eq_drop = perl -0pe 's/(module\s+aulrx\s*\([^;]*?)\s*,\s*$(1)\b/$$1/s; s/\boutput\s+(\[[^\]]*\]\s*)?$(1)\s*;/wire $$1$(1);/'

.PHONY: netlist-equivalence

netlist-equivalence: $(EQ_GOLDEN_NETLIST) $(EQ_NETLIST)
	test -n "$(realpath build)" && test -f "$(EQ_GOLDEN_NETLIST)"
	rm -rf $(EQ_DIR)
	mkdir -p $(EQ_DIR)/in
	cat $(EQ_GOLDEN_NETLIST) $(foreach port,scan_out $(EQ_DROP_PORTS),| $(call eq_drop,$(port))) > $(EQ_DIR)/in/ref.v
	cat $(EQ_NETLIST) $(foreach port,scan_out $(EQ_DROP_PORTS),| $(call eq_drop,$(port))) > $(EQ_DIR)/in/net.v
	! grep -q -E 'output.*\b(scan_out$(foreach port,$(EQ_DROP_PORTS),|$(port)))\b' $(EQ_DIR)/in/ref.v $(EQ_DIR)/in/net.v
	sed -e 's|@LIBS@|$(EQ_LIB_LIST)|' -e "s|\['in/ref.v', 'in/ref.v.boxes'\]|'in/ref.v'|" \
	  -e "s|\['in/net.v', 'in/ref.v.boxes'\]|'in/net.v'|" -e '/^hints:/d' tools/eqcheck.job > $(EQ_DIR)/job.yaml
	cd $(EQ_DIR) && eqcheck --config job.yaml > run.log 2>&1; status=$$?; \
	  grep -h 'Verdict' run.log; exit $$status

# THE RTL AGAINST RELEASE 1.1'S
# The synthesized netlist of the RTL is proved against release 1.1's RTL as
# folded into the source, with the clock gates read as enables, and against
# that RTL with release 1.2's clock gates put in (the gate commit's changes
# but for the IDFT lines). Each job's verdict is printed, and the target
# fails unless both are EQUIVALENT.
RTL_1_1_COMMIT := de7de86
RTL_GATES_COMMIT := ae2557f
RTL_EQ_DIR = $(realpath build)/rtleq_1.1

.PHONY: rtl-1.1-equivalence

rtl-1.1-equivalence: $(SYNTH_OUT)/1_synth.v
	test -n "$(realpath build)"
	@status=0; \
	for variant in folded gates; do \
	  dir=$(RTL_EQ_DIR)/$$variant; \
	  rm -rf $$dir; mkdir -p $$dir/in $$dir/src; \
	  git archive $(RTL_1_1_COMMIT) rtl | tar -x -C $$dir/src || exit 1; \
	  if [ $$variant = gates ]; then \
	    git diff $(RTL_1_1_COMMIT) $(RTL_GATES_COMMIT) -- rtl ':!rtl/idft_radix2.sv' | patch -p1 -s -d $$dir/src || exit 1; \
	  fi; \
	  gatesyn ref --top aulrx $(addprefix --lib ,$(EQ_LIBS)) --ignore-assertions --remove-port scan_out \
	    -o $$dir/in/ref.v $(addprefix $$dir/src/,$(DESIGN_FILES)) > $$dir/ref.log 2>&1 || { tail -20 $$dir/ref.log; exit 1; }; \
	  perl -0pe 's/(module\s+aulrx\s*\([^;]*?)\s*,\s*scan_out\b/$$1/s; s/\boutput\s+(\[[^\]]*\]\s*)?scan_out\s*;/wire $$1scan_out;/' \
	    $(SYNTH_OUT)/1_synth.v > $$dir/in/net.v; \
	  cp -r $(SYNTH_OUT)/synth_stages $$dir/in/stages; \
	  sed -e 's|@LIBS@|$(EQ_LIB_LIST)|' -e 's|budget_wall_s: 3600|budget_wall_s: 2400|' tools/eqcheck.job > $$dir/job.yaml; \
	  (cd $$dir && eqcheck --config job.yaml > run.log 2>&1); result=$$?; \
	  echo "$$variant: $$(grep -h 'Verdict' $$dir/run.log)"; \
	  grep -h 'diagnosis' $$dir/run.log | head -4; \
	  [ $$result -eq 0 ] || status=1; \
	done; \
	exit $$status
