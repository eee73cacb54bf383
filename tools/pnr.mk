# PLACE AND ROUTE
# pnr_stage runs one flow script in a fresh session of laypnr, which takes
# OpenROAD's commands, and keeps its log under the results folder.
PNR_THREADS := 8
PNR := laypnr -threads $(PNR_THREADS) -no_splash -exit

# Without -hold_missed_only the hold repair also pads ends that already meet
# the margin, and those buffers stay in the layout although no corner needs
# them.
HOLD_REPAIR_OPTIONS ?= -hold_missed_only

pnr_stage = mkdir -p $(RESULTS_DIR)/logs && \
  RESULTS_DIR=$(RESULTS_DIR) NETLIST=$(NETLIST) FUNC_SDC=$(FUNC_SDC) HOLD_REPAIR_OPTIONS="$(HOLD_REPAIR_OPTIONS)" $(PNR) -log $(RESULTS_DIR)/logs/$(2).log $(1) > /dev/null \
  || { tail -30 $(RESULTS_DIR)/logs/$(2).log; exit 1; }
