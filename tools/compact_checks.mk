# Checks of the compact derivative

include flow/flow.mk

COMPACT_CHECK_THREADS ?= 4
COMPACT_CHECK_TOOL := $(OPENROAD) -threads $(COMPACT_CHECK_THREADS) -no_splash -exit
COMPACT_CHECK_DIR ?= build/compact/checks
COMPACT_SELFTEST_DIR := $(COMPACT_CHECK_DIR)/selftest
COMPACT_CHAINS := $(COMPACT_SCAN_DIR)/chains.tsv
COMPACT_EQUIV_DIR ?= build/compact/equiv-final
COMPACT_XCHECK_DIR ?= build/compact/xcheck
COMPACT_SPARES_SELFTEST_DIR ?= build/compact/spares-selftest

# ID revision that the tie pairs must give, as on the grade
COMPACT_REVISION := 2

COMPACT_CHECK_SCRIPTS := flow/check/compact_targets.tcl $(COMPACT_FLOW)/setup.tcl $(COMPACT_FLOW)/outline.tcl \
  $(COMPACT_FLOW)/pins.txt $(LAYOUT_SCRIPTS)
COMPACT_TARGET_ENV := PNR_FUNC_SDC=$(COMPACT_FUNC_SDC) SCAN_CHAINS=$(COMPACT_CHAINS)

# Find a FAIL line of the named check, holding the planted word, for every
# fault in a spoil's list
# $(1) list of planted faults, $(2) report of the check
define compact_caught
while read check word; do \
  grep "^FAIL $$check " $(2) | grep -qF -- "$$word" \
    || { echo "compact selftest: $$check on $$word not caught"; exit 1; }; \
  echo "compact selftest: caught $$check on $$word"; \
done < $(1)
endef

.PHONY: signoff-scripts-compact check-targets-compact compact-check-layout compact-check-layout-selftest
.PHONY: compact-check-final compact-check-final-selftest compact-scan-sim compact-xcheck compact-equiv-final
.PHONY: compact-vt-share compact-spares compact-spares-selftest compact-clocks

# Run the derivative's own checks on its final layout and RTL
signoff-scripts-compact: check-targets-compact compact-check-final compact-scan-sim compact-xcheck \
	  compact-equiv-final compact-vt-share compact-spares compact-spares-selftest compact-clocks compact-ports-signoff

# Run the floorplan and placement checks of CI
check-targets-compact: compact-check-layout compact-check-layout-selftest

# Check the targets of the floorplan and the placement
compact-check-layout: $(COMPACT_CHECK_DIR)/3_place_targets.txt

$(COMPACT_CHECK_DIR)/3_place_targets.txt: $(COMPACT_PNR_DIR)/2_floorplan.def $(COMPACT_PNR_DIR)/3_place.def \
	  $(COMPACT_CHECK_SCRIPTS)
	@mkdir -p $(dir $@)
	PNR_CHECK_STAGE=floorplan PNR_DEF=$(COMPACT_PNR_DIR)/2_floorplan.def \
	  PNR_CHECK_REPORT=$(COMPACT_CHECK_DIR)/2_floorplan_targets.txt \
	  $(COMPACT_CHECK_TOOL) flow/check/compact_targets.tcl
	$(COMPACT_TARGET_ENV) PNR_CHECK_STAGE=place PNR_DEF=$(COMPACT_PNR_DIR)/3_place.def PNR_CHECK_REPORT=$@.new \
	  $(COMPACT_CHECK_TOOL) flow/check/compact_targets.tcl
	mv -f $@.new $@

