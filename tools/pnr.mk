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
PNR_SDC_FILES := $(wildcard $(dir $(PNR_FUNC_SDC))*.sdc)
CTS_INPUTS := flow/primdist/clock.tcl $(LAYOUT_SCRIPTS) $(PNR_DIR)/3_place.odb $(PNR_SDC_FILES)
ROUTE_INPUTS := flow/primdist/route.tcl $(LAYOUT_SCRIPTS) $(PNR_DIR)/4_cts.odb $(PNR_SDC_FILES)
FINAL_INPUTS := flow/primdist/finish.tcl $(LAYOUT_SCRIPTS) $(PNR_DIR)/5_route.odb $(PNR_SDC_FILES) \
	$(PNR_DIR)/primdist.bumps.txt

.PHONY: floorplan place picture clock-picture congestion-picture check-layout check-layout-selftest check-targets FORCE
.PHONY: cts route final gds power-map check-final check-final-selftest

floorplan: $(PNR_DIR)/2_floorplan.odb
place: $(PNR_DIR)/3_place.odb $(PNR_REPORTS)/3_place_timing.txt
picture: $(PNR_REPORTS)/3_place.png $(PNR_REPORTS)/6_final.png
cts: $(PNR_DIR)/4_cts.odb $(PNR_REPORTS)/4_cts_timing.txt
route: cts $(PNR_DIR)/5_route.odb $(PNR_REPORTS)/5_route_timing.txt
final: route $(PNR_DIR)/6_final.odb $(PNR_REPORTS)/6_final_timing.txt gds
gds: $(PNR_DIR)/6_final.gds
check-layout: $(PNR_REPORTS)/3_place_targets.txt
check-targets: check-layout check-layout-selftest

$(PNR_DIR)/stamps/floorplan.sum: FORCE
	$(call content_stamp,$(PNR_NETLIST) $(PNR_SCAN_DIR) $(PNR_THREADS),$(FLOORPLAN_INPUTS))

$(PNR_DIR)/stamps/place.sum: FORCE
	$(call content_stamp,$(PNR_FUNC_SDC) $(PNR_SCAN_DIR) $(PNR_DETAILED_PLACE),$(PLACE_INPUTS))

$(PNR_DIR)/stamps/report.sum: FORCE
	$(call content_stamp,$(PNR_FUNC_SDC) $(PNR_SHIFT_SDC),$(REPORT_INPUTS))

$(PNR_DIR)/stamps/cts.sum: $(PNR_DIR)/3_place.odb FORCE
	$(call content_stamp,$(PNR_FUNC_SDC),$(CTS_INPUTS))

$(PNR_DIR)/stamps/route.sum: $(PNR_DIR)/4_cts.odb FORCE
	$(call content_stamp,$(PNR_FUNC_SDC),$(ROUTE_INPUTS))

$(PNR_DIR)/stamps/final.sum: $(PNR_DIR)/5_route.odb FORCE
	$(call content_stamp,$(PNR_FUNC_SDC),$(FINAL_INPUTS))

$(PNR_DIR)/2_floorplan.odb: $(PNR_DIR)/stamps/floorplan.sum
	@mkdir -p $(PNR_REPORTS)
	$(PNR_TOOL) -log $(PNR_REPORTS)/2_floorplan.log flow/primdist/floorplan.tcl

$(PNR_DIR)/3_place.odb: $(PNR_DIR)/stamps/place.sum
	$(PNR_TOOL) -log $(PNR_REPORTS)/3_place.log flow/primdist/place.tcl

$(PNR_DIR)/4_cts.odb: $(PNR_DIR)/stamps/cts.sum
	$(PNR_TOOL) -log $(PNR_REPORTS)/4_cts.log flow/primdist/clock.tcl

$(PNR_DIR)/5_route.odb: $(PNR_DIR)/stamps/route.sum
	$(PNR_TOOL) -log $(PNR_REPORTS)/5_route.log flow/primdist/route.tcl

$(PNR_DIR)/6_final.odb: $(PNR_DIR)/stamps/final.sum
	$(PNR_TOOL) -log $(PNR_REPORTS)/6_final.log flow/primdist/finish.tcl

$(PNR_DIR)/6_final.def $(PNR_DIR)/6_final.v: $(PNR_DIR)/6_final.odb

# Refresh the committed bump map by hand; sign-off compares it with the built one
power-map: signoff/$(DESIGN).power.toml

