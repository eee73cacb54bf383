RESULTS_DIR ?= build/aulrx
NETLIST ?= $(RESULTS_DIR)/1_synth.v
FUNC_SDC ?= constraints/func.sdc
STAMPS := $(RESULTS_DIR)/stamps

PLATFORM_DIR ?= build/platform
PYTHON_EXE ?= /opt/eda/bin/python
PLATFORM_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef

.PHONY: all platform floorplan power_grid place ci-flow early check-floorplan feed-points gds FORCE
all: place

include $(wildcard tools/*.mk)

# PLATFORM
# The seven-metal stack is written from the installed ASAP7 set-up and
# compared with it.
$(PLATFORM_LEF): stack/trim_stack.py
	python3 stack/trim_stack.py --to $(PLATFORM_DIR) --quiet
	python3 stack/check_stack.py --to $(PLATFORM_DIR)

platform: $(PLATFORM_LEF)

# CONTENT STAMPS
# A stamp is rewritten only when the sum of its file changes, so a stage runs
# again when an input's content changes and not when only its date does.
$(STAMPS)/%.md5: % FORCE
	@mkdir -p $(dir $@)
	@md5sum $* | cmp -s - $@ || md5sum $* > $@

stamp = $(addprefix $(STAMPS)/,$(addsuffix .md5,$(1)))

FLOW_COMMON := flow/settings.tcl $(FUNC_SDC) $(PLATFORM_LEF)

# FLOORPLAN
$(RESULTS_DIR)/2_1_floorplan.odb: $(call stamp,flow/floorplan.tcl $(FLOW_COMMON) $(NETLIST))
	$(call pnr_stage,flow/floorplan.tcl,2_1_floorplan)

$(RESULTS_DIR)/2_2_power_grid.odb: $(call stamp,flow/power_grid.tcl $(FLOW_COMMON) $(RESULTS_DIR)/2_1_floorplan.odb)
	$(call pnr_stage,flow/power_grid.tcl,2_2_power_grid)

floorplan: $(RESULTS_DIR)/2_1_floorplan.odb
power_grid: $(RESULTS_DIR)/2_2_power_grid.odb

# SCAN SWAP
$(RESULTS_DIR)/2_3_scan_swap.odb: $(call stamp,flow/scan_swap.tcl $(FLOW_COMMON) $(RESULTS_DIR)/2_2_power_grid.odb)
	$(call pnr_stage,flow/scan_swap.tcl,2_3_scan_swap)

# GLOBAL PLACEMENT
$(RESULTS_DIR)/3_1_global_place.odb: $(call stamp,flow/global_place.tcl $(FLOW_COMMON) $(RESULTS_DIR)/2_3_scan_swap.odb)
	$(call pnr_stage,flow/global_place.tcl,3_1_global_place)

# SCAN STITCHING
$(RESULTS_DIR)/3_2_scan_stitch.odb: $(call stamp,flow/scan_stitch.tcl $(FLOW_COMMON) $(RESULTS_DIR)/3_1_global_place.odb)
	$(call pnr_stage,flow/scan_stitch.tcl,3_2_scan_stitch)

# CHECKS AFTER PLACEMENT
# An open constraint, a constraint that names nothing, an illegal macro or a
# supply pin off the grid stops the flow here.
$(RESULTS_DIR)/reports/check_placed.txt: $(call stamp,flow/check_placed.tcl $(FLOW_COMMON) $(RESULTS_DIR)/3_2_scan_stitch.odb)
	$(call pnr_stage,flow/check_placed.tcl,3_3_check_placed)

# DETAILED PLACEMENT
$(RESULTS_DIR)/3_3_detail_place.odb: $(call stamp,flow/detail_place.tcl $(FLOW_COMMON) $(RESULTS_DIR)/3_2_scan_stitch.odb) \
  $(RESULTS_DIR)/reports/check_placed.txt
	$(call pnr_stage,flow/detail_place.tcl,3_3_detail_place)

# CLOCK TREES
$(RESULTS_DIR)/4_1_cts.odb: $(call stamp,flow/cts.tcl $(FLOW_COMMON) $(RESULTS_DIR)/3_3_detail_place.odb)
	$(call pnr_stage,flow/cts.tcl,4_1_cts)

$(RESULTS_DIR)/4_2_shift_hold.odb: $(call stamp,flow/shift_hold.tcl constraints/shift.sdc $(FLOW_COMMON) $(RESULTS_DIR)/4_1_cts.odb)
	$(call pnr_stage,flow/shift_hold.tcl,4_2_shift_hold)

# ROUTING
$(RESULTS_DIR)/5_1_global_route.odb: $(call stamp,flow/global_route.tcl $(FLOW_COMMON) $(RESULTS_DIR)/4_2_shift_hold.odb)
	$(call pnr_stage,flow/global_route.tcl,5_1_global_route)

$(RESULTS_DIR)/5_2_route.odb: $(call stamp,flow/detail_route.tcl $(FLOW_COMMON) $(RESULTS_DIR)/5_1_global_route.odb)
	$(call pnr_stage,flow/detail_route.tcl,5_2_route)

# FINAL DATABASE, DEF AND NETLIST
$(RESULTS_DIR)/6_final.odb: $(call stamp,flow/final.tcl $(FLOW_COMMON) $(RESULTS_DIR)/5_2_route.odb)
	$(call pnr_stage,flow/final.tcl,6_final)

$(RESULTS_DIR)/6_final.def $(RESULTS_DIR)/6_final.v: $(RESULTS_DIR)/6_final.odb

# GDS
# The cells' own layouts are merged into the routed DEF. The SRAMs have no
# layout in the kit and stay black boxes.
GDS_LEFS := $(PLATFORM_LEF) $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeram_256x128.lef
GDS_CELLS := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(RESULTS_DIR)/6_final.gds: $(call stamp,flow/stream_gds.py $(RESULTS_DIR)/6_final.def)
	$(PYTHON_EXE) flow/stream_gds.py --def $(RESULTS_DIR)/6_final.def --technology $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --lef $(GDS_LEFS) --gds $(GDS_CELLS) --black-box fakeram_256x64 fakeram_256x128 --top aulrx --out $@

gds: $(RESULTS_DIR)/6_final.gds

# FLOORPLAN AND GRID CHECKS
$(RESULTS_DIR)/reports/strap_share.txt: $(call stamp,scripts/strap_share.tcl flow/settings.tcl $(RESULTS_DIR)/2_2_power_grid.odb)
	$(call pnr_stage,scripts/strap_share.tcl,strap_share)

$(RESULTS_DIR)/reports/check_floorplan_3_2_scan_stitch.txt: $(call stamp,scripts/check_floorplan.tcl flow/settings.tcl $(RESULTS_DIR)/3_2_scan_stitch.odb)
	$(call pnr_stage,scripts/check_floorplan.tcl,check_floorplan)

# Feed points of the chip's M7 supply grid, for sign-off's power sources
$(RESULTS_DIR)/reports/feed_points.toml: $(call stamp,scripts/feed_points.tcl flow/settings.tcl $(RESULTS_DIR)/2_2_power_grid.odb)
	$(call pnr_stage,scripts/feed_points.tcl,feed_points)

feed-points: $(RESULTS_DIR)/reports/feed_points.toml

check-floorplan: $(RESULTS_DIR)/reports/check_floorplan_3_2_scan_stitch.txt $(RESULTS_DIR)/reports/strap_share.txt
	cat $^

# TARGETS
place: $(RESULTS_DIR)/3_3_detail_place.odb $(RESULTS_DIR)/reports/strap_share.txt
	export CHECK_CHECKPOINT=3_3_detail_place; $(call pnr_stage,scripts/check_floorplan.tcl,check_floorplan_placed)
	cat $(RESULTS_DIR)/reports/strap_share.txt $(RESULTS_DIR)/reports/detail_place_area.txt
	head -8 $(RESULTS_DIR)/reports/detail_place_timing.txt

ci-flow: $(RESULTS_DIR)/reports/check_placed.txt check-floorplan

# Sign-off's early checks on the stitched layout
early: $(RESULTS_DIR)/reports/check_placed.txt
	signoff run signoff/aulrx.toml --early $(RESULTS_DIR)/3_2_scan_stitch.def

# PICTURE
# Cells are drawn only at a large size, so the picture is drawn wide and
# then shrunk for the repository.
runs/placement.png: $(RESULTS_DIR)/3_3_detail_place.odb flow/image.tcl
	IMAGE_DEF=$(RESULTS_DIR)/3_3_detail_place.def IMAGE_PNG=$(abspath $(RESULTS_DIR)/placement_full.png) \
	  QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/image.tcl > $(RESULTS_DIR)/logs/image.log 2>&1
	convert $(RESULTS_DIR)/placement_full.png -resize 700x -colors 32 $@

# TESTS
# The test command of CI. Each check runs even when an earlier one failed, and
# the last line counts them.
UNIT_BENCHES := idft combiner uci estimator ingress demap regs
SIGNOFF_JOBS ?= 8
CHECKS := stack units bench signoff-function ci-flow equivalence early

.PHONY: test $(addprefix check-,$(CHECKS))

test:
	@passed=0; failed=0; \
	for check in $(CHECKS); do \
	  if $(MAKE) --no-print-directory check-$$check; then \
	    passed=$$((passed + 1)); echo "check $$check: passed"; \
	  else \
	    failed=$$((failed + 1)); echo "check $$check: FAILED"; \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

check-stack:
	python3 stack/test_stack.py --work build/stack_test

check-units:
	$(MAKE) --no-print-directory $(addprefix unit-,$(UNIT_BENCHES))

check-bench:
	$(MAKE) --no-print-directory bench

check-signoff-function:
	signoff run signoff/aulrx.toml --only lock,design,bench,mutants -j $(SIGNOFF_JOBS) --out build/signoff/function

check-ci-flow:
	$(MAKE) --no-print-directory ci-flow

check-equivalence:
	$(MAKE) --no-print-directory equivalence

check-early: $(RESULTS_DIR)/reports/check_placed.txt
	signoff run signoff/aulrx.toml --early $(RESULTS_DIR)/3_2_scan_stitch.def -j 4 --out build/signoff/aulrx.early