# The target check must fail on the floorplan with a macro turned R180, a
# macro off the tracks, two pins swapped on the west edge and a pin moved
# from the north edge to the south edge
compact-check-layout-selftest: $(COMPACT_PNR_DIR)/2_floorplan.def $(COMPACT_CHECK_SCRIPTS) flow/check/spoil_compact.tcl
	@mkdir -p $(COMPACT_SELFTEST_DIR)
	@rm -f $(COMPACT_SELFTEST_DIR)/planted.txt $(COMPACT_SELFTEST_DIR)/targets.txt
	PNR_DEF=$(COMPACT_PNR_DIR)/2_floorplan.def PNR_SPOILED_DEF=$(COMPACT_SELFTEST_DIR)/spoiled.def \
	  PNR_SPOILED_FAULTS=$(COMPACT_SELFTEST_DIR)/planted.txt $(COMPACT_CHECK_TOOL) flow/check/spoil_compact.tcl
	@test -s $(COMPACT_SELFTEST_DIR)/planted.txt || { echo "compact selftest: no faults were planted"; exit 1; }
	@if PNR_CHECK_STAGE=floorplan PNR_DEF=$(COMPACT_SELFTEST_DIR)/spoiled.def \
	    PNR_CHECK_REPORT=$(COMPACT_SELFTEST_DIR)/targets.txt \
	    $(COMPACT_CHECK_TOOL) flow/check/compact_targets.tcl; then \
	  echo "compact selftest: the target check passed a spoiled floorplan"; exit 1; fi
	@test -s $(COMPACT_SELFTEST_DIR)/targets.txt || { echo "compact selftest: the check stopped without its report"; exit 1; }
	@$(call compact_caught,$(COMPACT_SELFTEST_DIR)/planted.txt,$(COMPACT_SELFTEST_DIR)/targets.txt)
	@echo "compact target check failed on the spoiled floorplan, as it must"

# Check the targets of the final layout, and see the check fail on a cut
# chain and a signal wire on M8
compact-check-final: $(COMPACT_CHECK_DIR)/6_final_targets.txt compact-check-final-selftest

$(COMPACT_CHECK_DIR)/6_final_targets.txt: $(COMPACT_PNR_DIR)/6_final.def $(COMPACT_CHECK_SCRIPTS)
	@mkdir -p $(dir $@)
	$(COMPACT_TARGET_ENV) PNR_CHECK_STAGE=final PNR_DEF=$(COMPACT_PNR_DIR)/6_final.def PNR_CHECK_REPORT=$@.new \
	  $(COMPACT_CHECK_TOOL) flow/check/compact_targets.tcl
	mv -f $@.new $@

compact-check-final-selftest: $(COMPACT_PNR_DIR)/6_final.def $(COMPACT_CHECK_SCRIPTS) flow/check/spoil_compact.tcl
	@mkdir -p $(COMPACT_SELFTEST_DIR)
	@rm -f $(COMPACT_SELFTEST_DIR)/planted_final.txt $(COMPACT_SELFTEST_DIR)/final_targets.txt
	PNR_SPOIL_STAGE=final PNR_DEF=$(COMPACT_PNR_DIR)/6_final.def PNR_SPOILED_DEF=$(COMPACT_SELFTEST_DIR)/spoiled_final.def \
	  PNR_SPOILED_FAULTS=$(COMPACT_SELFTEST_DIR)/planted_final.txt $(COMPACT_CHECK_TOOL) flow/check/spoil_compact.tcl
	@test -s $(COMPACT_SELFTEST_DIR)/planted_final.txt || { echo "compact selftest: no faults were planted"; exit 1; }
	@if $(COMPACT_TARGET_ENV) PNR_CHECK_STAGE=final PNR_DEF=$(COMPACT_SELFTEST_DIR)/spoiled_final.def \
	    PNR_CHECK_REPORT=$(COMPACT_SELFTEST_DIR)/final_targets.txt \
	    $(COMPACT_CHECK_TOOL) flow/check/compact_targets.tcl; then \
	  echo "compact selftest: the target check passed a spoiled route"; exit 1; fi
	@test -s $(COMPACT_SELFTEST_DIR)/final_targets.txt || { echo "compact selftest: the check stopped without its report"; exit 1; }
	@$(call compact_caught,$(COMPACT_SELFTEST_DIR)/planted_final.txt,$(COMPACT_SELFTEST_DIR)/final_targets.txt)
	@echo "compact target check failed on the spoiled route, as it must"

