# RELEASE 1.1 SOURCES
# The COT sharing change is a patch on a copy of the frozen RTL, model and
# benches, so the released bench still runs on release 1.0. A second patch
# gives the netlist benches of the scan and reset checks the new port.
ECO_WORK := build/eco
ECO_COPY := $(ECO_WORK)/src
ECO_CASES := $(ECO_WORK)/cases
ECO_PATCHES := eco/cot_share.patch eco/netlist_bench.patch
ECO_INPUTS := rtl model tb tests/gen_bench_cases.py tests/units/uci tests/scan
ECO_FAULT_DIR := tests/cases/eco_bench
ECO_FAULTS := $(basename $(notdir $(wildcard $(ECO_FAULT_DIR)/*.patch)))

.PHONY: eco-source eco-cases eco-bench eco-unit-uci eco-bench-bad

# The copy is made again whenever the sum of its inputs changes
$(ECO_WORK)/inputs.md5: FORCE
	@mkdir -p $(dir $@)
	@find $(ECO_INPUTS) $(ECO_PATCHES) -type f ! -name '*.pyc' | sort | xargs md5sum | cmp -s - $@ || \
	  find $(ECO_INPUTS) $(ECO_PATCHES) -type f ! -name '*.pyc' | sort | xargs md5sum > $@

$(ECO_COPY)/patched: $(ECO_WORK)/inputs.md5
	rm -rf $(ECO_COPY)
	mkdir -p $(ECO_COPY)/tests/units
	cp -r rtl model tb $(ECO_COPY)/
	cp tests/gen_bench_cases.py $(ECO_COPY)/tests/
	cp -r tests/units/uci $(ECO_COPY)/tests/units/
	cp -r tests/scan $(ECO_COPY)/tests/
	for patch in $(ECO_PATCHES); do \
	  patch -p1 --no-backup-if-mismatch -d $(ECO_COPY) < $$patch || exit 1; \
	done
	touch $@

eco-source: $(ECO_COPY)/patched

# CASES
$(ECO_CASES)/generated: $(ECO_COPY)/patched
	rm -rf $(ECO_CASES)
	mkdir -p $(ECO_CASES)/uci
	python3 $(ECO_COPY)/tests/gen_bench_cases.py --out $(ECO_CASES)/bench
	python3 $(ECO_COPY)/tests/units/uci/gen_vectors.py --out $(ECO_CASES)/uci/vectors.hex
	touch $@

eco-cases: $(ECO_CASES)/generated

# BENCHES
# Arguments: RTL folder, work folder
eco_unit_files = mkdir -p $(2)/uci && \
  sed "s|^|$(ECO_COPY)/|; s|^$(ECO_COPY)/rtl/|$(1)/|" $(ECO_COPY)/tests/units/uci/files.f > $(2)/uci/files.f
eco_unit = $(MAKE) --no-print-directory unit-uci UNIT_DIR=$(1) UNIT_CACHE=$(2) UNIT_ARGS=+vectors=$(ECO_CASES)/uci/vectors.hex

eco-bench: $(ECO_CASES)/generated
	$(MAKE) --no-print-directory bench DESIGN_JSON=eco/design.json BENCH_DIR=$(ECO_WORK)/bench

eco-unit-uci: $(ECO_CASES)/generated
	$(call eco_unit_files,$(ECO_COPY)/rtl,$(ECO_WORK)/units)
	$(call eco_unit,$(ECO_WORK)/units,$(ECO_WORK)/sim)

# FAULTY VARIANTS
# Each patch in tests/cases/eco_bench breaks the UCI port report of the
# patched RTL. The top-level bench and the UCI unit bench must both give a
# BENCH FAIL verdict on every one, so a variant that does not build counts
# as a failure of this check.
eco-bench-bad: $(ECO_CASES)/generated
	@status=0; \
	for fault in $(ECO_FAULTS); do \
	  dir=$(ECO_WORK)/bad/$$fault; \
	  rm -rf $$dir; mkdir -p $$dir; cp -r $(ECO_COPY)/rtl $$dir/; \
	  patch -p1 --no-backup-if-mismatch -s -d $$dir < $(ECO_FAULT_DIR)/$$fault.patch || { status=1; continue; }; \
	  sed 's|$(ECO_COPY)/rtl/|'$$dir'/rtl/|' eco/design.json > $$dir/design.json; \
	  $(MAKE) --no-print-directory bench DESIGN_JSON=$$dir/design.json BENCH_DIR=$$dir/sim > $$dir/bench.txt 2>&1; \
	  caught=$$(grep -c ': BENCH FAIL' $$dir/bench.txt); \
	  if [ $$caught -eq 0 ]; then \
	    echo "eco-bench-bad: $$fault not caught, see $$dir/bench.txt"; status=1; \
	  else \
	    echo "eco-bench-bad: $$fault caught by $$caught of $$(grep -c '^+' $$dir/bench.txt) runs"; \
	  fi; \
	  $(call eco_unit_files,$$dir/rtl,$$dir/units); \
	  $(call eco_unit,$$dir/units,$$dir/unit_sim) > $$dir/unit.txt 2>&1; \
	  if grep -q '^BENCH FAIL' $$dir/unit.txt; then \
	    echo "eco-bench-bad: $$fault failed the UCI unit bench"; \
	  else \
	    echo "eco-bench-bad: $$fault not caught by the UCI unit bench, see $$dir/unit.txt"; status=1; \
	  fi; \
	done; \
	[ -n "$(ECO_FAULTS)" ] || { echo "eco-bench-bad: no variant in $(ECO_FAULT_DIR)"; status=1; }; \
	exit $$status
