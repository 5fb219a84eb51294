# Checks of the 1.125 GHz grade

include flow/flow.mk

FAST_CHECK_THREADS ?= 4
FAST_CHECK_TOOL := $(OPENROAD) -threads $(FAST_CHECK_THREADS) -no_splash -exit
FAST_SELFTEST_DIR := $(FAST_PNR_DIR)/selftest
FAST_CHAINS := $(FAST_SCAN_DIR)/chains.tsv
FAST_EQUIV_DIR ?= build/fast/equiv-final
FAST_XCHECK_DIR ?= build/fast/xcheck
FAST_ASSERT_DIR ?= build/fast/assert-fault
FAST_BENCH_PERIOD := +period_ns=0.88889

# The base's layouts are read, never remade, from here
FAST_BASE_FLOORPLAN := $(PNR_DIR)/2_floorplan.def
FAST_BASE_FINAL := $(PNR_DIR)/6_final.def

FAST_TARGET_ENV := PNR_FUNC_SDC=$(FAST_FUNC_SDC)

.PHONY: signoff-scripts-fast check-targets-fast fast-check-layout fast-check-layout-selftest
.PHONY: fast-same-tile fast-same-tile-selftest fast-check-final fast-scan-sim fast-xcheck
.PHONY: fast-equiv-final fast-vt-share fast-assert-fault

# Run the grade's own checks on its final layout and RTL
signoff-scripts-fast: check-targets-fast fast-check-final fast-scan-sim fast-xcheck fast-equiv-final \
	  fast-vt-share fast-assert-fault fast-spares fast-spares-selftest

# Run the floorplan and placement checks of CI
check-targets-fast: fast-check-layout fast-check-layout-selftest fast-same-tile fast-same-tile-selftest

# Check the targets of the floorplan and the placement
fast-check-layout: $(FAST_REPORTS)/3_place_targets.txt

$(FAST_REPORTS)/3_place_targets.txt: $(FAST_PNR_DIR)/2_floorplan.def $(FAST_PNR_DIR)/3_place.def \
	  flow/check/targets.tcl $(LAYOUT_SCRIPTS)
	PNR_CHECK_STAGE=floorplan PNR_DEF=$(FAST_PNR_DIR)/2_floorplan.def \
	  PNR_CHECK_REPORT=$(FAST_REPORTS)/2_floorplan_targets.txt \
	  $(FAST_CHECK_TOOL) flow/check/targets.tcl
	$(FAST_TARGET_ENV) PNR_CHECK_STAGE=place PNR_DEF=$(FAST_PNR_DIR)/3_place.def PNR_CHECK_REPORT=$@.new \
	  $(FAST_CHECK_TOOL) flow/check/targets.tcl
	mv -f $@.new $@

# The target check must fail on the grade's floorplan with a macro turned
# R180, a macro off the tracks and a pin on a notch edge
fast-check-layout-selftest: $(FAST_PNR_DIR)/2_floorplan.def flow/check/targets.tcl flow/check/spoil.tcl
	@mkdir -p $(FAST_SELFTEST_DIR)
	PNR_DEF=$(FAST_PNR_DIR)/2_floorplan.def PNR_SPOILED_DEF=$(FAST_SELFTEST_DIR)/spoiled.def \
	  $(FAST_CHECK_TOOL) flow/check/spoil.tcl
	@if PNR_CHECK_STAGE=floorplan PNR_DEF=$(FAST_SELFTEST_DIR)/spoiled.def \
	    PNR_CHECK_REPORT=$(FAST_SELFTEST_DIR)/targets.txt \
	    $(FAST_CHECK_TOOL) flow/check/targets.tcl; then \
	  echo "target check passed a spoiled layout of the grade"; exit 1; fi
	@grep -q "^FAIL macro_orientation" $(FAST_SELFTEST_DIR)/targets.txt || { echo "R180 macro not caught"; exit 1; }
	@grep -q "^FAIL pin_sides" $(FAST_SELFTEST_DIR)/targets.txt || { echo "pin off its edge not caught"; exit 1; }
	@grep -q "^FAIL notch" $(FAST_SELFTEST_DIR)/targets.txt || { echo "pin on the notch edge not caught"; exit 1; }
	@grep -q "^FAIL macro_pin_tracks" $(FAST_SELFTEST_DIR)/targets.txt || { echo "macro off the tracks not caught"; exit 1; }
	@echo "target check failed on the grade's spoiled layout, as it must"

