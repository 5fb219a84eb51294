# Place and route with laypnr

# The tool-neutral settings come first, whatever order the top includes
include flow/flow.mk

PNR_TOOL := laypnr -threads $(PNR_THREADS) -no_splash -exit

FLOORPLAN_INPUTS := flow/primdist/floorplan.tcl flow/primdist/bumps.tcl $(LAYOUT_SCRIPTS) \
	$(PNR_NETLIST) $(PNR_SCAN_DIR)/swap.tcl
PLACE_INPUTS := flow/primdist/place.tcl $(LAYOUT_SCRIPTS) $(PNR_DIR)/2_floorplan.odb \
	$(PNR_FUNC_SDC) $(PNR_SCAN_DIR)/stitch.tcl
REPORT_INPUTS := flow/primdist/report.tcl $(LAYOUT_SCRIPTS) $(PNR_DIR)/3_place.odb \
	$(PNR_FUNC_SDC) $(PNR_SHIFT_SDC)

.PHONY: floorplan place picture check-layout check-layout-selftest check-targets FORCE

floorplan: $(PNR_DIR)/2_floorplan.odb
place: $(PNR_DIR)/3_place.odb $(PNR_REPORTS)/3_place_timing.txt
picture: $(PNR_REPORTS)/3_place.png
check-layout: $(PNR_REPORTS)/3_place_targets.txt
check-targets: check-layout check-layout-selftest

$(PNR_DIR)/stamps/floorplan.sum: FORCE
	$(call content_stamp,$(PNR_NETLIST) $(PNR_SCAN_DIR) $(PNR_THREADS),$(FLOORPLAN_INPUTS))

$(PNR_DIR)/stamps/place.sum: FORCE
	$(call content_stamp,$(PNR_FUNC_SDC) $(PNR_SCAN_DIR) $(PNR_DETAILED_PLACE),$(PLACE_INPUTS))

$(PNR_DIR)/stamps/report.sum: FORCE
	$(call content_stamp,$(PNR_FUNC_SDC) $(PNR_SHIFT_SDC),$(REPORT_INPUTS))

$(PNR_DIR)/2_floorplan.odb: $(PNR_DIR)/stamps/floorplan.sum
	@mkdir -p $(PNR_REPORTS)
	$(PNR_TOOL) -log $(PNR_REPORTS)/2_floorplan.log flow/primdist/floorplan.tcl

$(PNR_DIR)/3_place.odb: $(PNR_DIR)/stamps/place.sum
	$(PNR_TOOL) -log $(PNR_REPORTS)/3_place.log flow/primdist/place.tcl

$(PNR_REPORTS)/3_place_timing.txt: $(PNR_DIR)/stamps/report.sum
	PNR_MODE=func PNR_SDC=$(PNR_FUNC_SDC) $(PNR_TOOL) -log $(PNR_REPORTS)/3_place_func.log flow/primdist/report.tcl
	PNR_MODE=shift PNR_SDC=$(PNR_SHIFT_SDC) $(PNR_TOOL) -log $(PNR_REPORTS)/3_place_shift.log flow/primdist/report.tcl
	cat $(PNR_REPORTS)/3_place_func_summary.txt $(PNR_REPORTS)/3_place_shift_summary.txt \
	  $(PNR_REPORTS)/3_place_utilization.txt $(PNR_REPORTS)/3_place_congestion.txt > $@

$(PNR_REPORTS)/3_place.png: $(PNR_DIR)/3_place.odb flow/primdist/picture.tcl
	QT_QPA_PLATFORM=offscreen PNR_DEF=$(PNR_DIR)/3_place.def PNR_IMAGE=$@ \
	  $(OPENROAD) -threads $(PNR_THREADS) -no_splash -exit flow/primdist/picture.tcl

$(PNR_REPORTS)/3_place_targets.txt: $(PNR_DIR)/3_place.odb flow/check/targets.tcl $(LAYOUT_SCRIPTS)
	PNR_CHECK_STAGE=floorplan PNR_DEF=$(PNR_DIR)/2_floorplan.def PNR_CHECK_REPORT=$(PNR_REPORTS)/2_floorplan_targets.txt \
	  $(OPENROAD) -threads $(PNR_THREADS) -no_splash -exit flow/check/targets.tcl
	PNR_CHECK_STAGE=place PNR_DEF=$(PNR_DIR)/3_place.def PNR_CHECK_REPORT=$@.new \
	  $(OPENROAD) -threads $(PNR_THREADS) -no_splash -exit flow/check/targets.tcl
	mv -f $@.new $@

# The target check must fail on a macro turned R180 and a pin on a notch edge.
check-layout-selftest: $(PNR_DIR)/2_floorplan.odb flow/check/targets.tcl flow/check/spoil.tcl
	@mkdir -p $(PNR_DIR)/selftest
	PNR_DEF=$(PNR_DIR)/2_floorplan.def PNR_SPOILED_DEF=$(PNR_DIR)/selftest/spoiled.def \
	  $(OPENROAD) -threads $(PNR_THREADS) -no_splash -exit flow/check/spoil.tcl
	@if PNR_CHECK_STAGE=floorplan PNR_DEF=$(PNR_DIR)/selftest/spoiled.def \
	    PNR_CHECK_REPORT=$(PNR_DIR)/selftest/targets.txt \
	    $(OPENROAD) -threads $(PNR_THREADS) -no_splash -exit flow/check/targets.tcl; then \
	  echo "target check passed a spoiled layout"; exit 1; fi
	@grep -q "^FAIL macro_orientation" $(PNR_DIR)/selftest/targets.txt || { echo "R180 macro not caught"; exit 1; }
	@grep -q "^FAIL pin_sides" $(PNR_DIR)/selftest/targets.txt || { echo "pin off its edge not caught"; exit 1; }
	@grep -q "^FAIL notch" $(PNR_DIR)/selftest/targets.txt || { echo "pin on the notch edge not caught"; exit 1; }
	@echo "target check failed on the spoiled layout, as it must"
