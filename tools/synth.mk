# Synthesis, scan and equivalence

SYNTH ?= gatesyn
EQCHECK ?= eqcheck
SYNTH_THREADS ?= 4
ORQ_DEPTH ?= 8

SYNTH_DIR ?= build/synth
SCAN_DIR ?= build/scan
VIEWS_DIR ?= build/views

# RTL from design.json, or every file in rtl/ until it exists
ifeq ($(origin RTL_FILES),undefined)
ifneq ($(wildcard design.json),)
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
RTL_INCLUDES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["inc"] or []))')
ifeq ($(strip $(RTL_FILES)),)
$(error design.json lists no RTL files)
endif
else
RTL_FILES := $(wildcard rtl/*.sv)
endif
endif

# Slow corner in three flavours, macro last
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
VT_FLAVOURS := RVT LVT SLVT
SLOW_LIBS := $(foreach vt,$(VT_FLAVOURS), \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
MACRO_LIB := $(LIB_DIR)/fakeregfile_128x64.lib
SYNTH_LIBS := $(SLOW_LIBS) $(MACRO_LIB)
TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef

SYNTH_ENV = SYNTH_OUT=$(SYNTH_DIR) SYNTH_THREADS=$(SYNTH_THREADS) ORQ_DEPTH=$(ORQ_DEPTH) \
  SYNTH_FILES="$(RTL_FILES)" SYNTH_INCLUDES="$(RTL_INCLUDES)" SYNTH_LIBS="$(SYNTH_LIBS)" SYNTH_TECH_LEF=$(TECH_LEF)
SDC_FILES := $(wildcard constraints/*.sdc)

# Scan hooks for the layout flow, sourced after the floorplan and after the first global placement
SCAN_SWAP_TCL := flow/scan/swap.tcl
SCAN_STITCH_TCL := flow/scan/stitch.tcl
SCAN_CHAINS ?= $(SCAN_DIR)/chains.tsv
SCAN_SIM ?= python3 tests/scan/run.py

# Netlist that the layout flow writes after scan stitching and placement
FLOW_NETLIST ?= build/pnr/3_place.v

.PHONY: FORCE synth synth-check views scan-sim scan-sim-cut equiv equiv-synth

synth: $(SYNTH_DIR)/primdist.v synth-check

# Rebuild only when the inputs' contents or settings change
$(SYNTH_DIR)/inputs.sum: FORCE
	@mkdir -p $(dir $@)
	@{ echo "$(ORQ_DEPTH) $(RTL_INCLUDES) $(SYNTH_LIBS)"; md5sum $(RTL_FILES) $(SDC_FILES) tools/synth.tcl; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "synthesis inputs changed"; fi

$(SYNTH_DIR)/primdist.v: $(SYNTH_DIR)/inputs.sum
	rm -rf $(SYNTH_DIR)/stages
	mkdir -p $(SYNTH_DIR)
	@echo "$(SYNTH) tools/synth.tcl > $(SYNTH_DIR)/synth.log"
	@$(SYNTH_ENV) $(SYNTH) --run-record $(SYNTH_DIR)/run.json tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -20 $(SYNTH_DIR)/synth.log; rm -f $@; exit 1; }
	@grep -h "FLOW-040\|PROOF-001" $(SYNTH_DIR)/synth.log

synth-check: $(SYNTH_DIR)/primdist.v
	python3 flow/vt_share.py $< > $(SYNTH_DIR)/vt_share.rpt; status=$$?; cat $(SYNTH_DIR)/vt_share.rpt; exit $$status

# Macro view for power and drop, without the clock-pin energy
views: $(VIEWS_DIR)/fakeregfile_128x64.lib

$(VIEWS_DIR)/fakeregfile_128x64.lib: $(MACRO_LIB) flow/views/macro_power.py
	mkdir -p $(VIEWS_DIR)
	python3 flow/views/macro_power.py $< $@

# Shift a pattern through every chain of the stitched netlist
scan-sim:
	$(SCAN_SIM) --netlist $(FLOW_NETLIST) --chains $(SCAN_CHAINS) --work $(SCAN_DIR)/sim

# The same with one chain cut, which must fail
scan-sim-cut:
	$(SCAN_SIM) --netlist $(FLOW_NETLIST) --chains $(SCAN_CHAINS) --work $(SCAN_DIR)/sim-cut \
	  --cut 3 --expect-fail

# Prove the last netlist of the flow, or the synthesized one, equal to the RTL
EQUIV_ENV = SYNTH=$(SYNTH) EQCHECK=$(EQCHECK) SYNTH_LIBS="$(SYNTH_LIBS)" SYNTH_FILES="$(RTL_FILES)" \
  SYNTH_INCLUDES="$(RTL_INCLUDES)" ORQ_DEPTH=$(ORQ_DEPTH) STAGES=$(SYNTH_DIR)/stages THREADS=$(SYNTH_THREADS)

equiv: $(SYNTH_DIR)/primdist.v
	$(EQUIV_ENV) tools/equiv.sh $(FLOW_NETLIST) $(SYNTH_DIR)/equiv

equiv-synth: $(SYNTH_DIR)/primdist.v
	$(EQUIV_ENV) tools/equiv.sh $(SYNTH_DIR)/primdist.v $(SYNTH_DIR)/equiv-synth
