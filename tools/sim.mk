# Simulator: unit benches under tests/units/NAME, each with a files.f whose
# paths count from the project's root and a top named tb_NAME. UNIT_DIR,
# UNIT_CACHE and UNIT_ARGS run a patched copy of a unit bench.
SIM_THREADS ?= 2
UNIT_DIR ?= tests/units
UNIT_CACHE ?= build/sim
UNIT_ARGS ?=

unit-%:
	mkdir -p $(UNIT_CACHE)/$*
	poppy sim -f $(UNIT_DIR)/$*/files.f --top tb_$* --seed 1 --threads $(SIM_THREADS) --cache $(UNIT_CACHE)/$* $(UNIT_ARGS)

# Top-level testbench: every plusargs entry of design.json, with the first
# clock's period added, in four states (bench) and in two states from a
# random start of the block (bench-random). A run passes when its last
# BENCH line is BENCH PASS. Logs go to BENCH_DIR, and DESIGN_JSON may name
# the description of a patched copy.
BENCH_SEED ?= 1
DESIGN_JSON ?= design.json
BENCH_DIR ?= build/bench/sim
BENCH_MODELS = tb/macros/fakeram_256x64.sv tb/macros/fakeram_256x128.sv tb/macros/icg_model.sv
BENCH_RUNS = $(shell python3 -c 'import json; print(" ".join(a.replace(" ", ",") for a in json.load(open("$(DESIGN_JSON)"))["bench"]["plusargs"]))')
BENCH_PERIOD = $(shell python3 -c 'import json; print(json.load(open("$(DESIGN_JSON)"))["clocks"][0]["period_ns"])')

$(BENCH_DIR)/files.f: $(DESIGN_JSON)
	mkdir -p $(BENCH_DIR)
	python3 -c 'import json, sys; d = json.load(open("$(DESIGN_JSON)")); print("\n".join(d["files"] + sys.argv[1:] + d["bench"]["files"]))' $(BENCH_MODELS) > $@

define bench_runs
	@status=0; \
	for run in $(BENCH_RUNS); do \
	  log=$(BENCH_DIR)/$(1)$$(echo $$run | tr / _).log; \
	  poppy sim -f $(BENCH_DIR)/files.f --top aulrx_tb --seed $(BENCH_SEED) --threads $(SIM_THREADS) \
	    --cache $(BENCH_DIR) --timescale 1ns/1ps $(2) $$(echo $$run | tr , ' ') +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
	  last=$$(grep '^BENCH' $$log | tail -1); \
	  echo "$$run: $${last:-no verdict}"; \
	  [ "$$last" = "BENCH PASS" ] || status=1; \
	done; \
	exit $$status
endef

bench: $(BENCH_DIR)/files.f
	$(call bench_runs,,)

bench-random: $(BENCH_DIR)/files.f
	$(call bench_runs,random-,--two-state=random:$(BENCH_SEED) --two-state-module aulrx)

.PHONY: bench bench-random
