# 1.125 GHz speed grade: synthesis and layout with gatesyn and laypnr

include flow/flow.mk

FAST_SYNTH_DIR ?= build/fast/synth
FAST_PNR_DIR   ?= build/fast/pnr
FAST_REPORTS   := $(FAST_PNR_DIR)/reports
FAST_SCAN_DIR  ?= build/fast/scan
FAST_FLOW      := flow/primdist-fast
FAST_FUNC_SDC  := constraints/func_fast.sdc
FAST_SHIFT_SDC := constraints/shift.sdc
FAST_NETLIST   := $(FAST_SYNTH_DIR)/primdist.v
FAST_THREADS   ?= $(PNR_THREADS)

# Patched RTL from fast/design.json, as make fast-src writes it
FAST_RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("fast/design.json"))["files"]))' 2>/dev/null)

FAST_TOOL := laypnr -threads $(FAST_THREADS) -no_splash -exit
FAST_ENV := PNR_DIR=$(FAST_PNR_DIR) PNR_REPORTS=$(FAST_REPORTS) PNR_NETLIST=$(FAST_NETLIST) \
  PNR_FUNC_SDC=$(FAST_FUNC_SDC) PNR_SHIFT_SDC=$(FAST_SHIFT_SDC) PNR_THREADS=$(FAST_THREADS) \
  SCAN_CHAINS=$(FAST_SCAN_DIR)/chains.tsv