signoff/$(DESIGN).power.toml: $(PNR_DIR)/$(DESIGN).bumps.toml
	cmp -s $< $@ || cp $< $@

$(PNR_DIR)/$(DESIGN).bumps.toml $(PNR_DIR)/$(DESIGN).bumps.txt: $(PNR_DIR)/2_floorplan.odb

# Stream the final layout with the platform's layer map
# The LEF paths in the generated technology file count from the DEF's
# folder. The register file has no layout and stays an empty cell.
GDS_DIR := $(PNR_DIR)/gds
GDS_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
GDS_CELLS := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
GDS_ALLOW_EMPTY := fakeregfile_128x64
KLAYOUT ?= klayout

$(PNR_DIR)/6_final.gds: $(PNR_DIR)/6_final.def $(PNR_DIR)/6_final.odb flow/primdist/gds.py
	@mkdir -p $(GDS_DIR)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(GDS_DIR)/klayout.lyt --lef-files $(GDS_LEFS) --reference-dir $(PNR_DIR)
	GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY)' $(KLAYOUT) -zz -rd design_name=$(DESIGN) \
	  -rd in_def=$(PNR_DIR)/6_final.def -rd in_files="$(GDS_CELLS)" -rd seal_file="" \
	  -rd out_file=$(GDS_DIR)/6_final_merged.gds -rd tech_file=$(GDS_DIR)/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py > $(PNR_REPORTS)/6_final_gds.log 2>&1 \
	  || { tail -20 $(PNR_REPORTS)/6_final_gds.log; exit 1; }
	$(KLAYOUT) -zz -rd design_name=$(DESIGN) -rd in_gds=$(GDS_DIR)/6_final_merged.gds -rd out_gds=$@ \
	  -r flow/primdist/gds.py >> $(PNR_REPORTS)/6_final_gds.log 2>&1 \
	  || { tail -20 $(PNR_REPORTS)/6_final_gds.log; exit 1; }
	@grep "ERROR\|WARNING\|\[gds\]" $(PNR_REPORTS)/6_final_gds.log

# Timing of a stage in both modes
define stage_timing
$(PNR_REPORTS)/$(1)_timing.txt: $(PNR_DIR)/$(1).odb flow/primdist/report.tcl $(LAYOUT_SCRIPTS) $(PNR_SDC_FILES)
	PNR_STAGE=$(1) PNR_MODE=func PNR_SDC=$(PNR_FUNC_SDC) $(PNR_TOOL) -log $(PNR_REPORTS)/$(1)_func.log flow/primdist/report.tcl
	PNR_STAGE=$(1) PNR_MODE=shift PNR_SDC=$(PNR_SHIFT_SDC) $(PNR_TOOL) -log $(PNR_REPORTS)/$(1)_shift.log flow/primdist/report.tcl
	cat $(PNR_REPORTS)/$(1)_func_summary.txt $(PNR_REPORTS)/$(1)_shift_summary.txt \
	  $(PNR_REPORTS)/$(1)_utilization.txt $(2) > $$@
endef
$(eval $(call stage_timing,4_cts,$(PNR_REPORTS)/4_cts_clocks.txt))
$(eval $(call stage_timing,5_route,$(PNR_REPORTS)/5_route_congestion.txt $(PNR_REPORTS)/5_route_violations.txt))
$(eval $(call stage_timing,6_final,$(PNR_REPORTS)/6_final_clocks.txt $(PNR_REPORTS)/6_final_power.txt))

$(PNR_REPORTS)/3_place_timing.txt: $(PNR_DIR)/stamps/report.sum
	PNR_MODE=func PNR_SDC=$(PNR_FUNC_SDC) $(PNR_TOOL) -log $(PNR_REPORTS)/3_place_func.log flow/primdist/report.tcl
	PNR_MODE=shift PNR_SDC=$(PNR_SHIFT_SDC) $(PNR_TOOL) -log $(PNR_REPORTS)/3_place_shift.log flow/primdist/report.tcl
	cat $(PNR_REPORTS)/3_place_func_summary.txt $(PNR_REPORTS)/3_place_shift_summary.txt \
	  $(PNR_REPORTS)/3_place_utilization.txt $(PNR_REPORTS)/3_place_congestion.txt > $@

# Pictures, drawn by ImageMagick's convert from the layout
# The placement pictures colour the cells by the floorplan's region guides,
# which placement removes, so they read the floorplan's DEF as well.
PICTURE_SCRIPTS := flow/primdist/drawing.tcl $(LAYOUT_SCRIPTS)

