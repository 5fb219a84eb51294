# Compact derivative: synthesis and layout with gatesyn and laypnr

include flow/flow.mk

COMPACT_SYNTH_DIR ?= build/compact/synth
COMPACT_PNR_DIR   ?= build/compact/pnr
COMPACT_REPORTS   := $(COMPACT_PNR_DIR)/reports
COMPACT_SCAN_DIR  ?= build/compact/scan
COMPACT_FLOW      := flow/primdist-compact
COMPACT_FUNC_SDC  := constraints/func.sdc
COMPACT_SHIFT_SDC := constraints/shift.sdc
COMPACT_NETLIST   := $(COMPACT_SYNTH_DIR)/primdist.v
COMPACT_THREADS   ?= $(PNR_THREADS)

# Copied RTL from compact/design.json, as make compact-src writes it
COMPACT_RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("compact/design.json"))["files"]))' 2>/dev/null)

COMPACT_TOOL := laypnr -threads $(COMPACT_THREADS) -no_splash -exit
COMPACT_ENV := PNR_DIR=$(COMPACT_PNR_DIR) PNR_REPORTS=$(COMPACT_REPORTS) PNR_NETLIST=$(COMPACT_NETLIST) \
  PNR_FUNC_SDC=$(COMPACT_FUNC_SDC) PNR_SHIFT_SDC=$(COMPACT_SHIFT_SDC) PNR_THREADS=$(COMPACT_THREADS) \
  SCAN_CHAINS=$(COMPACT_SCAN_DIR)/chains.tsv
COMPACT_SCRIPTS := $(COMPACT_FLOW)/setup.tcl $(COMPACT_FLOW)/outline.tcl $(COMPACT_FLOW)/pins.txt \
  flow/primdist-fast/spares.tcl $(LAYOUT_SCRIPTS)
