RESULTS_DIR ?= build/aulrx
NETLIST ?= $(RESULTS_DIR)/1_synth.v
FUNC_SDC ?= constraints/func.sdc
STAMPS := build/stamps
ECO_DIR := build/aulrx_eco

PLATFORM_DIR ?= build/platform
PYTHON_EXE ?= /opt/eda/bin/python
# The installed flow, where the kit's deck and cell models lie; the same
# default as the stack and check scripts take when it is not set.
FLOW_HOME ?= /opt/orfs/flow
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

# Die, rows and pins of release 1.1, which the chip's top is wired to. The
# file is written from that release's final DEF.
OUTLINE_PINS_DEF := flow/outline_pins_1.1.def

# The stages below build the layout from the RTL. An ECO's folder, which the
# own checks also take as RESULTS_DIR, is built by the rules of the ECO section.
ifneq ($(RESULTS_DIR),$(ECO_DIR))

# FLOORPLAN
$(RESULTS_DIR)/2_1_floorplan.odb: $(call stamp,flow/floorplan.tcl $(OUTLINE_PINS_DEF) $(FLOW_COMMON) $(NETLIST))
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
$(RESULTS_DIR)/3_3_detail_place.odb: $(call stamp,flow/detail_place.tcl flow/spares.tcl $(FLOW_COMMON) $(RESULTS_DIR)/3_2_scan_stitch.odb) \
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

# CLOCK TRIM
# The axi_clk delay chain is sized on estimated wires at the tree. On the
# routed and extracted database, each corner is timed in a session of its own
# for every threshold voltage mix of the chain, and the mix that brings the
# two clocks' means closest at both corners is kept.
CLOCK_TRIM_COMMON := flow/clock_means.tcl $(FLOW_COMMON) $(RESULTS_DIR)/5_2_route.odb

CLOCK_TRIM_TABLES := $(RESULTS_DIR)/reports/clock_trim_slow.tsv $(RESULTS_DIR)/reports/clock_trim_fast.tsv

$(CLOCK_TRIM_TABLES): $(RESULTS_DIR)/reports/clock_trim_%.tsv: $(call stamp,flow/clock_trim_measure.tcl $(CLOCK_TRIM_COMMON))
	export CLOCK_CORNER=$*; $(call pnr_stage,flow/clock_trim_measure.tcl,5_3_clock_trim_$*)

$(RESULTS_DIR)/5_3_clock_trim.odb: $(call stamp,flow/clock_trim.tcl $(FLOW_COMMON) $(RESULTS_DIR)/5_2_route.odb \
  $(CLOCK_TRIM_TABLES))
	$(call pnr_stage,flow/clock_trim.tcl,5_3_clock_trim)

# FINAL DATABASE, DEF AND NETLIST
$(RESULTS_DIR)/6_final.odb: $(call stamp,flow/final.tcl $(FLOW_COMMON) $(RESULTS_DIR)/5_3_clock_trim.odb)
	$(call pnr_stage,flow/final.tcl,6_final)

$(RESULTS_DIR)/6_final.def $(RESULTS_DIR)/6_final.v $(RESULTS_DIR)/6_final.spef: $(RESULTS_DIR)/6_final.odb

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

$(RESULTS_DIR)/reports/check_floorplan_3_2_scan_stitch.txt: $(call stamp,scripts/check_floorplan.tcl flow/settings.tcl $(OUTLINE_PINS_DEF) $(RESULTS_DIR)/3_2_scan_stitch.odb)
	$(call pnr_stage,scripts/check_floorplan.tcl,check_floorplan)

# Feed points of the chip's M7 supply grid, for sign-off's power sources
$(RESULTS_DIR)/reports/feed_points.toml: $(call stamp,scripts/feed_points.tcl flow/settings.tcl $(RESULTS_DIR)/2_2_power_grid.odb)
	$(call pnr_stage,scripts/feed_points.tcl,feed_points)

endif

feed-points: $(RESULTS_DIR)/reports/feed_points.toml

# The sign-off configuration holds a pasted copy of the feed points, which
# goes stale whenever the grid moves.
feed-points-match: $(RESULTS_DIR)/reports/feed_points.toml
	@while read -r line; do \
	  grep -qxF "$$line" signoff/aulrx.common.toml || { echo "FEED_POINTS FAIL signoff/aulrx.common.toml lacks: $${line%%=*}"; exit 1; }; \
	done < $<; echo "FEED_POINTS PASS signoff/aulrx.common.toml holds the grid's feed points"

check-floorplan: $(RESULTS_DIR)/reports/check_floorplan_3_2_scan_stitch.txt $(RESULTS_DIR)/reports/strap_share.txt
	cat $^

# RELEASE 1.1 LAYOUT
# Release 1.1's final DEF is rebuilt from its release commit in a folder of
# its own. The outline file is written from it, and the layout's frozen
# outline, pins and supply grid are held to it.
RELEASE_1_1_COMMIT := b080472
RELEASE_1_1_DIR := build/release_1.1
RELEASE_1_1_DEF := $(RELEASE_1_1_DIR)/build/aulrx_eco/6_final.def

$(RELEASE_1_1_DEF):
	rm -rf $(RELEASE_1_1_DIR)
	mkdir -p $(RELEASE_1_1_DIR)
	git archive $(RELEASE_1_1_COMMIT) | tar -x -C $(RELEASE_1_1_DIR)
	cd $(RELEASE_1_1_DIR) && env -u MAKEFLAGS -u MAKEOVERRIDES -u MFLAGS $(MAKE) --no-print-directory eco

.PHONY: outline-pins-1.1 outline-pins-match grid-match

outline-pins-1.1: $(RELEASE_1_1_DEF)
	python3 scripts/outline_pins.py --def $(RELEASE_1_1_DEF) --source "release 1.1's final DEF, commit $(RELEASE_1_1_COMMIT)" \
	  --out $(OUTLINE_PINS_DEF)

# The committed outline file must be what the script writes from the rebuilt
# release 1.1 layout.
outline-pins-match: $(RELEASE_1_1_DEF)
	mkdir -p $(CHECKS_DIR)/outline_pins
	python3 scripts/outline_pins.py --def $(RELEASE_1_1_DEF) --source "release 1.1's final DEF, commit $(RELEASE_1_1_COMMIT)" \
	  --out $(CHECKS_DIR)/outline_pins/rebuilt.def
	cmp $(CHECKS_DIR)/outline_pins/rebuilt.def $(OUTLINE_PINS_DEF) && echo "OUTLINE_PINS PASS $(OUTLINE_PINS_DEF) is the rebuilt release 1.1 outline"

# The chip's top feeds the block on release 1.1's M7 straps, so the supply
# nets' wiring of a final layout must be that of release 1.1.
grid-match: $(RESULTS_DIR)/6_final.def $(RELEASE_1_1_DEF)
	python3 scripts/grid_match.py --reference $(RELEASE_1_1_DEF) --layout $(RESULTS_DIR)/6_final.def \
	  --report $(RESULTS_DIR)/reports/grid_match.txt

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

runs/layout.png: $(RESULTS_DIR)/6_final.def flow/image.tcl
	IMAGE_DEF=$(RESULTS_DIR)/6_final.def IMAGE_PNG=$(abspath $(RESULTS_DIR)/layout_full.png) \
	  QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/image.tcl > $(RESULTS_DIR)/logs/layout_image.log 2>&1
	convert $(RESULTS_DIR)/layout_full.png -resize 900x -colors 64 $@

