# Power recovery of the compact derivative: synthesis and layout with gatesyn and laypnr

include flow/flow.mk

COMPACT_LP_SYNTH_DIR ?= build/compact-lp/synth
COMPACT_LP_PNR_DIR   ?= build/compact-lp/pnr
COMPACT_LP_REPORTS   := $(COMPACT_LP_PNR_DIR)/reports
COMPACT_LP_SCAN_DIR  ?= build/compact-lp/scan
COMPACT_LP_FLOW      := flow/primdist-compact-lp
COMPACT_LP_FUNC_SDC  := constraints/func.sdc
COMPACT_LP_SHIFT_SDC := constraints/shift.sdc
COMPACT_LP_NETLIST   := $(COMPACT_LP_SYNTH_DIR)/primdist.v
COMPACT_LP_THREADS   ?= $(PNR_THREADS)

# Copied RTL from compact-lp/design.json, as make compact-lp-src writes it
COMPACT_LP_RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("compact-lp/design.json"))["files"]))' 2>/dev/null)

COMPACT_LP_TOOL := laypnr -threads $(COMPACT_LP_THREADS) -no_splash -exit
COMPACT_LP_ENV := PNR_DIR=$(COMPACT_LP_PNR_DIR) PNR_REPORTS=$(COMPACT_LP_REPORTS) PNR_NETLIST=$(COMPACT_LP_NETLIST) \
  PNR_FUNC_SDC=$(COMPACT_LP_FUNC_SDC) PNR_SHIFT_SDC=$(COMPACT_LP_SHIFT_SDC) PNR_THREADS=$(COMPACT_LP_THREADS) \
  SCAN_CHAINS=$(COMPACT_LP_SCAN_DIR)/chains.tsv
COMPACT_LP_SCRIPTS := $(COMPACT_LP_FLOW)/setup.tcl $(COMPACT_LP_FLOW)/hold_margins.tcl flow/primdist-compact/setup.tcl flow/primdist-compact/outline.tcl \
  flow/primdist-compact/pins.txt flow/primdist-fast/spares.tcl $(LAYOUT_SCRIPTS)