# Compare the outline, core and pins with the base's floorplan
# Pins do not move after the floorplan, so the placement is held to the
# base's floorplan too.
fast-same-tile: $(FAST_REPORTS)/3_place_same_tile.txt

$(FAST_REPORTS)/3_place_same_tile.txt: $(FAST_PNR_DIR)/2_floorplan.def $(FAST_PNR_DIR)/3_place.def \
	  flow/check/same_tile.tcl $(LAYOUT_SCRIPTS)
	PNR_DEF=$(FAST_PNR_DIR)/2_floorplan.def PNR_BASE_DEF=$(FAST_BASE_FLOORPLAN) \
	  PNR_CHECK_REPORT=$(FAST_REPORTS)/2_floorplan_same_tile.txt $(FAST_CHECK_TOOL) flow/check/same_tile.tcl
	PNR_DEF=$(FAST_PNR_DIR)/3_place.def PNR_BASE_DEF=$(FAST_BASE_FLOORPLAN) \
	  PNR_CHECK_REPORT=$@.new $(FAST_CHECK_TOOL) flow/check/same_tile.tcl
	mv -f $@.new $@

# The tile check must fail on two pins swapped on the west edge and a pin
# moved from the north edge to the south edge
fast-same-tile-selftest: $(FAST_PNR_DIR)/2_floorplan.def flow/check/same_tile.tcl flow/check/spoil_pins.tcl
	@mkdir -p $(FAST_SELFTEST_DIR)
	PNR_DEF=$(FAST_PNR_DIR)/2_floorplan.def PNR_SPOILED_DEF=$(FAST_SELFTEST_DIR)/spoiled_pins.def \
	  $(FAST_CHECK_TOOL) flow/check/spoil_pins.tcl
	@if PNR_DEF=$(FAST_SELFTEST_DIR)/spoiled_pins.def PNR_BASE_DEF=$(FAST_BASE_FLOORPLAN) \
	    PNR_CHECK_REPORT=$(FAST_SELFTEST_DIR)/same_tile.txt $(FAST_CHECK_TOOL) flow/check/same_tile.tcl; then \
	  echo "tile check passed spoiled pins"; exit 1; fi
	@grep -q "^FAIL pin_order .*west" $(FAST_SELFTEST_DIR)/same_tile.txt || { echo "swapped pins not caught"; exit 1; }
	@grep -q "^FAIL pin_edges .*on south, base on north" $(FAST_SELFTEST_DIR)/same_tile.txt \
	  || { echo "pin on another edge not caught"; exit 1; }
	@echo "tile check failed on the spoiled pins, as it must"

# Check the targets and tile of the final layout
fast-check-final: $(FAST_REPORTS)/7_eco_targets.txt $(FAST_REPORTS)/7_eco_same_tile.txt

$(FAST_REPORTS)/7_eco_targets.txt: $(FAST_PNR_DIR)/7_eco.def flow/check/targets.tcl $(LAYOUT_SCRIPTS)
	$(FAST_TARGET_ENV) PNR_CHECK_STAGE=final PNR_DEF=$(FAST_PNR_DIR)/7_eco.def PNR_CHECK_REPORT=$@.new \
	  $(FAST_CHECK_TOOL) flow/check/targets.tcl
	mv -f $@.new $@

$(FAST_REPORTS)/7_eco_same_tile.txt: $(FAST_PNR_DIR)/7_eco.def flow/check/same_tile.tcl $(LAYOUT_SCRIPTS)
	PNR_DEF=$(FAST_PNR_DIR)/7_eco.def PNR_BASE_DEF=$(FAST_BASE_FINAL) PNR_CHECK_REPORT=$@.new \
	  $(FAST_CHECK_TOOL) flow/check/same_tile.tcl
	mv -f $@.new $@

# Shift through every chain of the final netlist, and cut one chain
fast-scan-sim: $(FAST_PNR_DIR)/7_eco.v
	$(MAKE) scan-sim scan-sim-cut FLOW_NETLIST=$(FAST_PNR_DIR)/7_eco.v SCAN_CHAINS=$(FAST_CHAINS) \
	  SCAN_DIR=$(FAST_SCAN_DIR)

# Run the four-state check on the grade's RTL
fast-xcheck: fast-src
	$(MAKE) xcheck xcheck-fault RTL_FILES="$(FAST_RTL_FILES)" XCHECK_DIR=$(FAST_XCHECK_DIR)

