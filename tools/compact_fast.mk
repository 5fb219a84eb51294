# Speed grade of the compact derivative: synthesis and layout with gatesyn and laypnr

include flow/flow.mk

COMPACT_FAST_SYNTH_DIR ?= build/compact-fast/synth
COMPACT_FAST_PNR_DIR   ?= build/compact-fast/pnr
COMPACT_FAST_REPORTS   := $(COMPACT_FAST_PNR_DIR)/reports
COMPACT_FAST_SCAN_DIR  ?= build/compact-fast/scan
COMPACT_FAST_FLOW      := flow/primdist-compact-fast
COMPACT_FAST_FUNC_SDC  := constraints/func_fast.sdc
COMPACT_FAST_SHIFT_SDC := constraints/shift.sdc
COMPACT_FAST_NETLIST   := $(COMPACT_FAST_SYNTH_DIR)/primdist.v
COMPACT_FAST_THREADS   ?= $(PNR_THREADS)

# Copied RTL from compact-fast/design.json, as make compact-fast-src writes it
COMPACT_FAST_RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("compact-fast/design.json"))["files"]))' 2>/dev/null)

COMPACT_FAST_TOOL := laypnr -threads $(COMPACT_FAST_THREADS) -no_splash -exit
COMPACT_FAST_ENV := PNR_DIR=$(COMPACT_FAST_PNR_DIR) PNR_REPORTS=$(COMPACT_FAST_REPORTS) PNR_NETLIST=$(COMPACT_FAST_NETLIST) \
  PNR_FUNC_SDC=$(COMPACT_FAST_FUNC_SDC) PNR_SHIFT_SDC=$(COMPACT_FAST_SHIFT_SDC) PNR_THREADS=$(COMPACT_FAST_THREADS) \
  SCAN_CHAINS=$(COMPACT_FAST_SCAN_DIR)/chains.tsv
COMPACT_FAST_SCRIPTS := $(COMPACT_FAST_FLOW)/setup.tcl flow/primdist-compact/setup.tcl flow/primdist-compact/outline.tcl \
  flow/primdist-compact/pins.txt flow/primdist-fast/sync_clock.tcl flow/primdist-fast/spares.tcl $(LAYOUT_SCRIPTS)
