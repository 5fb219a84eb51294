# Run-retirement ECO: layout stage on the routed base, with laypnr

include flow/flow.mk

ECO_PNR_DIR ?= build/eco/pnr
ECO_REPORTS ?= $(ECO_PNR_DIR)/reports
ECO_PATCH ?= build/eco/patch/patch.tcl
ECO_THREADS ?= 4
ECO_SCAN_SPREAD ?= 1
ECO_MAX_CHANGED_PCT ?= 2.0
ECO_SCAN_WORK ?= $(ECO_PNR_DIR)/scan

ECO_TOOL := laypnr -threads $(ECO_THREADS) -no_splash -exit
ECO_ENV = PNR_THREADS=$(ECO_THREADS) ECO_PNR_DIR=$(ECO_PNR_DIR) ECO_REPORTS=$(ECO_REPORTS) ECO_PATCH=$(ECO_PATCH)
ECO_SCRIPTS := flow/primdist/eco.tcl flow/primdist/eco_procs.tcl
ECO_INPUTS := $(ECO_SCRIPTS) $(LAYOUT_SCRIPTS) $(PNR_DIR)/6_final.odb $(ECO_PATCH) \
	$(wildcard $(dir $(PNR_FUNC_SDC))*.sdc)
ECO_CELL_LEFS := $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

.PHONY: eco-room eco-layout eco-gds eco-timing eco-check eco-check-selftest eco-scan-sim

eco-room: $(ECO_REPORTS)/6_final_room.txt
eco-layout: $(ECO_PNR_DIR)/7_eco.odb eco-gds eco-timing
eco-gds: $(ECO_PNR_DIR)/7_eco.gds
eco-timing: $(ECO_REPORTS)/7_eco_timing.txt

# The base's files are read, never remade, from here: their stamps would
# otherwise pull every level of the base into an ECO run.
$(ECO_REPORTS)/6_final_room.txt: flow/primdist/eco_room.tcl flow/primdist/eco_procs.tcl
	@test -f $(PNR_DIR)/6_final.odb || { echo "eco-room: no routed base $(PNR_DIR)/6_final.odb"; exit 1; }
	@mkdir -p $(ECO_REPORTS)
	$(ECO_ENV) $(ECO_TOOL) -log $(ECO_REPORTS)/6_final_room.log flow/primdist/eco_room.tcl
	cat $@

# The patch is made first, so that a clean build has it to stamp
$(ECO_PNR_DIR)/stamps/eco.sum: $(ECO_PATCH) FORCE
	$(call content_stamp,$(ECO_PATCH) $(PNR_FUNC_SDC),$(ECO_INPUTS))

$(ECO_PNR_DIR)/7_eco.odb: $(ECO_PNR_DIR)/stamps/eco.sum
	@mkdir -p $(ECO_REPORTS)
	$(ECO_ENV) $(ECO_TOOL) -log $(ECO_REPORTS)/7_eco.log flow/primdist/eco.tcl
	cat $(ECO_REPORTS)/7_eco_steps.txt $(ECO_REPORTS)/7_eco_violations.txt

$(ECO_PNR_DIR)/7_eco.def $(ECO_PNR_DIR)/7_eco.v: $(ECO_PNR_DIR)/7_eco.odb

# Stream the ECO layout as the base's is streamed
$(ECO_PNR_DIR)/7_eco.gds: $(ECO_PNR_DIR)/7_eco.def $(ECO_PNR_DIR)/7_eco.odb flow/primdist/gds.py
	@mkdir -p $(ECO_PNR_DIR)/gds
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(ECO_PNR_DIR)/gds/klayout.lyt --lef-files $(GDS_LEFS) --reference-dir $(ECO_PNR_DIR)
	GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY)' $(KLAYOUT) -zz -rd design_name=$(DESIGN) \
	  -rd in_def=$(ECO_PNR_DIR)/7_eco.def -rd in_files="$(GDS_CELLS)" -rd seal_file="" \
	  -rd out_file=$(ECO_PNR_DIR)/gds/7_eco_merged.gds -rd tech_file=$(ECO_PNR_DIR)/gds/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py > $(ECO_REPORTS)/7_eco_gds.log 2>&1 \
	  || { tail -20 $(ECO_REPORTS)/7_eco_gds.log; exit 1; }
	$(KLAYOUT) -zz -rd design_name=$(DESIGN) -rd in_gds=$(ECO_PNR_DIR)/gds/7_eco_merged.gds -rd out_gds=$@ \
	  -r flow/primdist/gds.py >> $(ECO_REPORTS)/7_eco_gds.log 2>&1 \
	  || { tail -20 $(ECO_REPORTS)/7_eco_gds.log; exit 1; }
	@grep "ERROR\|WARNING\|\[gds\]" $(ECO_REPORTS)/7_eco_gds.log

