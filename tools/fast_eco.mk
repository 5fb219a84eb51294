# Revision 3 of the speed grade: synthesis with gatesyn and the metal change with laypnr

REVISION3_SYNTH_DIR ?= build/fast-eco/synth
REVISION3_PNR_DIR   ?= build/fast-eco/pnr
REVISION3_REPORTS   := $(REVISION3_PNR_DIR)/reports
REVISION3_NETLIST   := $(REVISION3_SYNTH_DIR)/primdist.v
REVISION3_FLOW      := flow/primdist-fast-eco
REVISION3_THREADS   ?= 4
REVISION3_VALUE     := 3
REVISION3_TOOL      := laypnr -threads $(REVISION3_THREADS) -no_splash -exit

# Patched RTL from eco/revision3/design.json, as make fast-eco-src writes it
REVISION3_RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("eco/revision3/design.json"))["files"]))' 2>/dev/null)

.PHONY: fast-eco-synth fast-eco-layout fast-eco-gds

fast-eco-synth: $(REVISION3_NETLIST)
fast-eco-layout: $(REVISION3_PNR_DIR)/8_metal.odb $(REVISION3_REPORTS)/8_metal_timing.txt
fast-eco-gds: $(REVISION3_PNR_DIR)/8_metal.gds

# Synthesize revision 3's RTL at the grade's clock, for the proof of the patched netlist
$(REVISION3_SYNTH_DIR)/inputs.sum: fast-eco-src FORCE
	$(call content_stamp,$(ORQ_DEPTH) $(SYNTH_LIBS),$(REVISION3_RTL_FILES) $(FAST_SDC_FILES) tools/synth_fast.tcl)

$(REVISION3_NETLIST): $(REVISION3_SYNTH_DIR)/inputs.sum
	rm -rf $(REVISION3_SYNTH_DIR)/stages
	@echo "$(SYNTH) tools/synth_fast.tcl > $(REVISION3_SYNTH_DIR)/synth.log"
	@SYNTH_OUT=$(REVISION3_SYNTH_DIR) SYNTH_THREADS=$(SYNTH_THREADS) ORQ_DEPTH=$(ORQ_DEPTH) SYNTH_FILES="$(REVISION3_RTL_FILES)" \
	  SYNTH_INCLUDES="" SYNTH_LIBS="$(SYNTH_LIBS)" SYNTH_TECH_LEF=$(TECH_LEF) SYNTH_SDC=$(FAST_FUNC_SDC) \
	  $(SYNTH) --run-record $(REVISION3_SYNTH_DIR)/run.json tools/synth_fast.tcl > $(REVISION3_SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -20 $(REVISION3_SYNTH_DIR)/synth.log; rm -f $@; exit 1; }
	@grep -h "FLOW-040\|PROOF-001" $(REVISION3_SYNTH_DIR)/synth.log

# Write the connection edits from the grade's final layout
$(REVISION3_PNR_DIR)/stamps/edits.sum: FORCE
	$(call content_stamp,revision $(REVISION3_VALUE),$(FAST_PNR_DIR)/7_eco.v $(FAST_PNR_DIR)/7_eco.def $(REVISION3_FLOW)/edits.py)

$(REVISION3_PNR_DIR)/edits.txt: $(REVISION3_PNR_DIR)/stamps/edits.sum
	python3 $(REVISION3_FLOW)/edits.py --netlist $(FAST_PNR_DIR)/7_eco.v --def $(FAST_PNR_DIR)/7_eco.def \
	  --revision $(REVISION3_VALUE) --out $@

# Route the changed nets alone and splice them into the grade's DEF
$(REVISION3_PNR_DIR)/stamps/metal.sum: $(REVISION3_PNR_DIR)/edits.txt FORCE
	$(call content_stamp,metal,$(REVISION3_PNR_DIR)/edits.txt $(FAST_PNR_DIR)/7_eco.def $(REVISION3_FLOW)/metal_route.tcl \
	  $(REVISION3_FLOW)/splice_def.py $(FAST_SCRIPTS))