COMPACT_FAST_SDC_FILES := $(wildcard constraints/*.sdc)
COMPACT_FAST_PORT_TIMING := flow/primdist-compact/port_timing.tcl

.PHONY: compact-fast-synth compact-fast-floorplan compact-fast-place compact-fast-cts compact-fast-route compact-fast-final
.PHONY: compact-fast-eco compact-fast-gds

compact-fast-synth: $(COMPACT_FAST_NETLIST)
compact-fast-floorplan: $(COMPACT_FAST_PNR_DIR)/2_floorplan.odb
compact-fast-place: $(COMPACT_FAST_PNR_DIR)/3_place.odb $(COMPACT_FAST_REPORTS)/3_place_timing.txt
compact-fast-cts: $(COMPACT_FAST_PNR_DIR)/4_cts.odb $(COMPACT_FAST_REPORTS)/4_cts_timing.txt
compact-fast-route: compact-fast-cts $(COMPACT_FAST_PNR_DIR)/5_route.odb $(COMPACT_FAST_REPORTS)/5_route_timing.txt
compact-fast-final: compact-fast-route $(COMPACT_FAST_PNR_DIR)/6_final.odb $(COMPACT_FAST_REPORTS)/6_final_timing.txt
compact-fast-eco: compact-fast-final $(COMPACT_FAST_PNR_DIR)/7_eco.odb $(COMPACT_FAST_REPORTS)/7_eco_timing.txt
compact-fast-gds: compact-fast-eco $(COMPACT_FAST_PNR_DIR)/7_eco.gds

# Synthesize the copied RTL at the grade's clock
$(COMPACT_FAST_SYNTH_DIR)/inputs.sum: compact-fast-src FORCE
	$(call content_stamp,$(ORQ_DEPTH) $(SYNTH_LIBS),$(COMPACT_FAST_RTL_FILES) $(COMPACT_FAST_SDC_FILES) tools/synth_fast.tcl)

$(COMPACT_FAST_NETLIST): $(COMPACT_FAST_SYNTH_DIR)/inputs.sum
	rm -rf $(COMPACT_FAST_SYNTH_DIR)/stages
	@echo "$(SYNTH) tools/synth_fast.tcl > $(COMPACT_FAST_SYNTH_DIR)/synth.log"
	@SYNTH_OUT=$(COMPACT_FAST_SYNTH_DIR) SYNTH_THREADS=$(SYNTH_THREADS) ORQ_DEPTH=$(ORQ_DEPTH) SYNTH_FILES="$(COMPACT_FAST_RTL_FILES)" \
	  SYNTH_INCLUDES="" SYNTH_LIBS="$(SYNTH_LIBS)" SYNTH_TECH_LEF=$(TECH_LEF) SYNTH_SDC=$(COMPACT_FAST_FUNC_SDC) \
	  $(SYNTH) --run-record $(COMPACT_FAST_SYNTH_DIR)/run.json tools/synth_fast.tcl > $(COMPACT_FAST_SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -20 $(COMPACT_FAST_SYNTH_DIR)/synth.log; rm -f $@; exit 1; }
	@grep -h "FLOW-040\|PROOF-001" $(COMPACT_FAST_SYNTH_DIR)/synth.log
	python3 flow/vt_share.py $@ > $(COMPACT_FAST_SYNTH_DIR)/vt_share.rpt; status=$$?; cat $(COMPACT_FAST_SYNTH_DIR)/vt_share.rpt; exit $$status

# One layout stage: its database, the script of the derivative's flow
# folder, and the content of every input
# $(1) stamp and stage name, $(2) output database, $(3) script, $(4) inputs
define compact_fast_stage
$(COMPACT_FAST_PNR_DIR)/stamps/$(1).sum: FORCE
	$$(call content_stamp,compact-fast $(1),$(4))

$(COMPACT_FAST_PNR_DIR)/$(2).odb: $(COMPACT_FAST_PNR_DIR)/stamps/$(1).sum
	@mkdir -p $(COMPACT_FAST_REPORTS)
	$(COMPACT_FAST_ENV) $(COMPACT_FAST_TOOL) -log $(COMPACT_FAST_REPORTS)/$(2).log $(COMPACT_FAST_FLOW)/$(3)
endef

$(eval $(call compact_fast_stage,floorplan,2_floorplan,floorplan.tcl,$(COMPACT_FAST_FLOW)/floorplan.tcl flow/primdist-compact/bumps.tcl \
  $(COMPACT_FAST_SCRIPTS) $(COMPACT_FAST_NETLIST) $(PNR_SCAN_DIR)/swap.tcl))
$(eval $(call compact_fast_stage,place,3_place,place.tcl,$(COMPACT_FAST_FLOW)/place.tcl $(COMPACT_FAST_SCRIPTS) \
  $(COMPACT_FAST_PNR_DIR)/2_floorplan.odb $(COMPACT_FAST_FUNC_SDC) $(PNR_SCAN_DIR)/stitch.tcl))
$(eval $(call compact_fast_stage,cts,4_cts,clock.tcl,$(COMPACT_FAST_FLOW)/clock.tcl $(COMPACT_FAST_SCRIPTS) $(COMPACT_FAST_PORT_TIMING) \
  $(COMPACT_FAST_PNR_DIR)/3_place.odb $(COMPACT_FAST_SDC_FILES)))
$(eval $(call compact_fast_stage,route,5_route,route.tcl,$(COMPACT_FAST_FLOW)/route.tcl $(COMPACT_FAST_SCRIPTS) $(COMPACT_FAST_PORT_TIMING) \
  $(COMPACT_FAST_PNR_DIR)/4_cts.odb $(COMPACT_FAST_SDC_FILES)))
$(eval $(call compact_fast_stage,final,6_final,finish.tcl,$(COMPACT_FAST_FLOW)/finish.tcl $(COMPACT_FAST_SCRIPTS) \
  $(COMPACT_FAST_PNR_DIR)/5_route.odb $(COMPACT_FAST_SDC_FILES) $(COMPACT_FAST_PNR_DIR)/primdist.bumps.txt))
$(eval $(call compact_fast_stage,eco,7_eco,eco.tcl,$(COMPACT_FAST_FLOW)/eco.tcl $(COMPACT_FAST_SCRIPTS) \
  $(COMPACT_FAST_PNR_DIR)/6_final.odb $(COMPACT_FAST_SDC_FILES)))

# Chain the stages on their databases
$(COMPACT_FAST_PNR_DIR)/stamps/floorplan.sum: $(COMPACT_FAST_NETLIST)
$(COMPACT_FAST_PNR_DIR)/stamps/place.sum: $(COMPACT_FAST_PNR_DIR)/2_floorplan.odb
$(COMPACT_FAST_PNR_DIR)/stamps/cts.sum: $(COMPACT_FAST_PNR_DIR)/3_place.odb
$(COMPACT_FAST_PNR_DIR)/stamps/route.sum: $(COMPACT_FAST_PNR_DIR)/4_cts.odb
$(COMPACT_FAST_PNR_DIR)/stamps/final.sum: $(COMPACT_FAST_PNR_DIR)/5_route.odb
$(COMPACT_FAST_PNR_DIR)/stamps/eco.sum: $(COMPACT_FAST_PNR_DIR)/6_final.odb

$(COMPACT_FAST_PNR_DIR)/2_floorplan.def $(COMPACT_FAST_PNR_DIR)/primdist.bumps.toml $(COMPACT_FAST_PNR_DIR)/primdist.bumps.txt: \
  $(COMPACT_FAST_PNR_DIR)/2_floorplan.odb
$(COMPACT_FAST_PNR_DIR)/3_place.def $(COMPACT_FAST_PNR_DIR)/3_place.v: $(COMPACT_FAST_PNR_DIR)/3_place.odb
$(COMPACT_FAST_PNR_DIR)/6_final.def $(COMPACT_FAST_PNR_DIR)/6_final.v: $(COMPACT_FAST_PNR_DIR)/6_final.odb
$(COMPACT_FAST_PNR_DIR)/7_eco.def $(COMPACT_FAST_PNR_DIR)/7_eco.v: $(COMPACT_FAST_PNR_DIR)/7_eco.odb

# Timing of a stage in both modes
# $(1) stage, $(2) further reports to show
define compact_fast_timing
$(COMPACT_FAST_REPORTS)/$(1)_timing.txt: $(COMPACT_FAST_PNR_DIR)/$(1).odb $(COMPACT_FAST_FLOW)/report.tcl $(COMPACT_FAST_SCRIPTS) \
	  $(COMPACT_FAST_PORT_TIMING) $(COMPACT_FAST_SDC_FILES)
	$(COMPACT_FAST_ENV) PNR_STAGE=$(1) PNR_MODE=func PNR_SDC=$(COMPACT_FAST_FUNC_SDC) $(COMPACT_FAST_TOOL) \
	  -log $(COMPACT_FAST_REPORTS)/$(1)_func.log $(COMPACT_FAST_FLOW)/report.tcl
	$(COMPACT_FAST_ENV) PNR_STAGE=$(1) PNR_MODE=shift PNR_SDC=$(COMPACT_FAST_SHIFT_SDC) $(COMPACT_FAST_TOOL) \
	  -log $(COMPACT_FAST_REPORTS)/$(1)_shift.log $(COMPACT_FAST_FLOW)/report.tcl
	cat $(COMPACT_FAST_REPORTS)/$(1)_func_summary.txt $(COMPACT_FAST_REPORTS)/$(1)_shift_summary.txt $(2) > $$@
	cat $$@
endef
$(eval $(call compact_fast_timing,3_place,$(COMPACT_FAST_REPORTS)/3_place_utilization.txt $(COMPACT_FAST_REPORTS)/3_place_congestion.txt))
$(eval $(call compact_fast_timing,4_cts,$(COMPACT_FAST_REPORTS)/4_cts_utilization.txt $(COMPACT_FAST_REPORTS)/4_cts_clocks.txt))
$(eval $(call compact_fast_timing,5_route,$(COMPACT_FAST_REPORTS)/5_route_utilization.txt $(COMPACT_FAST_REPORTS)/5_route_congestion.txt \
  $(COMPACT_FAST_REPORTS)/5_route_violations.txt))
$(eval $(call compact_fast_timing,6_final,$(COMPACT_FAST_REPORTS)/6_final_utilization.txt $(COMPACT_FAST_REPORTS)/6_final_power.txt))
$(eval $(call compact_fast_timing,7_eco,$(COMPACT_FAST_REPORTS)/7_eco_utilization.txt $(COMPACT_FAST_REPORTS)/7_eco_violations.txt))

# Stream the ECO layout with the platform's layer map
$(COMPACT_FAST_PNR_DIR)/7_eco.gds: $(COMPACT_FAST_PNR_DIR)/7_eco.def $(COMPACT_FAST_PNR_DIR)/7_eco.odb flow/primdist/gds.py
	@mkdir -p $(COMPACT_FAST_PNR_DIR)/gds
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(COMPACT_FAST_PNR_DIR)/gds/klayout.lyt --lef-files $(GDS_LEFS) --reference-dir $(COMPACT_FAST_PNR_DIR)
	GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY)' $(KLAYOUT) -zz -rd design_name=$(DESIGN) \
	  -rd in_def=$(COMPACT_FAST_PNR_DIR)/7_eco.def -rd in_files="$(GDS_CELLS)" -rd seal_file="" \
	  -rd out_file=$(COMPACT_FAST_PNR_DIR)/gds/7_eco_merged.gds -rd tech_file=$(COMPACT_FAST_PNR_DIR)/gds/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py > $(COMPACT_FAST_REPORTS)/7_eco_gds.log 2>&1 \
	  || { tail -20 $(COMPACT_FAST_REPORTS)/7_eco_gds.log; exit 1; }
	$(KLAYOUT) -zz -rd design_name=$(DESIGN) -rd in_gds=$(COMPACT_FAST_PNR_DIR)/gds/7_eco_merged.gds -rd out_gds=$@ \
	  -r flow/primdist/gds.py >> $(COMPACT_FAST_REPORTS)/7_eco_gds.log 2>&1 \
	  || { tail -20 $(COMPACT_FAST_REPORTS)/7_eco_gds.log; exit 1; }
	@grep "ERROR\|WARNING\|\[gds\]" $(COMPACT_FAST_REPORTS)/7_eco_gds.log

# Pictures of the level: ECO layout, congestion of the route
# stage's global route, and the drop at sign-off
COMPACT_FAST_SIGNOFF_IR ?= build/signoff/primdist-compact-fast/ir

.PHONY: compact-fast-picture compact-fast-congestion-picture compact-fast-drop-map

compact-fast-picture: doc/images/compact_fast_layout.png
compact-fast-congestion-picture: doc/images/compact_fast_congestion.png
compact-fast-drop-map: doc/images/compact_fast_drop.png

$(COMPACT_FAST_REPORTS)/7_eco.png: $(COMPACT_FAST_PNR_DIR)/7_eco.def $(COMPACT_FAST_PNR_DIR)/2_floorplan.def \
	  $(COMPACT_FAST_FLOW)/picture.tcl $(COMPACT_FAST_SCRIPTS) $(PICTURE_SCRIPTS)
	PNR_DEF=$(COMPACT_FAST_PNR_DIR)/7_eco.def PNR_REGIONS_DEF=$(COMPACT_FAST_PNR_DIR)/2_floorplan.def PNR_IMAGE=$@ \
	  $(OPENROAD) -threads $(COMPACT_FAST_THREADS) -no_splash -exit $(COMPACT_FAST_FLOW)/picture.tcl

doc/images/compact_fast_layout.png: $(COMPACT_FAST_REPORTS)/7_eco.png
	convert $< -resize 660x -colors 64 $@

$(COMPACT_FAST_REPORTS)/5_route_congestion.png: $(COMPACT_FAST_PNR_DIR)/4_cts.odb $(COMPACT_FAST_FLOW)/congestion_picture.tcl \
	  $(COMPACT_FAST_SCRIPTS) $(PICTURE_SCRIPTS)
	$(COMPACT_FAST_ENV) PNR_IMAGE=$@ $(COMPACT_FAST_TOOL) -log $(COMPACT_FAST_REPORTS)/5_route_congestion_picture.log \
	  $(COMPACT_FAST_FLOW)/congestion_picture.tcl

doc/images/compact_fast_congestion.png: $(COMPACT_FAST_REPORTS)/5_route_congestion.png
	cp $< $@

doc/images/compact_fast_drop.png: $(COMPACT_FAST_SIGNOFF_IR)/VDD.voltage.csv $(COMPACT_FAST_SIGNOFF_IR)/VSS.voltage.csv flow/drop_map.py \
	  $(COMPACT_FAST_PNR_DIR)/7_eco.def
	python3 flow/drop_map.py --vdd $(COMPACT_FAST_SIGNOFF_IR)/VDD.voltage.csv --vss $(COMPACT_FAST_SIGNOFF_IR)/VSS.voltage.csv \
	  --width 149.040 --height 98.820 --out $@