# Prove the final netlist equal to the grade's RTL, guided by its synthesis stages
fast-equiv-final: fast-src $(FAST_PNR_DIR)/7_eco.v
	@test -d $(FAST_SYNTH_DIR)/stages || { echo "fast-equiv-final: FAIL no stages in $(FAST_SYNTH_DIR)"; exit 1; }
	SYNTH=$(SYNTH) EQCHECK=$(EQCHECK) SYNTH_LIBS="$(SYNTH_LIBS)" SYNTH_FILES="$(FAST_RTL_FILES)" \
	  SYNTH_INCLUDES="" ORQ_DEPTH=$(ORQ_DEPTH) STAGES=$(FAST_SYNTH_DIR)/stages THREADS=$(SYNTH_THREADS) \
	  tools/equiv.sh $(FAST_PNR_DIR)/7_eco.v $(FAST_EQUIV_DIR)

# Count the SLVT share of the final layout
fast-vt-share: $(FAST_PNR_DIR)/7_eco.def flow/vt_share.py
	python3 flow/vt_share.py $< > $(FAST_REPORTS)/7_eco_vt_share.txt; status=$$?; \
	  cat $(FAST_REPORTS)/7_eco_vt_share.txt; exit $$status

# The reset synchronizer's assertion must stop the bench when the first
# stage toggles, and the same run on the grade's sources must pass.
# Sources are copied only where they differ, so that the bench is rebuilt
# only when they change.
fast-assert-fault: fast-src
	@mkdir -p $(FAST_ASSERT_DIR)/rtl $(FAST_ASSERT_DIR)/tb
	@echo "assert fault: copying $(FAST_SRC)/rtl and $(FAST_SRC)/tb to $(FAST_ASSERT_DIR)"
	@for file in $(filter-out %/reset_sync.sv,$(wildcard $(FAST_SRC)/rtl/* $(FAST_SRC)/tb/*)); do \
	  copy=$(FAST_ASSERT_DIR)/$${file#$(FAST_SRC)/}; cmp -s $$file $$copy || cp $$file $$copy; \
	done

	@echo "assert fault: the first stage of reset_sync toggles instead of loading 1"
	@grep -q "stage_first <= 1'b1;" $(FAST_SRC)/rtl/reset_sync.sv \
	  || { echo "assert fault: FAIL no first-stage load in reset_sync.sv"; exit 1; }
	@sed "s/stage_first <= 1'b1;/stage_first <= !stage_first;/" $(FAST_SRC)/rtl/reset_sync.sv \
	  > $(FAST_ASSERT_DIR)/reset_sync.sv.new
	@cmp -s $(FAST_ASSERT_DIR)/reset_sync.sv.new $(FAST_ASSERT_DIR)/rtl/reset_sync.sv \
	  && rm -f $(FAST_ASSERT_DIR)/reset_sync.sv.new \
	  || mv -f $(FAST_ASSERT_DIR)/reset_sync.sv.new $(FAST_ASSERT_DIR)/rtl/reset_sync.sv
	@sed 's#$(FAST_SRC)/#$(FAST_ASSERT_DIR)/#' $(FAST_DESIGN) > $(FAST_ASSERT_DIR)/design.json

	@echo "assert fault: workload on the spoiled copy, which must stop on the assertion"
	@if $(MAKE) --no-print-directory bench-one BENCH_DESIGN=$(FAST_ASSERT_DIR)/design.json \
	    BENCH_DIR=$(FAST_ASSERT_DIR)/bench BENCH_PERIOD=$(FAST_BENCH_PERIOD) TEST=workload; then \
	  echo "assert fault: FAIL the bench passed a toggling synchronizer"; exit 1; fi
	@grep -m 3 "reset_sync\.sv:[0-9]*: Assertion failed" "$(FAST_ASSERT_DIR)/bench/logs/test=workload.log" \
	  || { tail -5 "$(FAST_ASSERT_DIR)/bench/logs/test=workload.log"; \
	       echo "assert fault: FAIL the run failed without the synchronizer's assertion"; exit 1; }

	@echo "assert fault: workload on the grade's sources, which must pass"
	$(MAKE) --no-print-directory bench-one BENCH_DESIGN=$(FAST_DESIGN) BENCH_DIR=build/bench-fast \
	  BENCH_PERIOD=$(FAST_BENCH_PERIOD) TEST=workload
	@echo "assert fault: the bench stopped on the synchronizer's assertion, as it must"