$(REVISION3_PNR_DIR)/8_metal.def: $(REVISION3_PNR_DIR)/stamps/metal.sum
	@mkdir -p $(REVISION3_REPORTS)
	METAL_ECO_DEF=$(FAST_PNR_DIR)/7_eco.def METAL_ECO_EDITS=$(REVISION3_PNR_DIR)/edits.txt \
	  METAL_ECO_DIR=$(REVISION3_PNR_DIR)/route PNR_THREADS=$(REVISION3_THREADS) \
	  $(REVISION3_TOOL) -log $(REVISION3_REPORTS)/8_metal_route.log $(REVISION3_FLOW)/metal_route.tcl
	python3 $(REVISION3_FLOW)/splice_def.py $(FAST_PNR_DIR)/7_eco.def $(REVISION3_PNR_DIR)/route/metal_route.def \
	  $(REVISION3_PNR_DIR)/route/metal_route_nets.txt $@
	cp $(REVISION3_PNR_DIR)/route/metal_route.rpt $(REVISION3_REPORTS)/8_metal_change.txt
	cat $(REVISION3_REPORTS)/8_metal_change.txt

$(REVISION3_PNR_DIR)/8_metal.odb $(REVISION3_PNR_DIR)/8_metal.v: $(REVISION3_PNR_DIR)/8_metal.def $(REVISION3_FLOW)/database.tcl
	PNR_DIR=$(REVISION3_PNR_DIR) PNR_THREADS=$(REVISION3_THREADS) \
	  $(REVISION3_TOOL) -log $(REVISION3_REPORTS)/8_metal_database.log $(REVISION3_FLOW)/database.tcl

# Time the patched layout in both modes with the grade's report
$(REVISION3_REPORTS)/8_metal_timing.txt: $(REVISION3_PNR_DIR)/8_metal.odb $(FAST_FLOW)/report.tcl $(FAST_SCRIPTS) $(FAST_SDC_FILES)
	PNR_DIR=$(REVISION3_PNR_DIR) PNR_REPORTS=$(REVISION3_REPORTS) PNR_THREADS=$(REVISION3_THREADS) PNR_STAGE=8_metal \
	  PNR_MODE=func PNR_SDC=$(FAST_FUNC_SDC) $(REVISION3_TOOL) -log $(REVISION3_REPORTS)/8_metal_func.log $(FAST_FLOW)/report.tcl
	PNR_DIR=$(REVISION3_PNR_DIR) PNR_REPORTS=$(REVISION3_REPORTS) PNR_THREADS=$(REVISION3_THREADS) PNR_STAGE=8_metal \
	  PNR_MODE=shift PNR_SDC=$(FAST_SHIFT_SDC) $(REVISION3_TOOL) -log $(REVISION3_REPORTS)/8_metal_shift.log $(FAST_FLOW)/report.tcl
	cat $(REVISION3_REPORTS)/8_metal_func_summary.txt $(REVISION3_REPORTS)/8_metal_shift_summary.txt > $@
	cat $@

# Stream the patched layout as the grade's is streamed
$(REVISION3_PNR_DIR)/8_metal.gds: $(REVISION3_PNR_DIR)/8_metal.def $(REVISION3_PNR_DIR)/8_metal.odb flow/primdist/gds.py
	@mkdir -p $(REVISION3_PNR_DIR)/gds $(REVISION3_REPORTS)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(REVISION3_PNR_DIR)/gds/klayout.lyt --lef-files $(GDS_LEFS) --reference-dir $(REVISION3_PNR_DIR)
	GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY)' $(KLAYOUT) -zz -rd design_name=$(DESIGN) \
	  -rd in_def=$(REVISION3_PNR_DIR)/8_metal.def -rd in_files="$(GDS_CELLS)" -rd seal_file="" \
	  -rd out_file=$(REVISION3_PNR_DIR)/gds/8_metal_merged.gds -rd tech_file=$(REVISION3_PNR_DIR)/gds/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py > $(REVISION3_REPORTS)/8_metal_gds.log 2>&1 \
	  || { tail -20 $(REVISION3_REPORTS)/8_metal_gds.log; exit 1; }
	$(KLAYOUT) -zz -rd design_name=$(DESIGN) -rd in_gds=$(REVISION3_PNR_DIR)/gds/8_metal_merged.gds -rd out_gds=$@ \
	  -r flow/primdist/gds.py >> $(REVISION3_REPORTS)/8_metal_gds.log 2>&1 \
	  || { tail -20 $(REVISION3_REPORTS)/8_metal_gds.log; exit 1; }
	@grep "ERROR\|WARNING\|\[gds\]" $(REVISION3_REPORTS)/8_metal_gds.log