FAST_SCRIPTS := $(FAST_FLOW)/setup.tcl $(FAST_FLOW)/sync_clock.tcl $(FAST_FLOW)/spares.tcl $(LAYOUT_SCRIPTS)
FAST_SDC_FILES := $(FAST_FUNC_SDC) $(FAST_SHIFT_SDC) $(wildcard constraints/*.sdc)

.PHONY: fast-synth fast-floorplan fast-place fast-cts fast-route fast-final fast-eco fast-gds

fast-synth: $(FAST_NETLIST)
fast-floorplan: $(FAST_PNR_DIR)/2_floorplan.odb
fast-place: $(FAST_PNR_DIR)/3_place.odb $(FAST_REPORTS)/3_place_timing.txt
fast-cts: $(FAST_PNR_DIR)/4_cts.odb $(FAST_REPORTS)/4_cts_timing.txt
fast-route: fast-cts $(FAST_PNR_DIR)/5_route.odb $(FAST_REPORTS)/5_route_timing.txt
fast-final: fast-route $(FAST_PNR_DIR)/6_final.odb
fast-eco: fast-final $(FAST_PNR_DIR)/7_eco.odb $(FAST_REPORTS)/7_eco_timing.txt
fast-gds: $(FAST_PNR_DIR)/7_eco.gds

# Synthesize the grade's RTL at its own clock
$(FAST_SYNTH_DIR)/inputs.sum: fast-src FORCE
	$(call content_stamp,$(ORQ_DEPTH) $(SYNTH_LIBS),$(FAST_RTL_FILES) $(FAST_SDC_FILES) tools/synth_fast.tcl)

$(FAST_NETLIST): $(FAST_SYNTH_DIR)/inputs.sum
	rm -rf $(FAST_SYNTH_DIR)/stages
	@echo "$(SYNTH) tools/synth_fast.tcl > $(FAST_SYNTH_DIR)/synth.log"
	@SYNTH_OUT=$(FAST_SYNTH_DIR) SYNTH_THREADS=$(SYNTH_THREADS) ORQ_DEPTH=$(ORQ_DEPTH) SYNTH_FILES="$(FAST_RTL_FILES)" \
	  SYNTH_INCLUDES="" SYNTH_LIBS="$(SYNTH_LIBS)" SYNTH_TECH_LEF=$(TECH_LEF) SYNTH_SDC=$(FAST_FUNC_SDC) \
	  $(SYNTH) --run-record $(FAST_SYNTH_DIR)/run.json tools/synth_fast.tcl > $(FAST_SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -20 $(FAST_SYNTH_DIR)/synth.log; rm -f $@; exit 1; }
	@grep -h "FLOW-040\|PROOF-001" $(FAST_SYNTH_DIR)/synth.log
	python3 flow/vt_share.py $@ > $(FAST_SYNTH_DIR)/vt_share.rpt; status=$$?; cat $(FAST_SYNTH_DIR)/vt_share.rpt; exit $$status

# One layout stage: its database, the script of the grade's flow folder, and
# the content of every input
# $(1) stamp and stage name, $(2) output database, $(3) script, $(4) inputs
define fast_stage
$(FAST_PNR_DIR)/stamps/$(1).sum: FORCE
	$$(call content_stamp,fast $(1),$(4))

$(FAST_PNR_DIR)/$(2).odb: $(FAST_PNR_DIR)/stamps/$(1).sum
	@mkdir -p $(FAST_REPORTS)
	$(FAST_ENV) $(FAST_TOOL) -log $(FAST_REPORTS)/$(2).log $(FAST_FLOW)/$(3)
endef

$(eval $(call fast_stage,floorplan,2_floorplan,floorplan.tcl,$(FAST_FLOW)/floorplan.tcl $(FAST_FLOW)/bumps.tcl \
  $(FAST_SCRIPTS) $(FAST_NETLIST) $(PNR_SCAN_DIR)/swap.tcl))
$(eval $(call fast_stage,place,3_place,place.tcl,$(FAST_FLOW)/place.tcl $(FAST_SCRIPTS) \
  $(FAST_PNR_DIR)/2_floorplan.odb $(FAST_FUNC_SDC) $(PNR_SCAN_DIR)/stitch.tcl))
$(eval $(call fast_stage,cts,4_cts,clock.tcl,$(FAST_FLOW)/clock.tcl $(FAST_SCRIPTS) \
  $(FAST_PNR_DIR)/3_place.odb $(FAST_SDC_FILES)))
$(eval $(call fast_stage,route,5_route,route.tcl,$(FAST_FLOW)/route.tcl $(FAST_SCRIPTS) \
  $(FAST_PNR_DIR)/4_cts.odb $(FAST_SDC_FILES)))
$(eval $(call fast_stage,final,6_final,finish.tcl,$(FAST_FLOW)/finish.tcl $(FAST_SCRIPTS) \
  $(FAST_PNR_DIR)/5_route.odb $(FAST_SDC_FILES)))
$(eval $(call fast_stage,eco,7_eco,eco.tcl,$(FAST_FLOW)/eco.tcl $(FAST_SCRIPTS) \
  $(FAST_PNR_DIR)/6_final.odb $(FAST_SDC_FILES)))

# Chain the stages on their databases
$(FAST_PNR_DIR)/stamps/floorplan.sum: $(FAST_NETLIST)
$(FAST_PNR_DIR)/stamps/place.sum: $(FAST_PNR_DIR)/2_floorplan.odb
$(FAST_PNR_DIR)/stamps/cts.sum: $(FAST_PNR_DIR)/3_place.odb
$(FAST_PNR_DIR)/stamps/route.sum: $(FAST_PNR_DIR)/4_cts.odb
$(FAST_PNR_DIR)/stamps/final.sum: $(FAST_PNR_DIR)/5_route.odb
$(FAST_PNR_DIR)/stamps/eco.sum: $(FAST_PNR_DIR)/6_final.odb

$(FAST_PNR_DIR)/2_floorplan.def $(FAST_PNR_DIR)/primdist.bumps.toml: $(FAST_PNR_DIR)/2_floorplan.odb
$(FAST_PNR_DIR)/3_place.def: $(FAST_PNR_DIR)/3_place.odb
$(FAST_PNR_DIR)/7_eco.def $(FAST_PNR_DIR)/7_eco.v: $(FAST_PNR_DIR)/7_eco.odb

# Timing of a stage in both modes
# $(1) stage, $(2) further reports to show
define fast_timing
$(FAST_REPORTS)/$(1)_timing.txt: $(FAST_PNR_DIR)/$(1).odb $(FAST_FLOW)/report.tcl $(FAST_SCRIPTS) $(FAST_SDC_FILES)
	$(FAST_ENV) PNR_STAGE=$(1) PNR_MODE=func PNR_SDC=$(FAST_FUNC_SDC) $(FAST_TOOL) \
	  -log $(FAST_REPORTS)/$(1)_func.log $(FAST_FLOW)/report.tcl
	$(FAST_ENV) PNR_STAGE=$(1) PNR_MODE=shift PNR_SDC=$(FAST_SHIFT_SDC) $(FAST_TOOL) \
	  -log $(FAST_REPORTS)/$(1)_shift.log $(FAST_FLOW)/report.tcl
	cat $(FAST_REPORTS)/$(1)_func_summary.txt $(FAST_REPORTS)/$(1)_shift_summary.txt $(2) > $$@
	cat $$@
endef
$(eval $(call fast_timing,3_place,$(FAST_REPORTS)/3_place_utilization.txt $(FAST_REPORTS)/3_place_congestion.txt))
$(eval $(call fast_timing,4_cts,$(FAST_REPORTS)/4_cts_utilization.txt $(FAST_REPORTS)/4_cts_clocks.txt))
$(eval $(call fast_timing,5_route,$(FAST_REPORTS)/5_route_utilization.txt $(FAST_REPORTS)/5_route_congestion.txt \
  $(FAST_REPORTS)/5_route_violations.txt))
$(eval $(call fast_timing,7_eco,$(FAST_REPORTS)/7_eco_utilization.txt $(FAST_REPORTS)/7_eco_violations.txt))

# Stream the ECO layout with the platform's layer map
$(FAST_PNR_DIR)/7_eco.gds: $(FAST_PNR_DIR)/7_eco.def $(FAST_PNR_DIR)/7_eco.odb flow/primdist/gds.py
	@mkdir -p $(FAST_PNR_DIR)/gds
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(FAST_PNR_DIR)/gds/klayout.lyt --lef-files $(GDS_LEFS) --reference-dir $(FAST_PNR_DIR)
	GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY)' $(KLAYOUT) -zz -rd design_name=$(DESIGN) \
	  -rd in_def=$(FAST_PNR_DIR)/7_eco.def -rd in_files="$(GDS_CELLS)" -rd seal_file="" \
	  -rd out_file=$(FAST_PNR_DIR)/gds/7_eco_merged.gds -rd tech_file=$(FAST_PNR_DIR)/gds/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py > $(FAST_REPORTS)/7_eco_gds.log 2>&1 \
	  || { tail -20 $(FAST_REPORTS)/7_eco_gds.log; exit 1; }
	$(KLAYOUT) -zz -rd design_name=$(DESIGN) -rd in_gds=$(FAST_PNR_DIR)/gds/7_eco_merged.gds -rd out_gds=$@ \
	  -r flow/primdist/gds.py >> $(FAST_REPORTS)/7_eco_gds.log 2>&1 \
	  || { tail -20 $(FAST_REPORTS)/7_eco_gds.log; exit 1; }
	@grep "ERROR\|WARNING\|\[gds\]" $(FAST_REPORTS)/7_eco_gds.log
