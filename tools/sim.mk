# Simulator: unit benches under tests/units/NAME, each with a files.f whose
# paths count from the project's root and a top named tb_NAME.
SIM_THREADS ?= 2

unit-%:
	mkdir -p build/sim/$*
	poppy sim -f tests/units/$*/files.f --top tb_$* --seed 1 --threads $(SIM_THREADS) --cache build/sim/$*

# Top-level testbench: every plusargs entry of design.json, with the first
# clock's period added, in four states (bench) and in two states from a
# random start of the block (bench-random). A run passes when its last
# BENCH line is BENCH PASS; logs go to build/bench/sim.
BENCH_SEED ?= 1
BENCH_DIR = build/bench/sim
BENCH_MODELS = tb/macros/fakeram_256x64.sv tb/macros/fakeram_256x128.sv tb/macros/icg_model.sv
BENCH_RUNS = $(shell python3 -c 'import json; print(" ".join(a.replace(" ", ",") for a in json.load(open("design.json"))["bench"]["plusargs"]))')
BENCH_PERIOD = $(shell python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')

$(BENCH_DIR)/files.f: design.json
	mkdir -p $(BENCH_DIR)
	python3 -c 'import json, sys; d = json.load(open("design.json")); print("\n".join(d["files"] + sys.argv[1:] + d["bench"]["files"]))' $(BENCH_MODELS) > $@

define bench_runs
	@status=0; \
	for run in $(BENCH_RUNS); do \
	  log=$(BENCH_DIR)/$(1)$$run.log; \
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