COMPACT_SDC_FILES := $(wildcard constraints/*.sdc)
COMPACT_PORT_TIMING := $(COMPACT_FLOW)/port_timing.tcl

.PHONY: compact-synth compact-floorplan compact-place compact-cts compact-route compact-final compact-gds

compact-synth: $(COMPACT_NETLIST)
compact-floorplan: $(COMPACT_PNR_DIR)/2_floorplan.odb
compact-place: $(COMPACT_PNR_DIR)/3_place.odb $(COMPACT_REPORTS)/3_place_timing.txt
compact-cts: $(COMPACT_PNR_DIR)/4_cts.odb $(COMPACT_REPORTS)/4_cts_timing.txt
compact-route: compact-cts $(COMPACT_PNR_DIR)/5_route.odb $(COMPACT_REPORTS)/5_route_timing.txt
compact-final: compact-route $(COMPACT_PNR_DIR)/6_final.odb $(COMPACT_REPORTS)/6_final_timing.txt
compact-gds: compact-final $(COMPACT_PNR_DIR)/6_final.gds

# Synthesize the copied RTL at the base's clock
$(COMPACT_SYNTH_DIR)/inputs.sum: compact-src FORCE
	$(call content_stamp,$(ORQ_DEPTH) $(SYNTH_LIBS),$(COMPACT_RTL_FILES) $(COMPACT_SDC_FILES) tools/synth_fast.tcl)

$(COMPACT_NETLIST): $(COMPACT_SYNTH_DIR)/inputs.sum
	rm -rf $(COMPACT_SYNTH_DIR)/stages
	@echo "$(SYNTH) tools/synth_fast.tcl > $(COMPACT_SYNTH_DIR)/synth.log"
	@SYNTH_OUT=$(COMPACT_SYNTH_DIR) SYNTH_THREADS=$(SYNTH_THREADS) ORQ_DEPTH=$(ORQ_DEPTH) SYNTH_FILES="$(COMPACT_RTL_FILES)" \
	  SYNTH_INCLUDES="" SYNTH_LIBS="$(SYNTH_LIBS)" SYNTH_TECH_LEF=$(TECH_LEF) SYNTH_SDC=$(COMPACT_FUNC_SDC) \
	  $(SYNTH) --run-record $(COMPACT_SYNTH_DIR)/run.json tools/synth_fast.tcl > $(COMPACT_SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -20 $(COMPACT_SYNTH_DIR)/synth.log; rm -f $@; exit 1; }
	@grep -h "FLOW-040\|PROOF-001" $(COMPACT_SYNTH_DIR)/synth.log
	python3 flow/vt_share.py $@ > $(COMPACT_SYNTH_DIR)/vt_share.rpt; status=$$?; cat $(COMPACT_SYNTH_DIR)/vt_share.rpt; exit $$status

# One layout stage: its database, the script of the derivative's flow
# folder, and the content of every input
# $(1) stamp and stage name, $(2) output database, $(3) script, $(4) inputs
define compact_stage
$(COMPACT_PNR_DIR)/stamps/$(1).sum: FORCE
	$$(call content_stamp,compact $(1),$(4))

$(COMPACT_PNR_DIR)/$(2).odb: $(COMPACT_PNR_DIR)/stamps/$(1).sum
	@mkdir -p $(COMPACT_REPORTS)
	$(COMPACT_ENV) $(COMPACT_TOOL) -log $(COMPACT_REPORTS)/$(2).log $(COMPACT_FLOW)/$(3)
endef

$(eval $(call compact_stage,floorplan,2_floorplan,floorplan.tcl,$(COMPACT_FLOW)/floorplan.tcl $(COMPACT_FLOW)/bumps.tcl \
  $(COMPACT_SCRIPTS) $(COMPACT_NETLIST) $(PNR_SCAN_DIR)/swap.tcl))
$(eval $(call compact_stage,place,3_place,place.tcl,$(COMPACT_FLOW)/place.tcl $(COMPACT_SCRIPTS) \
  $(COMPACT_PNR_DIR)/2_floorplan.odb $(COMPACT_FUNC_SDC) $(PNR_SCAN_DIR)/stitch.tcl))
$(eval $(call compact_stage,cts,4_cts,clock.tcl,$(COMPACT_FLOW)/clock.tcl $(COMPACT_SCRIPTS) $(COMPACT_PORT_TIMING) \
  $(COMPACT_PNR_DIR)/3_place.odb $(COMPACT_SDC_FILES)))
$(eval $(call compact_stage,route,5_route,route.tcl,$(COMPACT_FLOW)/route.tcl $(COMPACT_SCRIPTS) $(COMPACT_PORT_TIMING) \
  $(COMPACT_PNR_DIR)/4_cts.odb $(COMPACT_SDC_FILES)))
$(eval $(call compact_stage,final,6_final,finish.tcl,$(COMPACT_FLOW)/finish.tcl $(COMPACT_SCRIPTS) \
  $(COMPACT_PNR_DIR)/5_route.odb $(COMPACT_SDC_FILES) $(COMPACT_PNR_DIR)/primdist.bumps.txt))

# Chain the stages on their databases
$(COMPACT_PNR_DIR)/stamps/floorplan.sum: $(COMPACT_NETLIST)
$(COMPACT_PNR_DIR)/stamps/place.sum: $(COMPACT_PNR_DIR)/2_floorplan.odb
$(COMPACT_PNR_DIR)/stamps/cts.sum: $(COMPACT_PNR_DIR)/3_place.odb
$(COMPACT_PNR_DIR)/stamps/route.sum: $(COMPACT_PNR_DIR)/4_cts.odb
$(COMPACT_PNR_DIR)/stamps/final.sum: $(COMPACT_PNR_DIR)/5_route.odb

$(COMPACT_PNR_DIR)/2_floorplan.def $(COMPACT_PNR_DIR)/primdist.bumps.toml $(COMPACT_PNR_DIR)/primdist.bumps.txt: \
  $(COMPACT_PNR_DIR)/2_floorplan.odb
$(COMPACT_PNR_DIR)/3_place.def $(COMPACT_PNR_DIR)/3_place.v: $(COMPACT_PNR_DIR)/3_place.odb
$(COMPACT_PNR_DIR)/6_final.def $(COMPACT_PNR_DIR)/6_final.v: $(COMPACT_PNR_DIR)/6_final.odb

# Timing of a stage in both modes
# $(1) stage, $(2) further reports to show
define compact_timing
$(COMPACT_REPORTS)/$(1)_timing.txt: $(COMPACT_PNR_DIR)/$(1).odb $(COMPACT_FLOW)/report.tcl $(COMPACT_SCRIPTS) \
	  $(COMPACT_PORT_TIMING) $(COMPACT_SDC_FILES)
	$(COMPACT_ENV) PNR_STAGE=$(1) PNR_MODE=func PNR_SDC=$(COMPACT_FUNC_SDC) $(COMPACT_TOOL) \
	  -log $(COMPACT_REPORTS)/$(1)_func.log $(COMPACT_FLOW)/report.tcl
	$(COMPACT_ENV) PNR_STAGE=$(1) PNR_MODE=shift PNR_SDC=$(COMPACT_SHIFT_SDC) $(COMPACT_TOOL) \
	  -log $(COMPACT_REPORTS)/$(1)_shift.log $(COMPACT_FLOW)/report.tcl
	cat $(COMPACT_REPORTS)/$(1)_func_summary.txt $(COMPACT_REPORTS)/$(1)_shift_summary.txt $(2) > $$@
	cat $$@
endef
$(eval $(call compact_timing,3_place,$(COMPACT_REPORTS)/3_place_utilization.txt $(COMPACT_REPORTS)/3_place_congestion.txt))
$(eval $(call compact_timing,4_cts,$(COMPACT_REPORTS)/4_cts_utilization.txt $(COMPACT_REPORTS)/4_cts_clocks.txt))
$(eval $(call compact_timing,5_route,$(COMPACT_REPORTS)/5_route_utilization.txt $(COMPACT_REPORTS)/5_route_congestion.txt \
  $(COMPACT_REPORTS)/5_route_violations.txt))
$(eval $(call compact_timing,6_final,$(COMPACT_REPORTS)/6_final_utilization.txt $(COMPACT_REPORTS)/6_final_power.txt))

# Stream the final layout with the platform's layer map
$(COMPACT_PNR_DIR)/6_final.gds: $(COMPACT_PNR_DIR)/6_final.def $(COMPACT_PNR_DIR)/6_final.odb flow/primdist/gds.py
	@mkdir -p $(COMPACT_PNR_DIR)/gds
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(COMPACT_PNR_DIR)/gds/klayout.lyt --lef-files $(GDS_LEFS) --reference-dir $(COMPACT_PNR_DIR)
	GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY)' $(KLAYOUT) -zz -rd design_name=$(DESIGN) \
	  -rd in_def=$(COMPACT_PNR_DIR)/6_final.def -rd in_files="$(GDS_CELLS)" -rd seal_file="" \
	  -rd out_file=$(COMPACT_PNR_DIR)/gds/6_final_merged.gds -rd tech_file=$(COMPACT_PNR_DIR)/gds/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py > $(COMPACT_REPORTS)/6_final_gds.log 2>&1 \
	  || { tail -20 $(COMPACT_REPORTS)/6_final_gds.log; exit 1; }
	$(KLAYOUT) -zz -rd design_name=$(DESIGN) -rd in_gds=$(COMPACT_PNR_DIR)/gds/6_final_merged.gds -rd out_gds=$@ \
	  -r flow/primdist/gds.py >> $(COMPACT_REPORTS)/6_final_gds.log 2>&1 \
	  || { tail -20 $(COMPACT_REPORTS)/6_final_gds.log; exit 1; }
	@grep "ERROR\|WARNING\|\[gds\]" $(COMPACT_REPORTS)/6_final_gds.log

# Refresh the committed bump map by hand; sign-off compares it with the built one
.PHONY: compact-power-map

compact-power-map: signoff/primdist-compact.power.toml

signoff/primdist-compact.power.toml: $(COMPACT_PNR_DIR)/primdist.bumps.toml
	cmp -s $< $@ || cp $< $@

# Pictures of the derivative: final layout, congestion of the route
# stage's global route, and the drop at sign-off
COMPACT_SIGNOFF_IR ?= build/signoff/primdist-compact/ir

.PHONY: compact-picture compact-congestion-picture compact-drop-map

compact-picture: doc/images/compact_layout.png
compact-congestion-picture: doc/images/compact_congestion.png
compact-drop-map: doc/images/compact_drop.png

$(COMPACT_REPORTS)/6_final.png: $(COMPACT_PNR_DIR)/6_final.def $(COMPACT_PNR_DIR)/2_floorplan.def \
	  $(COMPACT_FLOW)/picture.tcl $(COMPACT_SCRIPTS) $(PICTURE_SCRIPTS)
	PNR_DEF=$(COMPACT_PNR_DIR)/6_final.def PNR_REGIONS_DEF=$(COMPACT_PNR_DIR)/2_floorplan.def PNR_IMAGE=$@ \
	  $(OPENROAD) -threads $(COMPACT_THREADS) -no_splash -exit $(COMPACT_FLOW)/picture.tcl

doc/images/compact_layout.png: $(COMPACT_REPORTS)/6_final.png
	convert $< -resize 660x -colors 64 $@

$(COMPACT_REPORTS)/5_route_congestion.png: $(COMPACT_PNR_DIR)/4_cts.odb $(COMPACT_FLOW)/congestion_picture.tcl \
	  $(COMPACT_SCRIPTS) $(PICTURE_SCRIPTS)
	$(COMPACT_ENV) PNR_IMAGE=$@ $(COMPACT_TOOL) -log $(COMPACT_REPORTS)/5_route_congestion_picture.log \
	  $(COMPACT_FLOW)/congestion_picture.tcl

doc/images/compact_congestion.png: $(COMPACT_REPORTS)/5_route_congestion.png
	cp $< $@

doc/images/compact_drop.png: $(COMPACT_SIGNOFF_IR)/VDD.voltage.csv $(COMPACT_SIGNOFF_IR)/VSS.voltage.csv flow/drop_map.py \
	  $(COMPACT_PNR_DIR)/6_final.def
	python3 flow/drop_map.py --vdd $(COMPACT_SIGNOFF_IR)/VDD.voltage.csv --vss $(COMPACT_SIGNOFF_IR)/VSS.voltage.csv \
	  --width 149.040 --height 98.820 --out $@