# An ECO's region on the ECO's layout: its new cells and registers in
# highlight among the released cells, and the new port's net
runs/layout_eco.png: $(ECO_DIR)/6_final.def flow/eco_image.tcl
	IMAGE_DEF=$(ECO_DIR)/6_final.def ECO_PLAN=$(ECO_DIR)/eco_plan.tcl IMAGE_PNG=$(abspath $(ECO_DIR)/layout_eco_full.png) \
	  QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/eco_image.tcl > $(ECO_DIR)/logs/layout_eco_image.log 2>&1
	convert $(ECO_DIR)/layout_eco_full.png -resize 700x -colors 64 $@

# Congestion of the guides that detailed routing follows, over the staging
# SRAMs, vertical layers only
runs/congestion.png: $(RESULTS_DIR)/6_final.def flow/congestion_image.tcl
	IMAGE_DEF=$(RESULTS_DIR)/6_final.def IMAGE_MAP=$(RESULTS_DIR)/reports/congestion_map.txt \
	  IMAGE_PNG=$(abspath $(RESULTS_DIR)/congestion_full.png) QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit flow/congestion_image.tcl > $(RESULTS_DIR)/logs/congestion_image.log 2>&1
	convert $(RESULTS_DIR)/congestion_full.png -resize 700x -colors 64 $@

# TESTS
# The test command of CI. Two lanes run side by side: the function checks
# with mutants in one, the flow through placement with its equivalence proof
# and the early sign-off in the other. Thread counts are fixed: 6 for the
# function checks, 8 for the flow, 4 each for the proof and the early
# sign-off, so at most 14 threads run at once. Every check runs even when an
# earlier one failed, and the last line counts them.
UNIT_BENCHES := idft combiner uci estimator ingress demap regs
SIGNOFF_JOBS ?= 6
CI_LANES := "stack units mutant-proofs bench signoff-function bad-cases" "ci-flow equivalence+early"
CI_LOG_DIR := build/ci

.PHONY: test mutant-proofs $(addprefix check-,stack units mutant-proofs bench signoff-function ci-flow equivalence early bad-cases)

test:
	@bash scripts/run_checks.sh $(CI_LOG_DIR) $(CI_LANES)

check-stack:
	python3 stack/test_stack.py --work build/stack_test

check-units:
	$(MAKE) --no-print-directory $(addprefix unit-,$(UNIT_BENCHES))

check-mutant-proofs:
	$(MAKE) --no-print-directory mutant-proofs

check-bench:
	$(MAKE) --no-print-directory bench

check-signoff-function:
	signoff run signoff/aulrx.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out build/signoff/function

check-ci-flow:
	$(MAKE) --no-print-directory ci-flow

check-equivalence:
	$(MAKE) --no-print-directory equivalence

check-early: $(RESULTS_DIR)/reports/check_placed.txt
	signoff run signoff/aulrx.toml --early $(RESULTS_DIR)/3_2_scan_stitch.def -j 4 --out build/signoff/aulrx.early

# The bad cases of the own checks that need no routed database. The others
# read the final layout and run in make signoff. The ECO plan's cases stay
# out, because no layout of this tree is made by an ECO.
check-bad-cases:
	@status=0; for case in slvt-share-bad utilization-bad gds-layers-bad stack-resistance-bad view-abstract-bad drc-union-bad drc-rest-bad \
	  grid-match-bad; do \
	  $(MAKE) --no-print-directory $$case || status=1; \
	done; exit $$status

# Proofs that mutant survivors (three of the IDFT, one of the combiner's
# walker) reach no output of their modules, each beside a fault that must
# fail the same proof
mutant-proofs:
	bash tests/cases/mutant_proofs/prove_all.sh build/mutant_proofs

