# POWER ANALYSIS
# Register loads and SRAM enables on the RTL over the sustained workload,
# then tables of the sign-off power output by unit, class, register bank,
# clock branch and SRAM. POWER_NETLIST and POWER_SIGNOFF name the netlist and
# the sign-off output whose power is read.
POWER_NETLIST ?= build/aulrx/6_final.v
POWER_SIGNOFF ?= build/signoff/power_baseline
POWER_LIMITS ?= signoff/aulrx.limits.toml
POWER_DIR ?= build/power
POWER_LIB_DIR ?= $(PLATFORM_DIR)/lib/NLDM
POWER_LIBERTY ?= $(sort $(wildcard $(POWER_LIB_DIR)/asap7sc7p5t_*VT_TT_nldm_2*.lib*)) \
  $(POWER_LIB_DIR)/fakeram_256x64.lib $(POWER_LIB_DIR)/fakeram_256x128.lib
POWER_RUN ?= +test=workload
POWER_THREADS ?= 2

.PHONY: power-activity power-tables

power-activity:
	mkdir -p $(POWER_DIR)/sim
	python3 scripts/power_design.py --netlist $(POWER_NETLIST) --liberty $(POWER_LIBERTY) \
	  --registers $(POWER_DIR)/registers.tsv --macros $(POWER_DIR)/macros.tsv
	python3 scripts/power_monitor.py --registers $(POWER_DIR)/registers.tsv --macros $(POWER_DIR)/macros.tsv \
	  --rtl $(DESIGN_FILES) --out $(POWER_DIR)/monitor.sv
	python3 -c 'import json, sys; d = json.load(open("$(DESIGN_JSON)")); print("\n".join(d["files"] + sys.argv[1:] + d["bench"]["files"]))' \
	  $(BENCH_MODELS) $(POWER_DIR)/monitor.sv > $(POWER_DIR)/files.f
	poppy sim -f $(POWER_DIR)/files.f --top aulrx_tb --top power_monitor --seed $(BENCH_SEED) \
	  --threads $(POWER_THREADS) --cache $(POWER_DIR)/sim --timescale 1ns/1ps $(POWER_RUN) +period_ns=$(BENCH_PERIOD) \
	  > $(POWER_DIR)/workload.log 2>&1 || { tail -20 $(POWER_DIR)/workload.log; exit 1; }
	grep -E '^(FIGURE|BENCH|POWER_WINDOW)' $(POWER_DIR)/workload.log

power-tables: power-activity
	python3 scripts/power_analysis.py --netlist $(POWER_NETLIST) --liberty $(POWER_LIBERTY) \
	  --signoff $(POWER_SIGNOFF) --limits $(POWER_LIMITS) --monitor $(POWER_DIR)/workload.log --out $(POWER_DIR)