# Shift through every chain of the final netlist, and cut one chain
compact-scan-sim: $(COMPACT_PNR_DIR)/6_final.v
	$(MAKE) scan-sim scan-sim-cut FLOW_NETLIST=$(COMPACT_PNR_DIR)/6_final.v SCAN_CHAINS=$(COMPACT_CHAINS) \
	  SCAN_DIR=$(COMPACT_SCAN_DIR)

# Run the four-state check on the derivative's RTL
compact-xcheck: compact-src
	$(MAKE) xcheck xcheck-fault RTL_FILES="$(COMPACT_RTL_FILES)" XCHECK_DIR=$(COMPACT_XCHECK_DIR)

# Prove the final netlist equal to the derivative's RTL, guided by its synthesis stages
compact-equiv-final: compact-src $(COMPACT_PNR_DIR)/6_final.v
	@test -d $(COMPACT_SYNTH_DIR)/stages || { echo "compact-equiv-final: FAIL no stages in $(COMPACT_SYNTH_DIR)"; exit 1; }
	SYNTH=$(SYNTH) EQCHECK=$(EQCHECK) SYNTH_LIBS="$(SYNTH_LIBS)" SYNTH_FILES="$(COMPACT_RTL_FILES)" \
	  SYNTH_INCLUDES="" ORQ_DEPTH=$(ORQ_DEPTH) STAGES=$(COMPACT_SYNTH_DIR)/stages THREADS=$(SYNTH_THREADS) \
	  tools/equiv.sh $(COMPACT_PNR_DIR)/6_final.v $(COMPACT_EQUIV_DIR)

# Count the SLVT share of the final layout
compact-vt-share: $(COMPACT_PNR_DIR)/6_final.def flow/vt_share.py
	@mkdir -p $(COMPACT_CHECK_DIR)
	python3 flow/vt_share.py $< > $(COMPACT_CHECK_DIR)/6_final_vt_share.txt; status=$$?; \
	  cat $(COMPACT_CHECK_DIR)/6_final_vt_share.txt; exit $$status

# Check the spares and the revision ties on the final layout
# The grade's spare rules run in a sub-make with the derivative's settings.
# They get absolute paths, so that the sub-make takes the layout that this
# rule has brought up to date as a plain file and does not walk the layout
# stages again.
COMPACT_SPARES_VARS = SPARES_DEF=$(abspath $(COMPACT_PNR_DIR)/6_final.def) \
  SPARES_RECORD=$(abspath $(COMPACT_PNR_DIR)/spares.tsv) SPARES_CHAINS=$(abspath $(COMPACT_CHAINS)) \
  SPARES_USED= SPARES_REVISION=$(COMPACT_REVISION) SPARES_SELFTEST_DIR=$(COMPACT_SPARES_SELFTEST_DIR)

compact-spares: $(COMPACT_CHECK_DIR)/6_final_spares.txt

$(COMPACT_CHECK_DIR)/6_final_spares.txt: $(COMPACT_PNR_DIR)/6_final.def $(COMPACT_PNR_DIR)/spares.tsv $(COMPACT_CHAINS) \
	  flow/check/spares.tcl $(COMPACT_FLOW)/setup.tcl
	@rm -f $@
	SPARES_SETUP=$(COMPACT_FLOW)/setup.tcl $(MAKE) fast-spares $(COMPACT_SPARES_VARS) SPARES_REPORT=$(abspath $@)

compact-spares-selftest: $(COMPACT_PNR_DIR)/6_final.def $(COMPACT_PNR_DIR)/spares.tsv $(COMPACT_CHAINS)
	SPARES_SETUP=$(COMPACT_FLOW)/setup.tcl $(MAKE) fast-spares-selftest $(COMPACT_SPARES_VARS)

# Show the clock trees of the final layout
compact-clocks: $(COMPACT_PNR_DIR)/6_final.odb
	@test -s $(COMPACT_REPORTS)/6_final_clocks.txt \
	  || { echo "compact-clocks: FAIL no $(COMPACT_REPORTS)/6_final_clocks.txt"; exit 1; }
	cat $(COMPACT_REPORTS)/6_final_clocks.txt