# FAULTY RTL VARIANTS
# Each patch in tests/cases/bench_faults breaks the UCI report on a copy of
# rtl/. The top-level bench and the UCI unit bench must both give a BENCH
# FAIL verdict on every one, so a variant that does not build counts as a
# failure of this check.
BENCH_FAULT_DIR := tests/cases/bench_faults
BENCH_FAULTS := $(basename $(notdir $(wildcard $(BENCH_FAULT_DIR)/*.patch)))
BENCH_BAD_DIR := build/bench_bad

.PHONY: bench-bad

bench-bad:
	@status=0; \
	for fault in $(BENCH_FAULTS); do \
	  dir=$(BENCH_BAD_DIR)/$$fault; \
	  rm -rf $$dir; mkdir -p $$dir/uci; cp -r rtl $$dir/; \
	  patch -p1 --no-backup-if-mismatch -s -d $$dir < $(BENCH_FAULT_DIR)/$$fault.patch || { status=1; continue; }; \
	  sed 's|"rtl/|"'$$dir'/rtl/|' design.json > $$dir/design.json; \
	  $(MAKE) --no-print-directory bench DESIGN_JSON=$$dir/design.json BENCH_DIR=$$dir/sim > $$dir/bench.txt 2>&1; \
	  caught=$$(grep -c ': BENCH FAIL' $$dir/bench.txt); \
	  if [ $$caught -eq 0 ]; then \
	    echo "bench-bad: $$fault not caught, see $$dir/bench.txt"; status=1; \
	  else \
	    echo "bench-bad: $$fault caught by $$caught of $$(grep -c '^+' $$dir/bench.txt) runs"; \
	  fi; \
	  sed "s|^rtl/|$$dir/rtl/|" tests/units/uci/files.f > $$dir/uci/files.f; \
	  $(MAKE) --no-print-directory unit-uci UNIT_DIR=$$dir UNIT_CACHE=$$dir/unit_sim > $$dir/unit.txt 2>&1; \
	  if grep -q '^BENCH FAIL' $$dir/unit.txt; then \
	    echo "bench-bad: $$fault failed the UCI unit bench"; \
	  else \
	    echo "bench-bad: $$fault not caught by the UCI unit bench, see $$dir/unit.txt"; status=1; \
	  fi; \
	done; \
	[ -n "$(BENCH_FAULTS)" ] || { echo "bench-bad: no variant in $(BENCH_FAULT_DIR)"; status=1; }; \
	exit $$status

# Line and branch coverage of the RTL by every bench run, as sign-off counts it
coverage:
	signoff run signoff/aulrx.toml --only coverage -j 4 --out build/coverage/signoff

# WHOLE SIGN-OFF
# The layout is built to GDS from the committed files, and the own checks,
# the hand-off views and their checks, the final netlist's equivalence proof,
# the scan flush, the reset check and every bad case run on it. Then every
# check of sign-off runs in both modes at both corners. One whole run at a
# time: it needs most of the machine's memory at this size. At -j 4 its
# tools can run beside its 30 GB main process with more than 47 GB in all,
# which the kernel once ended, so the whole run keeps to -j 2.
SIGNOFF_RUN_JOBS ?= 2
SIGNOFF_ARGS ?= --record
LAYOUT_CHECKS := own-checks port-clocks drc-rest block-views block-view-checks final-equivalence scan-flush reset-x \
  own-checks-bad view-checks-bad drc-rest-bad drc-union-bad scan-flush-broken reset-x-broken mutant-proofs

.PHONY: signoff layout-checks final-equivalence port-clocks port-clocks-bad coverage

# After an ECO, the final netlist is proved against the netlist that the ECO
# took its cone from, with that cone patched into the released one, and the
# resynthesized netlist against the changed RTL.
final-equivalence: $(RESULTS_DIR)/6_final.v
ifeq ($(RESULTS_DIR),$(ECO_DIR))
	$(MAKE) --no-print-directory netlist-equivalence EQ_GOLDEN_NETLIST=$(ECO_DIR)/1_synth_patched.v EQ_NETLIST=$(ECO_DIR)/6_final.v
	$(MAKE) --no-print-directory equivalence EQ_NETLIST=$(ECO_DIR)/1_synth.v
else
	$(MAKE) --no-print-directory equivalence EQ_NETLIST=$(RESULTS_DIR)/6_final.v
endif

layout-checks: $(RESULTS_DIR)/6_final.gds $(RESULTS_DIR)/6_final.def
	@status=0; failed=""; \
	for check in $(LAYOUT_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || { status=1; failed="$$failed $$check"; }; \
	done; \
	if [ $$status -eq 0 ]; then echo "layout checks: all passed"; else echo "layout checks: FAILED$$failed"; fi; \
	exit $$status

signoff: $(RESULTS_DIR)/6_final.gds $(RESULTS_DIR)/6_final.def
	@status=0; \
	$(MAKE) --no-print-directory layout-checks || status=1; \
	signoff run signoff/aulrx.toml -j $(SIGNOFF_RUN_JOBS) $(SIGNOFF_ARGS) || status=1; \
	exit $$status

# HOLD BUFFERS
# The final layout's hold buffers by the class of path they repair, the stage
# that inserted them and the corner that needs them.
.PHONY: hold-buffers

$(RESULTS_DIR)/reports/hold_buffers.txt: $(call stamp,scripts/hold_buffers.tcl $(RESULTS_DIR)/6_final.odb)
	$(call pnr_stage,scripts/hold_buffers.tcl,hold_buffers)

hold-buffers: $(RESULTS_DIR)/reports/hold_buffers.txt
	cat $<

# RELEASE
# The whole sign-off above, layout checks and views included, with the
# release bars, under which nothing may stand open. A release compares its
# figures with runs/signoff.csv. Earlier releases are cut again by make
# release in a checkout of their own commits.
.PHONY: release

release: $(RESULTS_DIR)/6_final.gds $(RESULTS_DIR)/6_final.def
	$(MAKE) --no-print-directory signoff SIGNOFF_ARGS=--release

# OWN SIGN-OFF CHECKS
# Each runs beside sign-off on the final layout, and each has a -bad target
# whose cases must fail. A bad case passes only when its check exits non-zero
# and the last line of its report is a FAIL.
CHECK_DEF ?= $(RESULTS_DIR)/6_final.def
CHECK_GDS ?= $(RESULTS_DIR)/6_final.gds
CHECKS_DIR := build/checks
LEF_DIR := $(PLATFORM_DIR)/lef

bad_case = rm -f $(CHECKS_DIR)/$(2).txt && ! $(1) --report $(CHECKS_DIR)/$(2).txt > /dev/null \
  && tail -1 $(CHECKS_DIR)/$(2).txt | grep '^$(3) FAIL'

.PHONY: slvt-share utilization gds-layers stack-resistance own-checks strap-share feed-points-match
.PHONY: slvt-share-bad utilization-bad gds-layers-bad stack-resistance-bad own-checks-bad grid-match-bad

slvt-share: $(CHECK_DEF) $(PLATFORM_LEF)
	python3 scripts/slvt_share.py --def $(CHECK_DEF) --lef-dir $(LEF_DIR) --report $(RESULTS_DIR)/reports/slvt_share.txt

utilization: $(CHECK_DEF) $(PLATFORM_LEF)
	python3 scripts/utilization.py --def $(CHECK_DEF) --lef-dir $(LEF_DIR) --report $(RESULTS_DIR)/reports/utilization.txt

gds-layers: $(CHECK_GDS)
	$(PYTHON_EXE) scripts/gds_layers.py --gds $(CHECK_GDS) --report $(RESULTS_DIR)/reports/gds_layers.txt

stack-resistance: $(PLATFORM_LEF) $(RESULTS_DIR)/6_final.odb
	export RESISTANCE_TABLE=$(CHECKS_DIR)/stack_resistance/database.tsv; \
	  $(call pnr_stage,scripts/layer_resistance.tcl,layer_resistance)
	python3 scripts/stack_resistance.py --lef $(PLATFORM_LEF) --database $(CHECKS_DIR)/stack_resistance/database.tsv \
	  --report $(RESULTS_DIR)/reports/stack_resistance.txt

strap-share: $(RESULTS_DIR)/reports/strap_share.txt
	cat $<

own-checks:
	@status=0; for check in slvt-share utilization gds-layers stack-resistance strap-share feed-points-match \
	  outline-pins-match grid-match; do \
	  $(MAKE) --no-print-directory $$check || status=1; \
	done; exit $$status

slvt-share-bad: $(PLATFORM_LEF)
	python3 scripts/slvt_share.py --def tests/cases/slvt_share/under.def --lef-dir $(LEF_DIR) \
	  --report $(CHECKS_DIR)/slvt_share/under.txt > /dev/null
	$(call bad_case,python3 scripts/slvt_share.py --def tests/cases/slvt_share/over.def --lef-dir $(LEF_DIR),slvt_share/over,SLVT_SHARE)
	$(call bad_case,python3 scripts/slvt_share.py --def tests/cases/slvt_share/garbled.def --lef-dir $(LEF_DIR),slvt_share/garbled,SLVT_SHARE)
	$(call bad_case,python3 scripts/slvt_share.py --def tests/cases/slvt_share/empty.def --lef-dir $(LEF_DIR),slvt_share/empty,SLVT_SHARE)
	$(call bad_case,python3 scripts/slvt_share.py --def $(CHECKS_DIR)/missing.def --lef-dir $(LEF_DIR),slvt_share/missing,SLVT_SHARE)

grid-match-bad:
	python3 scripts/grid_match.py --reference tests/cases/grid_match/reference.def --layout tests/cases/grid_match/reference.def \
	  --report $(CHECKS_DIR)/grid_match/same.txt > /dev/null
	$(call bad_case,python3 scripts/grid_match.py --reference tests/cases/grid_match/reference.def \
	  --layout tests/cases/grid_match/strap_moved.def,grid_match/strap_moved,GRID_MATCH)

utilization-bad: $(PLATFORM_LEF)
	python3 scripts/utilization.py --def tests/cases/utilization/under.def --lef-dir $(LEF_DIR) \
	  --report $(CHECKS_DIR)/utilization/under.txt > /dev/null
	$(call bad_case,python3 scripts/utilization.py --def tests/cases/utilization/over.def --lef-dir $(LEF_DIR),utilization/over,UTILIZATION)
	$(call bad_case,python3 scripts/utilization.py --def tests/cases/utilization/no_rows.def --lef-dir $(LEF_DIR),utilization/no_rows,UTILIZATION)
	$(call bad_case,python3 scripts/utilization.py --def $(CHECKS_DIR)/missing.def --lef-dir $(LEF_DIR),utilization/missing,UTILIZATION)

gds-layers-bad: $(PLATFORM_LEF)
	$(PYTHON_EXE) tests/cases/gds_layers/write_cases.py $(CHECKS_DIR)/gds_layers
	$(PYTHON_EXE) scripts/gds_layers.py --gds $(CHECKS_DIR)/gds_layers/kept_layers.gds \
	  --report $(CHECKS_DIR)/gds_layers/kept_layers.txt > /dev/null
	$(call bad_case,$(PYTHON_EXE) scripts/gds_layers.py --gds $(CHECKS_DIR)/gds_layers/one_m8_shape.gds,gds_layers/one_m8_shape,GDS_LAYERS)
	$(call bad_case,$(PYTHON_EXE) scripts/gds_layers.py --gds $(CHECKS_DIR)/gds_layers/no_shapes.gds,gds_layers/no_shapes,GDS_LAYERS)
	$(call bad_case,$(PYTHON_EXE) scripts/gds_layers.py --gds $(CHECKS_DIR)/gds_layers/not_a_gds.gds,gds_layers/not_a_gds,GDS_LAYERS)
	$(call bad_case,$(PYTHON_EXE) scripts/gds_layers.py --gds $(CHECKS_DIR)/gds_layers/missing.gds,gds_layers/missing,GDS_LAYERS)
	$(call bad_case,$(PYTHON_EXE) scripts/gds_layers.py --gds $(CHECKS_DIR)/gds_layers/kept_layers.gds \
	  --layer-map $(PLATFORM_DIR)/KLayout/asap7.lyt,gds_layers/trimmed_map,GDS_LAYERS)

# The good case is the trimmed LEF, which states no resistance as the
# installed one, with a database that carries the kit's figures.
stack-resistance-bad: RESULTS_DIR = $(CHECKS_DIR)
stack-resistance-bad: $(PLATFORM_LEF)
	for case in kit_values wrong_values; do \
	  export RESISTANCE_SOURCE=tests/cases/stack_resistance/$$case.lef RESISTANCE_TABLE=$(CHECKS_DIR)/stack_resistance/$$case.tsv; \
	  $(call pnr_stage,scripts/layer_resistance.tcl,layer_resistance_$$case); \
	done
	python3 scripts/stack_resistance.py --lef $(PLATFORM_LEF) \
	  --database $(CHECKS_DIR)/stack_resistance/kit_values.tsv --report $(CHECKS_DIR)/stack_resistance/kit_values.txt > /dev/null
	$(call bad_case,python3 scripts/stack_resistance.py --lef $(PLATFORM_LEF) \
	  --database $(CHECKS_DIR)/stack_resistance/wrong_values.tsv,stack_resistance/wrong_values,STACK_RESISTANCE)
	$(call bad_case,python3 scripts/stack_resistance.py --lef tests/cases/stack_resistance/kit_values.lef \
	  --database $(CHECKS_DIR)/stack_resistance/kit_values.tsv,stack_resistance/lef_changed,STACK_RESISTANCE)
	! ( export RESISTANCE_SOURCE=$(CHECKS_DIR)/missing.odb RESISTANCE_TABLE=$(CHECKS_DIR)/stack_resistance/missing.tsv; \
	  $(call pnr_stage,scripts/layer_resistance.tcl,layer_resistance_missing) ) > /dev/null
	$(call bad_case,python3 scripts/stack_resistance.py --lef $(PLATFORM_LEF) \
	  --database $(CHECKS_DIR)/stack_resistance/missing.tsv,stack_resistance/missing,STACK_RESISTANCE)

own-checks-bad: slvt-share-bad utilization-bad gds-layers-bad stack-resistance-bad port-clocks-bad

# Digests of the final DEF, netlist and GDS, the last without its write times,
# to show that a rebuild gives the same layout
.PHONY: layout-digest

layout-digest: $(RESULTS_DIR)/6_final.gds $(RESULTS_DIR)/6_final.def
	python3 scripts/layout_digest.py $(RESULTS_DIR)

# DRC WINDOWS
# Sign-off judges DRC on a draw of windows. drc-union counts the windows that
# the draws listed in the run record of DRC draws for one layout judged
# together, against a target of 90% of the die.
DRC_DRAWS_LAYOUT ?= dfe5900
DRC_UNION_CASES := tests/cases/drc_union
drc_union = python3 scripts/drc_union.py $(1) --layout $(2) --def $(3)

.PHONY: drc-union drc-union-bad

drc-union: $(CHECK_DEF)
	$(call drc_union,runs/drc_draws.rst,$(DRC_DRAWS_LAYOUT),$(CHECK_DEF)) --report $(RESULTS_DIR)/reports/drc_union.txt

drc-union-bad:
	$(call drc_union,$(DRC_UNION_CASES)/all.rst,0000000,$(DRC_UNION_CASES)/die.def) --report $(CHECKS_DIR)/drc_union/all.txt > /dev/null
	$(foreach case,short garbled count outside,\
	  $(call bad_case,$(call drc_union,$(DRC_UNION_CASES)/$(case).rst,0000000,$(DRC_UNION_CASES)/die.def),drc_union/$(case),DRC_UNION) &&) true
	$(call bad_case,$(call drc_union,$(DRC_UNION_CASES)/all.rst,1111111,$(DRC_UNION_CASES)/die.def),drc_union/other_layout,DRC_UNION)

# The windows that no draw judged run through the flow's own DRC deck, cut
# from the GDS with 1 um of context and flattened. Markers in rules that the
# draws list only as stock rules, in the latch-up rule, which needs 30 um of
# context, and inside an SRAM on a layer that its abstract obstructs are
# counted apart and not judged. The SRAMs have no layout in the GDS.
DRC_DECK ?= $(FLOW_HOME)/platforms/asap7/drc/asap7.lydrc
DRC_REST_JOBS ?= 8
DRC_REST_CASES := tests/cases/drc_rest
drc_rest = $(PYTHON_EXE) scripts/drc_rest.py --gds $(1) --def $(2) --listing $(3) --layout $(4) --deck $(DRC_DECK) \
  --work $(5) --jobs $(DRC_REST_JOBS)

.PHONY: drc-rest drc-rest-bad

drc-rest: $(CHECK_GDS) $(CHECK_DEF)
	mkdir -p $(CHECKS_DIR)/drc_rest
	$(call drc_rest,$(CHECK_GDS),$(CHECK_DEF),runs/drc_draws.rst,$(DRC_DRAWS_LAYOUT),$(CHECKS_DIR)/drc_rest/windows) \
	  --black-box-lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
	  --report $(RESULTS_DIR)/reports/drc_rest.txt > $(CHECKS_DIR)/drc_rest/run.log; \
	  status=$$?; tail -5 $(RESULTS_DIR)/reports/drc_rest.txt; exit $$status

drc-rest-bad:
	$(PYTHON_EXE) $(DRC_REST_CASES)/write_cases.py $(CHECKS_DIR)/drc_rest/cases
	$(call drc_rest,$(CHECKS_DIR)/drc_rest/cases/clean.gds,$(DRC_REST_CASES)/die.def,$(DRC_REST_CASES)/draws.rst,0000000,\
	  $(CHECKS_DIR)/drc_rest/clean) --report $(CHECKS_DIR)/drc_rest/clean.txt > /dev/null
	$(call bad_case,$(call drc_rest,$(CHECKS_DIR)/drc_rest/cases/thin_m2.gds,$(DRC_REST_CASES)/die.def,\
	  $(DRC_REST_CASES)/draws.rst,0000000,$(CHECKS_DIR)/drc_rest/thin_m2),drc_rest/thin_m2,DRC_REST)
	$(call drc_rest,$(CHECKS_DIR)/drc_rest/cases/thin_m2.gds,$(DRC_REST_CASES)/boxed.def,$(DRC_REST_CASES)/draws.rst,0000000,\
	  $(CHECKS_DIR)/drc_rest/boxed) --black-box-lef $(DRC_REST_CASES)/box.lef --report $(CHECKS_DIR)/drc_rest/boxed.txt > /dev/null
	$(call bad_case,$(call drc_rest,$(CHECKS_DIR)/drc_rest/cases/thin_m2.gds,$(DRC_REST_CASES)/boxed.def,\
	  $(DRC_REST_CASES)/draws.rst,0000000,$(CHECKS_DIR)/drc_rest/boxed_m1) --black-box-lef $(DRC_REST_CASES)/box_m1.lef,drc_rest/boxed_m1,DRC_REST)
	$(call bad_case,$(call drc_rest,$(CHECKS_DIR)/drc_rest/cases/clean.gds,$(DRC_REST_CASES)/die.def,\
	  $(DRC_REST_CASES)/judged_draw.rst,0000000,$(CHECKS_DIR)/drc_rest/judged_draw),drc_rest/judged_draw,DRC_REST)
	$(call bad_case,$(call drc_rest,$(DRC_REST_CASES)/draws.rst,$(DRC_REST_CASES)/die.def,\
	  $(DRC_REST_CASES)/draws.rst,0000000,$(CHECKS_DIR)/drc_rest/not_a_gds),drc_rest/not_a_gds,DRC_REST)
	$(call bad_case,$(call drc_rest,$(CHECKS_DIR)/drc_rest/cases/no_metal.gds,$(DRC_REST_CASES)/die.def,\
	  $(DRC_REST_CASES)/draws.rst,0000000,$(CHECKS_DIR)/drc_rest/no_metal),drc_rest/no_metal,DRC_REST)
	$(call bad_case,$(call drc_rest,$(CHECKS_DIR)/drc_rest/cases/clean.gds,$(DRC_REST_CASES)/die.def,\
	  $(DRC_REST_CASES)/draws.rst,0000000,$(CHECKS_DIR)/drc_rest/no_deck) --deck $(CHECKS_DIR)/missing.lydrc,drc_rest/no_deck,DRC_REST)

# SCAN AND RESET CHECKS ON THE NETLIST
# Both run the final netlist with the kit's cell models. The kit models only
# its RVT cells, so the LVT and SLVT cells are written as wrappers of them.
NETLIST_FINAL ?= $(RESULTS_DIR)/6_final.v
SCAN_CHAIN_ORDER ?= $(RESULTS_DIR)/reports/chains.txt
CELL_MODELS ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CELL_MODEL_FILES = $(filter-out %/dff.v,$(wildcard $(CELL_MODELS)/*.v))
NETLIST_CHECK_DIR = build/scan
NETLIST_MODELS = $(NETLIST_CHECK_DIR)/cell_variants.v tb/macros/fakeram_256x64.sv tb/macros/fakeram_256x128.sv

$(NETLIST_CHECK_DIR)/cell_variants.v: tests/scan/cell_variants.py
	python3 tests/scan/cell_variants.py --models $(CELL_MODELS) --skip dff.v -o $@

# Arguments: netlist, bench, file list to write
NETLIST_BENCH_DIR ?= tests/scan
netlist_files = printf '%s\n' $(CELL_MODEL_FILES) $(NETLIST_MODELS) rtl/aulrx_pkg.sv $(1) '-I $(NETLIST_BENCH_DIR)' $(2) > $(3)

# Arguments: netlist, work folder, report. The chains are traced and flushed
# even when one of the two fails, so the report has both.
scan_flush_check = mkdir -p $(2) $(dir $(3)); \
  if [ ! -f $(1) ]; then echo "SCAN FAIL no netlist $(1)" | tee $(3); exit 1; fi; \
  start=$$(date +%s); \
  python3 tests/scan/trace_chains.py $(1) --chains $(SCAN_CHAIN_ORDER) --models $(CELL_MODELS) \
    --case $(2)/flush.case > $(2)/trace.txt 2>&1; trace_status=$$?; \
  traced=$$(date +%s); \
  $(call netlist_files,$(1),$(NETLIST_BENCH_DIR)/scan_flush_tb.sv,$(2)/files.f); \
  $(call netlist_sim,$(2)/files.f,scan_flush_tb,$(2)/cache,+case=$(2)/flush.case) > $(2)/sim.log 2>&1; \
  sim_status=$$?; \
  end=$$(date +%s); \
  trace=$$(grep '^TRACE' $(2)/trace.txt | tail -1); \
  flush=$$(grep '^FLUSH' $(2)/sim.log | tail -1); \
  { cat $(2)/trace.txt; echo; grep -E '^(chain|shift cycles)' $(2)/sim.log; \
    echo "$${flush:-FLUSH no verdict, see $(2)/sim.log}"; \
    echo "run time: trace $$((traced - start)) s, compile and flush $$((end - traced)) s"; \
    if [ $$trace_status -eq 0 ] && [ $$sim_status -eq 0 ] && [ "$$flush" = "FLUSH PASS" ]; then \
      echo "SCAN PASS"; \
    else \
      echo "SCAN FAIL $${trace:-TRACE no verdict}, $${flush:-FLUSH no verdict}"; \
    fi; } > $(3); \
  tail -1 $(3); \
  [ "$$(tail -1 $(3))" = "SCAN PASS" ]

# Arguments: netlist, work folder, report
reset_x_check = mkdir -p $(2) $(dir $(3)); \
  if [ ! -f $(1) ]; then echo "RESETX FAIL no netlist $(1)" | tee $(3); exit 1; fi; \
  start=$$(date +%s); \
  $(call netlist_files,$(1),$(NETLIST_BENCH_DIR)/reset_x_tb.sv,$(2)/files.f); \
  $(call netlist_sim,$(2)/files.f,reset_x_tb,$(2)/cache,) > $(2)/sim.log 2>&1; \
  sim_status=$$?; \
  end=$$(date +%s); \
  verdict=$$(grep '^RESETX' $(2)/sim.log | tail -1); \
  { echo "netlist $(1)"; grep -E '^(known|unknown|data) ' $(2)/sim.log; \
    echo "run time: compile and simulation $$((end - start)) s"; \
    if [ $$sim_status -eq 0 ] && [ -n "$$verdict" ]; then \
      echo "$$verdict"; \
    else \
      echo "RESETX FAIL no verdict (exit $$sim_status), see $(2)/sim.log"; \
    fi; } > $(3); \
  tail -1 $(3); \
  [ "$$(tail -1 $(3))" = "RESETX PASS" ]

.PHONY: scan-flush scan-flush-broken reset-x reset-x-broken

scan-flush: $(NETLIST_CHECK_DIR)/cell_variants.v
	@$(call scan_flush_check,$(NETLIST_FINAL),$(NETLIST_CHECK_DIR)/flush,$(RESULTS_DIR)/reports/scan_flush.txt)

reset-x: $(NETLIST_CHECK_DIR)/cell_variants.v
	@$(call reset_x_check,$(NETLIST_FINAL),$(NETLIST_CHECK_DIR)/reset_x,$(RESULTS_DIR)/reports/reset_x.txt)

# BROKEN COPIES
# Each check must fail on a copy of the netlist with a known fault: a chain
# cut open, two chains crossed, and a clock gate tied shut, whose flops then
# never see a reset edge.
BROKEN_DIR = $(NETLIST_CHECK_DIR)/broken

scan-flush-broken: $(NETLIST_CHECK_DIR)/cell_variants.v
	@mkdir -p $(BROKEN_DIR)
	python3 tests/scan/break_netlist.py $(NETLIST_FINAL) --chains $(SCAN_CHAIN_ORDER) --cut-si 2:1500 -o $(BROKEN_DIR)/cut.v
	python3 tests/scan/break_netlist.py $(NETLIST_FINAL) --chains $(SCAN_CHAIN_ORDER) --swap-si 0:100,5:2000 -o $(BROKEN_DIR)/swap.v
	python3 tests/scan/break_netlist.py $(NETLIST_FINAL) --clock-spare spare_0_dff0,$$(sed -n 2p $(SCAN_CHAIN_ORDER) | tr -d " ") \
	  -o $(BROKEN_DIR)/spare.v
	@for fault in cut swap spare; do \
	  if ( $(call scan_flush_check,$(BROKEN_DIR)/$$fault.v,$(BROKEN_DIR)/flush_$$fault,$(BROKEN_DIR)/scan_flush_$$fault.txt) ); then \
	    echo "scan-flush-broken: the check passed on $(BROKEN_DIR)/$$fault.v"; exit 1; \
	  fi; \
	done; \
	echo "scan-flush-broken: the check failed on every broken copy, as it must"

reset-x-broken: $(NETLIST_CHECK_DIR)/cell_variants.v
	@mkdir -p $(BROKEN_DIR)
	python3 tests/scan/break_netlist.py $(NETLIST_FINAL) --tie-enable u_cg_comb.u_icg -o $(BROKEN_DIR)/gate.v
	@if ( $(call reset_x_check,$(BROKEN_DIR)/gate.v,$(BROKEN_DIR)/reset_x_gate,$(BROKEN_DIR)/reset_x_gate.txt) ); then \
	  echo "reset-x-broken: the check passed on $(BROKEN_DIR)/gate.v"; exit 1; \
	fi; \
	grep -q '^unknown harq_rd_valid ' $(BROKEN_DIR)/reset_x_gate.txt || \
	  { echo "reset-x-broken: harq_rd_valid, behind the tied gate, was not reported unknown"; exit 1; }; \
	echo "reset-x-broken: the check failed on the tied gate, as it must"

# PORT CLOCKS
# Insertion delay and skew of the registers at the ports, one corner a session.
# Insertion delay and skew of the registers at the ports, and the two clocks'
# means, which must lie within 10 ps of each other at both corners.
$(RESULTS_DIR)/reports/port_clocks_%.txt: $(call stamp,scripts/port_clocks.tcl flow/clock_means.tcl $(RESULTS_DIR)/6_final.odb)
	export CLOCK_CORNER=$*; $(call pnr_stage,scripts/port_clocks.tcl,port_clocks_$*)

port_clocks_verdict = tail -1 $(1) | grep '^PORT_CLOCKS PASS'

port-clocks: $(RESULTS_DIR)/reports/port_clocks_slow.txt $(RESULTS_DIR)/reports/port_clocks_fast.txt
	cat $^
	$(call port_clocks_verdict,$(RESULTS_DIR)/reports/port_clocks_slow.txt)
	$(call port_clocks_verdict,$(RESULTS_DIR)/reports/port_clocks_fast.txt)

# The bad case is the final database with the whole delay chain at the
# slowest threshold voltage, which puts axi_clk about 130 ps behind clk at
# the slow corner and 40 ps at the fast one.
port-clocks-bad: $(RESULTS_DIR)/6_final.odb
	mkdir -p $(CHECKS_DIR)/port_clocks
	export CLOCK_SOURCE=$(RESULTS_DIR)/6_final.odb CLOCK_DAMAGED=$(CHECKS_DIR)/port_clocks/slow_chain.odb; \
	  $(call pnr_stage,tests/cases/port_clocks/slow_chain.tcl,port_clocks_slow_chain)
	export CLOCK_DATABASE=$(CHECKS_DIR)/port_clocks/slow_chain.odb CLOCK_SPEF=$(RESULTS_DIR)/6_final.spef; \
	  for corner in slow fast; do \
	    export CLOCK_CORNER=$$corner CLOCK_REPORT=$(CHECKS_DIR)/port_clocks/slow_chain_$$corner.txt; \
	    $(call pnr_stage,scripts/port_clocks.tcl,port_clocks_slow_chain_$$corner) || exit 1; \
	    ! $(call port_clocks_verdict,$$CLOCK_REPORT) || exit 1; \
	    tail -1 $$CLOCK_REPORT; \
	  done

# HAND-OFF VIEWS
# The chip's top takes these views of the signed-off layout. Each timing
# model is written in a session of its own with one corner loaded.
VIEWS_DIR := $(RESULTS_DIR)/views
VIEW_MODES := func shift
VIEW_CORNERS := slow fast
VIEW_NAMES := $(foreach mode,$(VIEW_MODES),$(addprefix $(mode)_,$(VIEW_CORNERS)))
mode_of = $(word 1,$(subst _, ,$(1)))
corner_of = $(word 2,$(subst _, ,$(1)))
VIEW_MODELS := $(foreach name,$(VIEW_NAMES),$(VIEWS_DIR)/aulrx_$(name).lib)
VIEW_COPIES := $(VIEWS_DIR)/aulrx.gds $(VIEWS_DIR)/aulrx.v $(VIEWS_DIR)/aulrx_slow.spef $(VIEWS_DIR)/aulrx_fast.spef \
  $(foreach mode,$(VIEW_MODES),$(VIEWS_DIR)/aulrx_$(mode).sdc)

.PHONY: block-views block-view-checks view-checks-bad view-abstract view-models view-abstract-bad view-models-bad

# The views of RESULTS_DIR's layout; make views below takes the ECO's.
block-views: $(VIEWS_DIR)/aulrx.lef $(VIEW_MODELS) $(VIEW_COPIES)

copy_view = mkdir -p $(dir $@) && cp $< $@

$(VIEWS_DIR)/aulrx.gds: $(RESULTS_DIR)/6_final.gds
	$(copy_view)

$(VIEWS_DIR)/aulrx.v: $(RESULTS_DIR)/6_final.v
	$(copy_view)

# One extraction serves both corners, so each corner's SPEF is a copy of it.
$(VIEWS_DIR)/aulrx_slow.spef $(VIEWS_DIR)/aulrx_fast.spef: $(RESULTS_DIR)/6_final.spef
	$(copy_view)

$(VIEWS_DIR)/aulrx_%.sdc: constraints/%.sdc
	$(copy_view)

$(VIEWS_DIR)/aulrx.lef: $(call stamp,flow/abstract.tcl $(RESULTS_DIR)/6_final.odb)
	$(call pnr_stage,flow/abstract.tcl,views_abstract)

$(VIEW_MODELS): $(VIEWS_DIR)/aulrx_%.lib: $(call stamp,flow/timing_model.tcl $(RESULTS_DIR)/6_final.odb \
  $(RESULTS_DIR)/6_final.spef $(foreach mode,$(VIEW_MODES),constraints/$(mode).sdc))
	export VIEW_MODE=$(call mode_of,$*) VIEW_CORNER=$(call corner_of,$*); \
	  $(call pnr_stage,flow/timing_model.tcl,views_$*)

# VIEW CHECKS
# The abstract is held to the final DEF. Each model is timed port by port in
# a wrapper and compared with the flat layout at its corner and mode.
VIEW_CHECKS_DIR := $(CHECKS_DIR)/views
check_abstract = $(PYTHON_EXE) scripts/check_abstract.py --tech-lef $(PLATFORM_LEF)
VIEW_CELL_LEFS := $(filter-out $(PLATFORM_LEF),$(GDS_LEFS))

view-abstract: $(VIEWS_DIR)/aulrx.lef $(CHECK_DEF)
	$(check_abstract) --abstract $(VIEWS_DIR)/aulrx.lef --def $(CHECK_DEF) --cell-lef $(VIEW_CELL_LEFS) \
	  --report $(RESULTS_DIR)/reports/view_abstract.txt

$(VIEW_CHECKS_DIR)/flat_%.tsv: $(call stamp,scripts/port_timing.tcl $(RESULTS_DIR)/6_final.odb \
  $(RESULTS_DIR)/6_final.spef $(foreach mode,$(VIEW_MODES),constraints/$(mode).sdc))
	@mkdir -p $(dir $@)
	export PORT_MODE=$(call mode_of,$*) PORT_CORNER=$(call corner_of,$*) PORT_TABLE=$@; \
	  $(call pnr_stage,scripts/port_timing.tcl,port_timing_flat_$*)

# Arguments: mode, corner, model, table name. A model that the timer cannot
# read leaves no table, which the comparison then fails.
model_table = mkdir -p $(VIEW_CHECKS_DIR) && rm -f $(VIEW_CHECKS_DIR)/$(4).tsv && \
  ( export PORT_MODE=$(1) PORT_CORNER=$(2) PORT_MODEL=$(3) PORT_TABLE=$(VIEW_CHECKS_DIR)/$(4).tsv; \
  $(call pnr_stage,scripts/port_timing.tcl,port_timing_$(subst /,_,$(4))) ) > /dev/null || true

# Arguments: mode, corner, table name
check_model = python3 scripts/check_models.py --flat $(VIEW_CHECKS_DIR)/flat_$(1)_$(2).tsv --model $(VIEW_CHECKS_DIR)/$(3).tsv \
  $(if $(filter fast,$(2)),--slow-model $(VIEW_CHECKS_DIR)/model_$(1)_slow.tsv)

view-models: $(VIEW_MODELS) $(foreach name,$(VIEW_NAMES),$(VIEW_CHECKS_DIR)/flat_$(name).tsv)
	@status=0; \
	$(foreach name,$(VIEW_NAMES),\
	  $(call model_table,$(call mode_of,$(name)),$(call corner_of,$(name)),$(VIEWS_DIR)/aulrx_$(name).lib,model_$(name));) \
	$(foreach name,$(VIEW_NAMES),$(call check_model,$(call mode_of,$(name)),$(call corner_of,$(name)),model_$(name)) \
	  --report $(RESULTS_DIR)/reports/view_model_$(name).txt || status=1;) \
	exit $$status

block-view-checks:
	@status=0; for check in view-abstract view-models; do \
	  $(MAKE) --no-print-directory $$check || status=1; \
	done; exit $$status

# BAD VIEWS
# Damaged copies of a small abstract against its own DEF, and damaged copies
# of the functional models against the flat layout. Each must fail.
VIEW_BAD_DIR := $(VIEW_CHECKS_DIR)/bad

view-abstract-bad: $(PLATFORM_LEF)
	python3 tests/cases/views/damage_abstract.py tests/cases/views/block.lef $(VIEW_BAD_DIR)
	$(check_abstract) --abstract tests/cases/views/block.lef --def tests/cases/views/block.def \
	  --report $(VIEW_BAD_DIR)/block.txt > /dev/null
	$(foreach case,moved_pin pin_layer missing_obstruction m8_shape wrong_size,\
	  $(call bad_case,$(check_abstract) --abstract $(VIEW_BAD_DIR)/$(case).lef --def tests/cases/views/block.def,views/bad/$(case),VIEW_ABSTRACT) &&) true

view-models-bad: $(VIEWS_DIR)/aulrx_func_slow.lib $(VIEW_CHECKS_DIR)/flat_func_slow.tsv $(VIEW_CHECKS_DIR)/flat_func_fast.tsv
	python3 tests/cases/views/damage_model.py $(VIEWS_DIR)/aulrx_func_slow.lib $(VIEW_BAD_DIR)
	$(call model_table,func,slow,$(VIEWS_DIR)/aulrx_func_slow.lib,bad/good_func_slow)
	$(call check_model,func,slow,bad/good_func_slow) --report $(VIEW_BAD_DIR)/good_func_slow.txt > /dev/null
	$(call model_table,func,slow,$(VIEW_BAD_DIR)/scaled_arc.lib,bad/scaled_arc)
	$(call bad_case,$(call check_model,func,slow,bad/scaled_arc),views/bad/scaled_arc,VIEW_MODEL)
	$(call model_table,func,slow,$(VIEW_BAD_DIR)/missing_arc.lib,bad/missing_arc)
	$(call bad_case,$(call check_model,func,slow,bad/missing_arc),views/bad/missing_arc,VIEW_MODEL)
	$(call model_table,func,fast,$(VIEW_BAD_DIR)/slow_as_fast.lib,bad/slow_as_fast)
	$(call bad_case,python3 scripts/check_models.py --flat $(VIEW_CHECKS_DIR)/flat_func_fast.tsv \
	  --model $(VIEW_CHECKS_DIR)/bad/slow_as_fast.tsv --slow-model $(VIEW_CHECKS_DIR)/bad/good_func_slow.tsv,views/bad/slow_as_fast,VIEW_MODEL)

view-checks-bad: view-abstract-bad view-models-bad

# ECO ON A RELEASED LAYOUT
# A functional change to a layout that the chip's top has already placed.
# ECO_BASE names the results folder of that layout, built by make in a
# checkout of its release commit. The change is a set of patches in eco/
# that make applies to a copy of rtl/. The patched RTL is synthesized again,
# scripts/eco_plan.py takes the new registers and ports with their cones from
# that netlist, and flow/eco.tcl adds them to the released final database,
# places them on filler sites and routes the changed nets. The final stage,
# the GDS, the own checks and the views then run on the ECO's own results
# folder.
ECO_BASE ?=
ECO_PATCHES := $(wildcard eco/*.patch)

ifneq ($(filter eco eco-source eco-synth eco-checks eco-views eco-timing eco-digest eco-windows,$(MAKECMDGOALS)),)
ifeq ($(ECO_BASE),)
$(error ECO_BASE must name the results folder of the released layout that the ECO changes)
endif
endif
ECO_SRC := build/eco/src
ECO_RTL_FILES = $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(DESIGN_FILES))
ECO_FINAL := $(addprefix $(ECO_DIR)/6_final.,odb def v spef gds) $(ECO_DIR)/1_synth_patched.v

eco_stage = mkdir -p $(ECO_DIR)/logs && \
  RESULTS_DIR=$(ECO_DIR) ECO_BASE=$(ECO_BASE) ECO_PLAN=$(ECO_DIR)/eco_plan.tcl FINAL_FROM=$(3) \
  $(PNR) -log $(ECO_DIR)/logs/$(2).log $(1) > /dev/null || { tail -30 $(ECO_DIR)/logs/$(2).log; exit 1; }

.PHONY: eco eco-source eco-synth eco-checks eco-views eco-digest eco-windows

# The copy is made again whenever the sum of the RTL or a patch changes
$(ECO_SRC)/inputs.md5: FORCE
	@mkdir -p $(dir $@)
	@find rtl $(ECO_PATCHES) -type f | sort | xargs md5sum | cmp -s - $@ || \
	  find rtl $(ECO_PATCHES) -type f | sort | xargs md5sum > $@

$(ECO_SRC)/patched: $(ECO_SRC)/inputs.md5
	test -n "$(ECO_BASE)" && test -f $(ECO_BASE)/6_final.odb
	rm -rf $(ECO_SRC)/rtl
	cp -r rtl $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	  patch -p1 --no-backup-if-mismatch -d $(ECO_SRC) < $$patch || exit 1; \
	done
	touch $@

eco-source: $(ECO_SRC)/patched

# Synthesis of the patched copy runs in a make of its own, where the rule of
# the synthesis include makes this netlist.
ifneq ($(SYNTH_OUT),$(ECO_DIR))
$(ECO_DIR)/1_synth.v: eco-source
	$(MAKE) --no-print-directory synth SYNTH_OUT=$(ECO_DIR) RTL_FILES="$(ECO_RTL_FILES)"
endif

eco-synth: $(ECO_DIR)/1_synth.v

$(ECO_DIR)/eco_plan.tcl: $(call stamp,scripts/eco_plan.py $(ECO_DIR)/1_synth.v $(ECO_BASE)/1_synth.v $(ECO_BASE)/6_final.v)
	mkdir -p $(ECO_DIR)/reports
	python3 scripts/eco_plan.py --base-synth $(ECO_BASE)/1_synth.v --new-synth $(ECO_DIR)/1_synth.v \
	  --base-final $(ECO_BASE)/6_final.v --out $@ --report $(ECO_DIR)/reports/eco_plan.txt \
	  --patched-synth $(ECO_DIR)/1_synth_patched.v

$(ECO_DIR)/1_synth_patched.v: $(ECO_DIR)/eco_plan.tcl

$(ECO_DIR)/7_2_eco_route.odb: $(call stamp,flow/eco.tcl $(FLOW_COMMON) $(ECO_DIR)/eco_plan.tcl $(ECO_BASE)/6_final.odb)
	$(call eco_stage,flow/eco.tcl,7_eco,)

$(ECO_DIR)/6_final.odb: $(call stamp,flow/final.tcl $(FLOW_COMMON) $(ECO_DIR)/7_2_eco_route.odb)
	$(call eco_stage,flow/final.tcl,6_final,7_2_eco_route)

$(ECO_DIR)/6_final.def $(ECO_DIR)/6_final.v $(ECO_DIR)/6_final.spef: $(ECO_DIR)/6_final.odb

$(ECO_DIR)/6_final.gds: $(call stamp,flow/stream_gds.py $(ECO_DIR)/6_final.def)
	$(PYTHON_EXE) flow/stream_gds.py --def $(ECO_DIR)/6_final.def --technology $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --lef $(GDS_LEFS) --gds $(GDS_CELLS) --black-box fakeram_256x64 fakeram_256x128 --top aulrx --out $@

# The grid checks read the final database, since the ECO has no stage of its
# own before routing.
$(ECO_DIR)/reports/strap_share.txt: $(call stamp,scripts/strap_share.tcl flow/settings.tcl $(ECO_DIR)/6_final.odb)
	export STRAP_CHECKPOINT=6_final; $(call eco_stage,scripts/strap_share.tcl,strap_share,)

$(ECO_DIR)/reports/feed_points.toml: $(call stamp,scripts/feed_points.tcl flow/settings.tcl $(ECO_DIR)/6_final.odb)
	export FEED_CHECKPOINT=6_final; $(call eco_stage,scripts/feed_points.tcl,feed_points,)

eco: $(ECO_FINAL)
	cat $(ECO_DIR)/reports/eco_plan.txt
	grep -E 'worst slack|taken out|routed again|enters|joins|port ' $(ECO_DIR)/reports/eco_edit.txt

# Every own check and view of the layout, on the ECO's folder
ECO_AS_RESULTS = RESULTS_DIR=$(ECO_DIR) SYNTH_OUT=$(ECO_DIR) RTL_FILES="$(ECO_RTL_FILES)" EQ_RTL="$(ECO_RTL_FILES)"

eco-checks: $(ECO_FINAL) $(ECO_DIR)/reports/strap_share.txt $(ECO_DIR)/reports/feed_points.toml
	$(MAKE) --no-print-directory layout-checks $(ECO_AS_RESULTS)

eco-views: $(ECO_FINAL)
	$(MAKE) --no-print-directory block-views block-view-checks $(ECO_AS_RESULTS)

# The hand-off views of the layout and their checks
.PHONY: views view-checks

views: $(RESULTS_DIR)/6_final.gds
	$(MAKE) --no-print-directory block-views

view-checks: $(RESULTS_DIR)/6_final.gds
	$(MAKE) --no-print-directory block-view-checks

# Setup and hold of the ECO's new paths, one corner a session
ECO_TIMING := $(foreach name,$(VIEW_NAMES),$(ECO_DIR)/reports/eco_timing_$(name).txt)

$(ECO_TIMING): $(ECO_DIR)/reports/eco_timing_%.txt: $(call stamp,scripts/eco_timing.tcl $(ECO_DIR)/6_final.odb)
	export CLOCK_MODE=$(call mode_of,$*) CLOCK_CORNER=$(call corner_of,$*); \
	  $(call eco_stage,scripts/eco_timing.tcl,eco_timing_$*,)

.PHONY: eco-timing

eco-timing: $(ECO_TIMING)
	cat $^

eco-digest: $(ECO_FINAL)
	python3 scripts/layout_digest.py $(ECO_DIR)

# The DRC windows that hold a new cell or a wire of a net routed again, for
# the DRC script's window option
eco-windows: $(ECO_FINAL)
	python3 scripts/eco_windows.py --eco-def $(ECO_DIR)/6_final.def --base-def $(ECO_BASE)/6_final.def \
	  --nets $(ECO_DIR)/reports/eco_nets.txt --out $(ECO_DIR)/reports/eco_windows.txt

# The plan must stop on a patch that removes a register, on one whose new
# register feeds a released one, and on one that adds nothing, and must take
# a plain addition.
ECO_PLAN_CASES := tests/cases/eco_plan
eco_plan_case = python3 scripts/eco_plan.py --base-synth $(ECO_PLAN_CASES)/base.v --new-synth $(ECO_PLAN_CASES)/$(1).v \
  --base-final $(ECO_PLAN_CASES)/final.v --out $(CHECKS_DIR)/eco_plan/$(1).tcl --report $(CHECKS_DIR)/eco_plan/$(1).txt

.PHONY: eco-plan-bad

eco-plan-bad:
	mkdir -p $(CHECKS_DIR)/eco_plan
	rm -f $(CHECKS_DIR)/eco_plan/*
	$(call eco_plan_case,added) > /dev/null
	grep -q 'u_x.r2' $(CHECKS_DIR)/eco_plan/added.tcl
	@for case in removed changed_fanin base; do \
	  if $(call eco_plan_case,$$case) > /dev/null 2>&1 || [ -f $(CHECKS_DIR)/eco_plan/$$case.tcl ]; then \
	    echo "eco-plan-bad: the plan took $$case"; exit 1; \
	  fi; \
	done; \
	echo "eco-plan-bad: the plan stopped on every bad case, as it must"
