# PLACE AND ROUTE
# pnr_stage runs one flow script in a fresh session of laypnr, which takes
# OpenROAD's commands, and keeps its log under the results folder.
PNR_THREADS := 8
PNR := laypnr -threads $(PNR_THREADS) -no_splash -exit

pnr_stage = mkdir -p $(RESULTS_DIR)/logs && \
  RESULTS_DIR=$(RESULTS_DIR) NETLIST=$(NETLIST) FUNC_SDC=$(FUNC_SDC) $(PNR) -log $(RESULTS_DIR)/logs/$(2).log $(1) > /dev/null \
  || { tail -30 $(RESULTS_DIR)/logs/$(2).log; exit 1; }