$(PNR_REPORTS)/3_place.png: $(PNR_DIR)/3_place.odb $(PNR_DIR)/2_floorplan.odb flow/primdist/picture.tcl $(PICTURE_SCRIPTS)
	PNR_DEF=$(PNR_DIR)/3_place.def PNR_REGIONS_DEF=$(PNR_DIR)/2_floorplan.def PNR_IMAGE=$@ \
	  $(OPENROAD) -threads $(PNR_THREADS) -no_splash -exit flow/primdist/picture.tcl

$(PNR_REPORTS)/6_final.png: $(PNR_DIR)/6_final.def $(PNR_DIR)/2_floorplan.odb flow/primdist/picture.tcl $(PICTURE_SCRIPTS)
	PNR_DEF=$(PNR_DIR)/6_final.def PNR_REGIONS_DEF=$(PNR_DIR)/2_floorplan.def PNR_IMAGE=$@ \
	  $(OPENROAD) -threads $(PNR_THREADS) -no_splash -exit flow/primdist/picture.tcl

# Clock tree of the final layout and congestion of the route stage's global
# route, both committed under doc/images
clock-picture: doc/images/clock_tree.png
congestion-picture: doc/images/congestion.png

$(PNR_REPORTS)/6_final_clock_tree.png: $(PNR_DIR)/6_final.def flow/primdist/clock_picture.tcl $(PICTURE_SCRIPTS)
	PNR_DEF=$(PNR_DIR)/6_final.def PNR_IMAGE=$@ \
	  $(OPENROAD) -threads $(PNR_THREADS) -no_splash -exit flow/primdist/clock_picture.tcl

$(PNR_REPORTS)/5_route_congestion.png: $(PNR_DIR)/4_cts.odb flow/primdist/congestion_picture.tcl $(PICTURE_SCRIPTS)
	PNR_IMAGE=$@ $(PNR_TOOL) -log $(PNR_REPORTS)/5_route_congestion_picture.log flow/primdist/congestion_picture.tcl

doc/images/clock_tree.png: $(PNR_REPORTS)/6_final_clock_tree.png
	cp $< $@

doc/images/congestion.png: $(PNR_REPORTS)/5_route_congestion.png
	cp $< $@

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
	@grep -q "^FAIL macro_pin_tracks" $(PNR_DIR)/selftest/targets.txt || { echo "macro off the tracks not caught"; exit 1; }
	@echo "target check failed on the spoiled layout, as it must"

# Targets of the routed layout, and the same check on a cut chain and an M8 wire
check-final: $(PNR_REPORTS)/6_final_targets.txt

$(PNR_REPORTS)/6_final_targets.txt: $(PNR_DIR)/6_final.def flow/check/targets.tcl $(LAYOUT_SCRIPTS)
	PNR_CHECK_STAGE=final PNR_DEF=$(PNR_DIR)/6_final.def PNR_CHECK_REPORT=$@.new \
	  $(OPENROAD) -threads $(PNR_THREADS) -no_splash -exit flow/check/targets.tcl
	mv -f $@.new $@

check-final-selftest: $(PNR_DIR)/6_final.def flow/check/targets.tcl flow/check/spoil.tcl
	@mkdir -p $(PNR_DIR)/selftest
	PNR_SPOIL_STAGE=final PNR_DEF=$(PNR_DIR)/6_final.def PNR_SPOILED_DEF=$(PNR_DIR)/selftest/spoiled_final.def \
	  $(OPENROAD) -threads $(PNR_THREADS) -no_splash -exit flow/check/spoil.tcl
	@if PNR_CHECK_STAGE=final PNR_DEF=$(PNR_DIR)/selftest/spoiled_final.def \
	    PNR_CHECK_REPORT=$(PNR_DIR)/selftest/final_targets.txt \
	    $(OPENROAD) -threads $(PNR_THREADS) -no_splash -exit flow/check/targets.tcl; then \
	  echo "target check passed a spoiled route"; exit 1; fi
	@grep -q "^FAIL scan_chains" $(PNR_DIR)/selftest/final_targets.txt || { echo "cut chain not caught"; exit 1; }
	@grep -q "^FAIL signal_layers" $(PNR_DIR)/selftest/final_targets.txt || { echo "M8 wire not caught"; exit 1; }
	@echo "target check failed on the spoiled route, as it must"