# Time the ECO layout in both modes on extracted wires
$(ECO_REPORTS)/7_eco_timing.txt: $(ECO_PNR_DIR)/7_eco.odb flow/primdist/report.tcl
	PNR_DIR=$(ECO_PNR_DIR) PNR_REPORTS=$(ECO_REPORTS) PNR_THREADS=$(ECO_THREADS) PNR_STAGE=7_eco PNR_MODE=func \
	  PNR_SDC=$(PNR_FUNC_SDC) $(ECO_TOOL) -log $(ECO_REPORTS)/7_eco_func.log flow/primdist/report.tcl
	PNR_DIR=$(ECO_PNR_DIR) PNR_REPORTS=$(ECO_REPORTS) PNR_THREADS=$(ECO_THREADS) PNR_STAGE=7_eco PNR_MODE=shift \
	  PNR_SDC=$(PNR_SHIFT_SDC) $(ECO_TOOL) -log $(ECO_REPORTS)/7_eco_shift.log flow/primdist/report.tcl
	cat $(ECO_REPORTS)/7_eco_func_summary.txt $(ECO_REPORTS)/7_eco_shift_summary.txt \
	  $(ECO_REPORTS)/7_eco_utilization.txt $(ECO_REPORTS)/7_eco_violations.txt > $@
	cat $@

# The ECO against its base: cells, clock leaves, chains and the SLVT share
eco-check: $(ECO_REPORTS)/7_eco_check.txt

$(ECO_REPORTS)/7_eco_check.txt: $(ECO_PNR_DIR)/7_eco.def flow/check/eco.py flow/vt_share.py
	@test -f $(PNR_DIR)/6_final.def || { echo "eco-check: no routed base $(PNR_DIR)/6_final.def"; exit 1; }
	python3 flow/check/eco.py --base $(PNR_DIR)/6_final.def --eco $< --lef $(ECO_CELL_LEFS) \
	  --max-changed-pct $(ECO_MAX_CHANGED_PCT) --max-spread $(ECO_SCAN_SPREAD) \
	  --chains-out $(ECO_PNR_DIR)/7_eco_chains.tsv > $@.new; status=$$?; \
	  python3 flow/vt_share.py $< >> $@.new || status=1; \
	  cat $@.new; mv -f $@.new $@; if [ $$status -ne 0 ]; then rm -f $@; exit 1; fi

# Shift a pattern through every chain of the ECO netlist
eco-scan-sim: $(ECO_REPORTS)/7_eco_check.txt
	$(SCAN_SIM) --netlist $(ECO_PNR_DIR)/7_eco.v --chains $(ECO_PNR_DIR)/7_eco_chains.tsv --work $(ECO_SCAN_WORK)

# Each check must fail on a spoiled copy of the ECO layout
eco-check-selftest: $(ECO_PNR_DIR)/7_eco.def flow/check/eco.py flow/check/eco_spoil.py
	@mkdir -p $(ECO_PNR_DIR)/selftest
	@for spoil in moved leaf chain slvt; do \
	  python3 flow/check/eco_spoil.py --kind $$spoil --base $(PNR_DIR)/6_final.def --eco $< \
	    --out $(ECO_PNR_DIR)/selftest/$$spoil.def || exit 1; \
	done
	@for spoil in moved leaf chain; do \
	  if python3 flow/check/eco.py --base $(PNR_DIR)/6_final.def --eco $(ECO_PNR_DIR)/selftest/$$spoil.def \
	      --lef $(ECO_CELL_LEFS) --max-changed-pct $(ECO_MAX_CHANGED_PCT) --max-spread $(ECO_SCAN_SPREAD) \
	      > $(ECO_PNR_DIR)/selftest/$$spoil.txt; then \
	    echo "eco check passed the $$spoil spoil"; exit 1; fi; \
	done
	@grep -q "^FAIL changed_cells" $(ECO_PNR_DIR)/selftest/moved.txt || { echo "moved cells not caught"; exit 1; }
	@grep -q "^FAIL clock_leaves" $(ECO_PNR_DIR)/selftest/leaf.txt || { echo "flop off its leaf not caught"; exit 1; }
	@grep -q "^FAIL scan_balance core_clk" $(ECO_PNR_DIR)/selftest/chain.txt || { echo "long chain not caught"; exit 1; }
	@if python3 flow/vt_share.py $(ECO_PNR_DIR)/selftest/slvt.def > $(ECO_PNR_DIR)/selftest/slvt.txt; then \
	  echo "SLVT share passed the slvt spoil"; exit 1; fi
	@grep -q "FAIL SLVT share" $(ECO_PNR_DIR)/selftest/slvt.txt || { echo "SLVT share not caught"; exit 1; }
	@echo "eco check failed on each spoiled layout, as it must"