COMPACT_LP_SDC_FILES := $(wildcard constraints/*.sdc)
COMPACT_LP_PORT_TIMING := flow/primdist-compact/port_timing.tcl

.PHONY: compact-lp-synth compact-lp-floorplan compact-lp-place compact-lp-cts compact-lp-route compact-lp-final
.PHONY: compact-lp-recover compact-lp-eco compact-lp-gds

compact-lp-synth: $(COMPACT_LP_NETLIST)
compact-lp-floorplan: $(COMPACT_LP_PNR_DIR)/2_floorplan.odb
compact-lp-place: $(COMPACT_LP_PNR_DIR)/3_place.odb $(COMPACT_LP_REPORTS)/3_place_timing.txt
compact-lp-cts: $(COMPACT_LP_PNR_DIR)/4_cts.odb $(COMPACT_LP_REPORTS)/4_cts_timing.txt
compact-lp-route: compact-lp-cts $(COMPACT_LP_PNR_DIR)/5_route.odb $(COMPACT_LP_REPORTS)/5_route_timing.txt
compact-lp-final: compact-lp-route $(COMPACT_LP_PNR_DIR)/6_final.odb $(COMPACT_LP_REPORTS)/6_final_timing.txt
compact-lp-recover: compact-lp-final $(COMPACT_LP_PNR_DIR)/7_recover.odb $(COMPACT_LP_REPORTS)/7_recover_timing.txt
compact-lp-eco: compact-lp-recover $(COMPACT_LP_PNR_DIR)/8_eco.odb $(COMPACT_LP_REPORTS)/8_eco_timing.txt
compact-lp-gds: compact-lp-eco $(COMPACT_LP_PNR_DIR)/8_eco.gds

# Synthesize the copied RTL at the compact's clock
$(COMPACT_LP_SYNTH_DIR)/inputs.sum: compact-lp-src FORCE
	$(call content_stamp,$(ORQ_DEPTH) $(SYNTH_LIBS),$(COMPACT_LP_RTL_FILES) $(COMPACT_LP_SDC_FILES) tools/synth_fast.tcl)

$(COMPACT_LP_NETLIST): $(COMPACT_LP_SYNTH_DIR)/inputs.sum
	rm -rf $(COMPACT_LP_SYNTH_DIR)/stages
	@echo "$(SYNTH) tools/synth_fast.tcl > $(COMPACT_LP_SYNTH_DIR)/synth.log"
	@SYNTH_OUT=$(COMPACT_LP_SYNTH_DIR) SYNTH_THREADS=$(SYNTH_THREADS) ORQ_DEPTH=$(ORQ_DEPTH) SYNTH_FILES="$(COMPACT_LP_RTL_FILES)" \
	  SYNTH_INCLUDES="" SYNTH_LIBS="$(SYNTH_LIBS)" SYNTH_TECH_LEF=$(TECH_LEF) SYNTH_SDC=$(COMPACT_LP_FUNC_SDC) \
	  $(SYNTH) --run-record $(COMPACT_LP_SYNTH_DIR)/run.json tools/synth_fast.tcl > $(COMPACT_LP_SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -20 $(COMPACT_LP_SYNTH_DIR)/synth.log; rm -f $@; exit 1; }
	@grep -h "FLOW-040\|PROOF-001" $(COMPACT_LP_SYNTH_DIR)/synth.log
	python3 flow/vt_share.py $@ > $(COMPACT_LP_SYNTH_DIR)/vt_share.rpt; status=$$?; cat $(COMPACT_LP_SYNTH_DIR)/vt_share.rpt; exit $$status

# One layout stage: its database, the script of the derivative's flow
# folder, and the content of every input
# $(1) stamp and stage name, $(2) output database, $(3) script, $(4) inputs
define compact_lp_stage
$(COMPACT_LP_PNR_DIR)/stamps/$(1).sum: FORCE
	$$(call content_stamp,compact-lp $(1),$(4))

$(COMPACT_LP_PNR_DIR)/$(2).odb: $(COMPACT_LP_PNR_DIR)/stamps/$(1).sum
	@mkdir -p $(COMPACT_LP_REPORTS)
	$(COMPACT_LP_ENV) $(5) $(COMPACT_LP_TOOL) -log $(COMPACT_LP_REPORTS)/$(2).log $(COMPACT_LP_FLOW)/$(3)
endef

# Sign-off's extraction of a routed stage, for the stage after it
# $(1) stage
COMPACT_LP_RC = build/signoff/compact-lp-rc/$(notdir $(COMPACT_LP_PNR_DIR))-$(1)
define compact_lp_extraction
$(call COMPACT_LP_RC,$(1))/FF.spef: $(COMPACT_LP_PNR_DIR)/$(1).def build/views/fakeregfile_128x64.lib
	signoff run $(COMPACT_LP_CONFIG) -D layout=$(COMPACT_LP_PNR_DIR)/$(1) --only parasitics \
	  --out $(call COMPACT_LP_RC,$(1))-run -j $(COMPACT_LP_THREADS) > $(COMPACT_LP_REPORTS)/$(1)_signoff_rc.log 2>&1 \
	  || { tail -20 $(COMPACT_LP_REPORTS)/$(1)_signoff_rc.log; exit 1; }
	@mkdir -p $(call COMPACT_LP_RC,$(1))
	cp $(call COMPACT_LP_RC,$(1))-run/parasitics/SS.spef $(call COMPACT_LP_RC,$(1))-run/parasitics/FF.spef \
	  $(call COMPACT_LP_RC,$(1))-run/parasitics/TT.spef $(call COMPACT_LP_RC,$(1))/
endef
COMPACT_LP_CONFIG := signoff/primdist-compact-lp.toml

$(eval $(call compact_lp_stage,floorplan,2_floorplan,floorplan.tcl,$(COMPACT_LP_FLOW)/floorplan.tcl flow/primdist-compact/bumps.tcl \
  $(COMPACT_LP_SCRIPTS) $(COMPACT_LP_NETLIST) $(PNR_SCAN_DIR)/swap.tcl))
$(eval $(call compact_lp_stage,place,3_place,place.tcl,$(COMPACT_LP_FLOW)/place.tcl $(COMPACT_LP_SCRIPTS) \
  $(COMPACT_LP_PNR_DIR)/2_floorplan.odb $(COMPACT_LP_FUNC_SDC) $(PNR_SCAN_DIR)/stitch.tcl))
$(eval $(call compact_lp_stage,cts,4_cts,clock.tcl,$(COMPACT_LP_FLOW)/clock.tcl $(COMPACT_LP_SCRIPTS) $(COMPACT_LP_PORT_TIMING) \
  $(COMPACT_LP_PNR_DIR)/3_place.odb $(COMPACT_LP_SDC_FILES)))
$(eval $(call compact_lp_stage,route,5_route,route.tcl,$(COMPACT_LP_FLOW)/route.tcl $(COMPACT_LP_SCRIPTS) $(COMPACT_LP_PORT_TIMING) \
  $(COMPACT_LP_PNR_DIR)/4_cts.odb $(COMPACT_LP_SDC_FILES)))
$(eval $(call compact_lp_stage,final,6_final,finish.tcl,$(COMPACT_LP_FLOW)/finish.tcl $(COMPACT_LP_SCRIPTS) \
  $(COMPACT_LP_PNR_DIR)/5_route.odb $(COMPACT_LP_SDC_FILES) $(COMPACT_LP_PNR_DIR)/primdist.bumps.txt))
$(eval $(call compact_lp_extraction,6_final))
$(eval $(call compact_lp_stage,recover,7_recover,recover.tcl,$(COMPACT_LP_FLOW)/recover.tcl $(COMPACT_LP_FLOW)/eco_procs.tcl \
  $(COMPACT_LP_SCRIPTS) $(COMPACT_LP_PNR_DIR)/6_final.odb $(COMPACT_LP_SDC_FILES) $(call COMPACT_LP_RC,6_final)/FF.spef \
  $(call COMPACT_LP_RC,6_final)/SS.spef,PNR_SIGNOFF_RC=$(call COMPACT_LP_RC,6_final)))
$(eval $(call compact_lp_extraction,7_recover))
$(eval $(call compact_lp_stage,eco,8_eco,eco.tcl,$(COMPACT_LP_FLOW)/eco.tcl $(COMPACT_LP_FLOW)/eco_procs.tcl \
  $(COMPACT_LP_SCRIPTS) $(COMPACT_LP_PNR_DIR)/7_recover.odb $(COMPACT_LP_SDC_FILES) $(call COMPACT_LP_RC,7_recover)/FF.spef \
  $(call COMPACT_LP_RC,7_recover)/SS.spef,PNR_SIGNOFF_RC=$(call COMPACT_LP_RC,7_recover)))

# Chain the stages on their databases
$(COMPACT_LP_PNR_DIR)/stamps/floorplan.sum: $(COMPACT_LP_NETLIST)
$(COMPACT_LP_PNR_DIR)/stamps/place.sum: $(COMPACT_LP_PNR_DIR)/2_floorplan.odb
$(COMPACT_LP_PNR_DIR)/stamps/cts.sum: $(COMPACT_LP_PNR_DIR)/3_place.odb
$(COMPACT_LP_PNR_DIR)/stamps/route.sum: $(COMPACT_LP_PNR_DIR)/4_cts.odb
$(COMPACT_LP_PNR_DIR)/stamps/final.sum: $(COMPACT_LP_PNR_DIR)/5_route.odb
$(COMPACT_LP_PNR_DIR)/stamps/recover.sum: $(COMPACT_LP_PNR_DIR)/6_final.odb $(call COMPACT_LP_RC,6_final)/FF.spef
$(COMPACT_LP_PNR_DIR)/stamps/eco.sum: $(COMPACT_LP_PNR_DIR)/7_recover.odb $(call COMPACT_LP_RC,7_recover)/FF.spef

$(COMPACT_LP_PNR_DIR)/2_floorplan.def $(COMPACT_LP_PNR_DIR)/primdist.bumps.toml $(COMPACT_LP_PNR_DIR)/primdist.bumps.txt: \
  $(COMPACT_LP_PNR_DIR)/2_floorplan.odb
$(COMPACT_LP_PNR_DIR)/3_place.def $(COMPACT_LP_PNR_DIR)/3_place.v: $(COMPACT_LP_PNR_DIR)/3_place.odb
$(COMPACT_LP_PNR_DIR)/6_final.def $(COMPACT_LP_PNR_DIR)/6_final.v: $(COMPACT_LP_PNR_DIR)/6_final.odb
$(COMPACT_LP_PNR_DIR)/7_recover.def $(COMPACT_LP_PNR_DIR)/7_recover.v: $(COMPACT_LP_PNR_DIR)/7_recover.odb
$(COMPACT_LP_PNR_DIR)/8_eco.def $(COMPACT_LP_PNR_DIR)/8_eco.v: $(COMPACT_LP_PNR_DIR)/8_eco.odb

# Timing of a stage in both modes
# $(1) stage, $(2) further reports to show
define compact_lp_timing
$(COMPACT_LP_REPORTS)/$(1)_timing.txt: $(COMPACT_LP_PNR_DIR)/$(1).odb $(COMPACT_LP_FLOW)/report.tcl $(COMPACT_LP_SCRIPTS) \
	  $(COMPACT_LP_PORT_TIMING) $(COMPACT_LP_SDC_FILES)
	$(COMPACT_LP_ENV) PNR_STAGE=$(1) PNR_MODE=func PNR_SDC=$(COMPACT_LP_FUNC_SDC) $(COMPACT_LP_TOOL) \
	  -log $(COMPACT_LP_REPORTS)/$(1)_func.log $(COMPACT_LP_FLOW)/report.tcl
	$(COMPACT_LP_ENV) PNR_STAGE=$(1) PNR_MODE=shift PNR_SDC=$(COMPACT_LP_SHIFT_SDC) $(COMPACT_LP_TOOL) \
	  -log $(COMPACT_LP_REPORTS)/$(1)_shift.log $(COMPACT_LP_FLOW)/report.tcl
	cat $(COMPACT_LP_REPORTS)/$(1)_func_summary.txt $(COMPACT_LP_REPORTS)/$(1)_shift_summary.txt $(2) > $$@
	cat $$@
endef
$(eval $(call compact_lp_timing,3_place,$(COMPACT_LP_REPORTS)/3_place_utilization.txt $(COMPACT_LP_REPORTS)/3_place_congestion.txt))
$(eval $(call compact_lp_timing,4_cts,$(COMPACT_LP_REPORTS)/4_cts_utilization.txt $(COMPACT_LP_REPORTS)/4_cts_clocks.txt))
$(eval $(call compact_lp_timing,5_route,$(COMPACT_LP_REPORTS)/5_route_utilization.txt $(COMPACT_LP_REPORTS)/5_route_congestion.txt \
  $(COMPACT_LP_REPORTS)/5_route_violations.txt))
$(eval $(call compact_lp_timing,6_final,$(COMPACT_LP_REPORTS)/6_final_utilization.txt $(COMPACT_LP_REPORTS)/6_final_power.txt))
$(eval $(call compact_lp_timing,7_recover,$(COMPACT_LP_REPORTS)/7_recover_utilization.txt $(COMPACT_LP_REPORTS)/7_recover_violations.txt))
$(eval $(call compact_lp_timing,8_eco,$(COMPACT_LP_REPORTS)/8_eco_utilization.txt $(COMPACT_LP_REPORTS)/8_eco_violations.txt))

# Stream the ECO layout with the platform's layer map
$(COMPACT_LP_PNR_DIR)/8_eco.gds: $(COMPACT_LP_PNR_DIR)/8_eco.def $(COMPACT_LP_PNR_DIR)/8_eco.odb flow/primdist/gds.py
	@mkdir -p $(COMPACT_LP_PNR_DIR)/gds
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(COMPACT_LP_PNR_DIR)/gds/klayout.lyt --lef-files $(GDS_LEFS) --reference-dir $(COMPACT_LP_PNR_DIR)
	GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY)' $(KLAYOUT) -zz -rd design_name=$(DESIGN) \
	  -rd in_def=$(COMPACT_LP_PNR_DIR)/8_eco.def -rd in_files="$(GDS_CELLS)" -rd seal_file="" \
	  -rd out_file=$(COMPACT_LP_PNR_DIR)/gds/8_eco_merged.gds -rd tech_file=$(COMPACT_LP_PNR_DIR)/gds/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py > $(COMPACT_LP_REPORTS)/8_eco_gds.log 2>&1 \
	  || { tail -20 $(COMPACT_LP_REPORTS)/8_eco_gds.log; exit 1; }
	$(KLAYOUT) -zz -rd design_name=$(DESIGN) -rd in_gds=$(COMPACT_LP_PNR_DIR)/gds/8_eco_merged.gds -rd out_gds=$@ \
	  -r flow/primdist/gds.py >> $(COMPACT_LP_REPORTS)/8_eco_gds.log 2>&1 \
	  || { tail -20 $(COMPACT_LP_REPORTS)/8_eco_gds.log; exit 1; }
	@grep "ERROR\|WARNING\|\[gds\]" $(COMPACT_LP_REPORTS)/8_eco_gds.log

# Pictures of the level: ECO layout, congestion of the route
# stage's global route, and the drop at sign-off
COMPACT_LP_SIGNOFF_IR ?= build/signoff/primdist-compact-lp/ir

.PHONY: compact-lp-picture compact-lp-congestion-picture compact-lp-drop-map

compact-lp-picture: doc/images/compact_lp_layout.png
compact-lp-congestion-picture: doc/images/compact_lp_congestion.png
compact-lp-drop-map: doc/images/compact_lp_drop.png

$(COMPACT_LP_REPORTS)/8_eco.png: $(COMPACT_LP_PNR_DIR)/8_eco.def $(COMPACT_LP_PNR_DIR)/2_floorplan.def \
	  $(COMPACT_LP_FLOW)/picture.tcl $(COMPACT_LP_SCRIPTS) $(PICTURE_SCRIPTS)
	PNR_DEF=$(COMPACT_LP_PNR_DIR)/8_eco.def PNR_REGIONS_DEF=$(COMPACT_LP_PNR_DIR)/2_floorplan.def PNR_IMAGE=$@ \
	  $(OPENROAD) -threads $(COMPACT_LP_THREADS) -no_splash -exit $(COMPACT_LP_FLOW)/picture.tcl

doc/images/compact_lp_layout.png: $(COMPACT_LP_REPORTS)/8_eco.png
	convert $< -resize 660x -colors 64 $@

$(COMPACT_LP_REPORTS)/5_route_congestion.png: $(COMPACT_LP_PNR_DIR)/4_cts.odb $(COMPACT_LP_FLOW)/congestion_picture.tcl \
	  $(COMPACT_LP_SCRIPTS) $(PICTURE_SCRIPTS)
	$(COMPACT_LP_ENV) PNR_IMAGE=$@ $(COMPACT_LP_TOOL) -log $(COMPACT_LP_REPORTS)/5_route_congestion_picture.log \
	  $(COMPACT_LP_FLOW)/congestion_picture.tcl

doc/images/compact_lp_congestion.png: $(COMPACT_LP_REPORTS)/5_route_congestion.png
	cp $< $@

doc/images/compact_lp_drop.png: $(COMPACT_LP_SIGNOFF_IR)/VDD.voltage.csv $(COMPACT_LP_SIGNOFF_IR)/VSS.voltage.csv flow/drop_map.py \
	  $(COMPACT_LP_PNR_DIR)/8_eco.def
	python3 flow/drop_map.py --vdd $(COMPACT_LP_SIGNOFF_IR)/VDD.voltage.csv --vss $(COMPACT_LP_SIGNOFF_IR)/VSS.voltage.csv \
	  --width 149.040 --height 98.820 --out $@

# The flow's power estimate of a stage at the workload
# The activity is that of a sign-off run's workload on an earlier netlist of
# the level, matched by pin name.
COMPACT_LP_POWER_STAGE    ?= 4_cts
COMPACT_LP_POWER_ACTIVITY ?= build/signoff/primdist-compact-lp/activity/activity.tcl

.PHONY: compact-lp-stage-power

compact-lp-stage-power: $(COMPACT_LP_PNR_DIR)/$(COMPACT_LP_POWER_STAGE).odb flow/power/stage_power.tcl
	$(COMPACT_LP_ENV) PNR_SETUP=$(COMPACT_LP_FLOW)/setup.tcl PNR_STAGE=$(COMPACT_LP_POWER_STAGE) \
	  POWER_ACTIVITY=$(COMPACT_LP_POWER_ACTIVITY) POWER_PERIOD_NS=1.06667 \
	  POWER_SUMMARY=$(COMPACT_LP_REPORTS)/$(COMPACT_LP_POWER_STAGE)_power_estimate.txt \
	  $(COMPACT_LP_TOOL) -log $(COMPACT_LP_REPORTS)/$(COMPACT_LP_POWER_STAGE)_power_estimate.log flow/power/stage_power.tcl
	cat $(COMPACT_LP_REPORTS)/$(COMPACT_LP_POWER_STAGE)_power_estimate.txt
