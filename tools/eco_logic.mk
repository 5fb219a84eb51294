# Run-retirement ECO: synthesis of the patched RTL, gate patch and its equivalence

ECO_LOGIC_DIR ?= build/eco
ECO_SYNTH_DIR ?= $(ECO_LOGIC_DIR)/synth
ECO_PATCH_DIR ?= $(ECO_LOGIC_DIR)/patch
ECO_BASE_ODB ?= build/pnr/6_final.odb
ECO_BASE_NETLIST ?= build/pnr/6_final.v
ECO_CHANGE ?= flow/eco/change.py

# Patched RTL from eco/design.json, as make eco-src writes it
ifeq ($(origin ECO_RTL_FILES),undefined)
ECO_RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("eco/design.json"))["files"]))')
ECO_RTL_SOURCE := eco-src
endif

# Netlist to prove against the patched RTL, by default the base with the patch applied
ECO_NETLIST ?= $(ECO_PATCH_DIR)/primdist.v
ECO_EQUIV_DIR ?= $(ECO_LOGIC_DIR)/equiv-logic

.PHONY: eco-synth eco-patch eco-equiv-logic

eco-synth: $(ECO_RTL_SOURCE)
	@mkdir -p $(ECO_SYNTH_DIR)
	rm -rf $(ECO_SYNTH_DIR)/stages
	@echo "$(SYNTH) tools/synth.tcl > $(ECO_SYNTH_DIR)/synth.log"
	@SYNTH_OUT=$(ECO_SYNTH_DIR) SYNTH_THREADS=$(SYNTH_THREADS) ORQ_DEPTH=$(ORQ_DEPTH) SYNTH_FILES="$(ECO_RTL_FILES)" \
	  SYNTH_INCLUDES="$(RTL_INCLUDES)" SYNTH_LIBS="$(SYNTH_LIBS)" SYNTH_TECH_LEF=$(TECH_LEF) \
	  $(SYNTH) --run-record $(ECO_SYNTH_DIR)/run.json tools/synth.tcl > $(ECO_SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -20 $(ECO_SYNTH_DIR)/synth.log; rm -f $(ECO_SYNTH_DIR)/primdist.v; exit 1; }
	@grep -h "FLOW-040\|PROOF-001" $(ECO_SYNTH_DIR)/synth.log

# Write the patch from the base netlist, then apply it to a copy of the routed database
eco-patch: $(ECO_PATCH_DIR)/patch.tcl

$(ECO_PATCH_DIR)/patch.tcl: $(ECO_BASE_NETLIST) $(ECO_CHANGE) flow/eco/patch.py flow/eco/apply.tcl
	@mkdir -p $(ECO_PATCH_DIR)
	python3 flow/eco/patch.py --netlist $(ECO_BASE_NETLIST) --change $(ECO_CHANGE) \
	  --libs "$(SYNTH_LIBS)" --chains $(SCAN_CHAINS) --out $(ECO_PATCH_DIR)
	ECO_BASE_ODB=$(ECO_BASE_ODB) ECO_PATCH_DIR=$(ECO_PATCH_DIR) \
	  laypnr -threads $(SYNTH_THREADS) -no_splash -exit -log $(ECO_PATCH_DIR)/apply.log flow/eco/apply.tcl

# The stages of the patched RTL's synthesis guide the search
eco-equiv-logic:
	@test -d $(ECO_SYNTH_DIR)/stages || { echo "eco-equiv-logic: FAIL no stages in $(ECO_SYNTH_DIR), run make eco-synth"; exit 1; }
	SYNTH=$(SYNTH) EQCHECK=$(EQCHECK) SYNTH_LIBS="$(SYNTH_LIBS)" SYNTH_FILES="$(ECO_RTL_FILES)" \
	  SYNTH_INCLUDES="$(RTL_INCLUDES)" ORQ_DEPTH=$(ORQ_DEPTH) STAGES=$(ECO_SYNTH_DIR)/stages THREADS=$(SYNTH_THREADS) \
	  tools/equiv.sh $(ECO_NETLIST) $(ECO_EQUIV_DIR)
