# Checks of the power-recovered compact derivative

include flow/flow.mk

COMPACT_LP_CHECK_THREADS ?= 4
COMPACT_LP_CHECK_TOOL := $(OPENROAD) -threads $(COMPACT_LP_CHECK_THREADS) -no_splash -exit
COMPACT_LP_CHECK_DIR ?= build/compact-lp/checks
COMPACT_LP_SELFTEST_DIR := $(COMPACT_LP_CHECK_DIR)/selftest
COMPACT_LP_CHAINS := $(COMPACT_LP_SCAN_DIR)/chains.tsv
COMPACT_LP_EQUIV_DIR ?= build/compact-lp/equiv-final
COMPACT_LP_XCHECK_DIR ?= build/compact-lp/xcheck
COMPACT_LP_SPARES_SELFTEST_DIR ?= build/compact-lp/spares-selftest

# ID revision that the tie pairs must give, as on the compact
COMPACT_LP_REVISION := 2

COMPACT_LP_CHECK_SCRIPTS := flow/check/compact_targets.tcl $(COMPACT_LP_FLOW)/setup.tcl $(COMPACT_LP_SCRIPTS)
COMPACT_LP_TARGET_ENV := PNR_FUNC_SDC=$(COMPACT_LP_FUNC_SDC) SCAN_CHAINS=$(COMPACT_LP_CHAINS) TARGETS_SETUP=$(COMPACT_LP_FLOW)/setup.tcl

# Find a FAIL line of the named check, holding the planted word, for every
# fault in a spoil's list
# $(1) list of planted faults, $(2) report of the check
define compact_lp_caught
while read check word; do \
  grep "^FAIL $$check " $(2) | grep -qF -- "$$word" \
    || { echo "compact-lp selftest: $$check on $$word not caught"; exit 1; }; \
  echo "compact-lp selftest: caught $$check on $$word"; \
done < $(1)
endef

.PHONY: signoff-scripts-compact-lp check-targets-compact-lp compact-lp-check-layout compact-lp-check-layout-selftest
.PHONY: compact-lp-check-final compact-lp-check-final-selftest compact-lp-scan-sim compact-lp-xcheck compact-lp-equiv-final
.PHONY: compact-lp-vt-share compact-lp-spares compact-lp-spares-selftest compact-lp-clocks
.PHONY: compact-lp-utilization-selftest compact-lp-same-tile compact-lp-same-tile-selftest

# Run the level's own checks on its final layout and RTL
signoff-scripts-compact-lp: check-targets-compact-lp compact-lp-check-final compact-lp-scan-sim compact-lp-xcheck \
	  compact-lp-equiv-final compact-lp-vt-share compact-lp-spares compact-lp-spares-selftest compact-lp-clocks \
	  compact-lp-port-skew compact-lp-port-skew-selftest compact-lp-ports-signoff compact-lp-repeated-inputs \
	  compact-lp-trace-compare compact-lp-trace-selftest compact-lp-power-compare compact-lp-power-selftest

# Run the floorplan and placement checks of CI
check-targets-compact-lp: compact-lp-check-layout compact-lp-check-layout-selftest compact-lp-utilization-selftest \
	  compact-lp-same-tile compact-lp-same-tile-selftest

# Check the targets of the floorplan and the placement
compact-lp-check-layout: $(COMPACT_LP_CHECK_DIR)/3_place_targets.txt

$(COMPACT_LP_CHECK_DIR)/3_place_targets.txt: $(COMPACT_LP_PNR_DIR)/2_floorplan.def $(COMPACT_LP_PNR_DIR)/3_place.def \
	  $(COMPACT_LP_CHECK_SCRIPTS)
	@mkdir -p $(dir $@)
	TARGETS_SETUP=$(COMPACT_LP_FLOW)/setup.tcl PNR_CHECK_STAGE=floorplan PNR_DEF=$(COMPACT_LP_PNR_DIR)/2_floorplan.def \
	  PNR_CHECK_REPORT=$(COMPACT_LP_CHECK_DIR)/2_floorplan_targets.txt \
	  $(COMPACT_LP_CHECK_TOOL) flow/check/compact_targets.tcl
	$(COMPACT_LP_TARGET_ENV) PNR_CHECK_STAGE=place PNR_DEF=$(COMPACT_LP_PNR_DIR)/3_place.def PNR_CHECK_REPORT=$@.new \
	  $(COMPACT_LP_CHECK_TOOL) flow/check/compact_targets.tcl
	mv -f $@.new $@

# The target check must fail on the floorplan with a macro turned R180, a
# macro off the tracks, two pins swapped on the west edge and a pin moved
# from the north edge to the south edge
compact-lp-check-layout-selftest: $(COMPACT_LP_PNR_DIR)/2_floorplan.def $(COMPACT_LP_CHECK_SCRIPTS) flow/check/spoil_compact.tcl
	@mkdir -p $(COMPACT_LP_SELFTEST_DIR)
	@rm -f $(COMPACT_LP_SELFTEST_DIR)/planted.txt $(COMPACT_LP_SELFTEST_DIR)/targets.txt
	TARGETS_SETUP=$(COMPACT_LP_FLOW)/setup.tcl PNR_DEF=$(COMPACT_LP_PNR_DIR)/2_floorplan.def PNR_SPOILED_DEF=$(COMPACT_LP_SELFTEST_DIR)/spoiled.def \
	  PNR_SPOILED_FAULTS=$(COMPACT_LP_SELFTEST_DIR)/planted.txt $(COMPACT_LP_CHECK_TOOL) flow/check/spoil_compact.tcl
	@test -s $(COMPACT_LP_SELFTEST_DIR)/planted.txt || { echo "compact-lp selftest: no faults were planted"; exit 1; }
	@if TARGETS_SETUP=$(COMPACT_LP_FLOW)/setup.tcl PNR_CHECK_STAGE=floorplan PNR_DEF=$(COMPACT_LP_SELFTEST_DIR)/spoiled.def \
	    PNR_CHECK_REPORT=$(COMPACT_LP_SELFTEST_DIR)/targets.txt \
	    $(COMPACT_LP_CHECK_TOOL) flow/check/compact_targets.tcl; then \
	  echo "compact-lp selftest: the target check passed a spoiled floorplan"; exit 1; fi
	@test -s $(COMPACT_LP_SELFTEST_DIR)/targets.txt || { echo "compact-lp selftest: the check stopped without its report"; exit 1; }
	@$(call compact_lp_caught,$(COMPACT_LP_SELFTEST_DIR)/planted.txt,$(COMPACT_LP_SELFTEST_DIR)/targets.txt)
	@echo "compact-lp target check failed on the spoiled floorplan, as it must"

# The utilization limit must fail at a limit half a point below the figure
compact-lp-utilization-selftest: $(COMPACT_LP_CHECK_DIR)/3_place_targets.txt
	@mkdir -p $(COMPACT_LP_SELFTEST_DIR)
	@figure=$$(awk '$$1 == "PASS" && $$2 == "utilization" {sub("%", "", $$3); print $$3}' $(COMPACT_LP_CHECK_DIR)/2_floorplan_targets.txt); \
	  test -n "$$figure" || { echo "compact-lp selftest: no utilization line in the floorplan's report"; exit 1; }; \
	  limit=$$(python3 -c "print(round($$figure - 0.5, 2))"); \
	  if TARGETS_UTILIZATION_MAX=$$limit TARGETS_SETUP=$(COMPACT_LP_FLOW)/setup.tcl PNR_CHECK_STAGE=floorplan \
	      PNR_DEF=$(COMPACT_LP_PNR_DIR)/2_floorplan.def PNR_CHECK_REPORT=$(COMPACT_LP_SELFTEST_DIR)/utilization.txt \
	      $(COMPACT_LP_CHECK_TOOL) flow/check/compact_targets.tcl > /dev/null; then \
	    echo "compact-lp selftest: the target check passed $$figure% against a limit of $$limit%"; exit 1; fi; \
	  grep "^FAIL utilization" $(COMPACT_LP_SELFTEST_DIR)/utilization.txt \
	    || { echo "compact-lp selftest: no FAIL utilization line"; exit 1; }
	@echo "compact-lp target check failed on the lowered utilization limit, as it must"

# Compare the outline, core, pins and bump map with the compact's
# Pins do not move after the floorplan, so the placement is held to the
# compact's floorplan too.
COMPACT_LP_BASE_FLOORPLAN := $(COMPACT_PNR_DIR)/2_floorplan.def
COMPACT_LP_BASE_BUMPS := signoff/primdist-compact.power.toml

compact-lp-same-tile: $(COMPACT_LP_CHECK_DIR)/3_place_same_tile.txt

$(COMPACT_LP_CHECK_DIR)/3_place_same_tile.txt: $(COMPACT_LP_PNR_DIR)/2_floorplan.def $(COMPACT_LP_PNR_DIR)/3_place.def \
	  $(COMPACT_LP_PNR_DIR)/primdist.bumps.toml $(COMPACT_LP_BASE_FLOORPLAN) flow/check/same_tile.tcl $(LAYOUT_SCRIPTS)
	@mkdir -p $(dir $@)
	cmp $(COMPACT_LP_PNR_DIR)/primdist.bumps.toml $(COMPACT_LP_BASE_BUMPS)
	PNR_DEF=$(COMPACT_LP_PNR_DIR)/2_floorplan.def PNR_BASE_DEF=$(COMPACT_LP_BASE_FLOORPLAN) \
	  PNR_CHECK_REPORT=$(COMPACT_LP_CHECK_DIR)/2_floorplan_same_tile.txt $(COMPACT_LP_CHECK_TOOL) flow/check/same_tile.tcl
	PNR_DEF=$(COMPACT_LP_PNR_DIR)/3_place.def PNR_BASE_DEF=$(COMPACT_LP_BASE_FLOORPLAN) \
	  PNR_CHECK_REPORT=$@.new $(COMPACT_LP_CHECK_TOOL) flow/check/same_tile.tcl
	mv -f $@.new $@

# The tile check must fail on a pin moved four tracks along its own edge,
# which keeps its edge and its place in the order, and the bump map
# comparison on one source moved
compact-lp-same-tile-selftest: $(COMPACT_LP_PNR_DIR)/2_floorplan.def $(COMPACT_LP_BASE_FLOORPLAN) \
	  flow/check/same_tile.tcl flow/check/spoil_pins.tcl
	@mkdir -p $(COMPACT_LP_SELFTEST_DIR)
	PNR_SPOIL_MODE=move PNR_DEF=$(COMPACT_LP_PNR_DIR)/2_floorplan.def \
	  PNR_SPOILED_DEF=$(COMPACT_LP_SELFTEST_DIR)/moved_pin.def $(COMPACT_LP_CHECK_TOOL) flow/check/spoil_pins.tcl
	@if PNR_DEF=$(COMPACT_LP_SELFTEST_DIR)/moved_pin.def PNR_BASE_DEF=$(COMPACT_LP_BASE_FLOORPLAN) \
	    PNR_CHECK_REPORT=$(COMPACT_LP_SELFTEST_DIR)/same_tile.txt $(COMPACT_LP_CHECK_TOOL) flow/check/same_tile.tcl; then \
	  echo "tile check passed a moved pin"; exit 1; fi
	@grep -q "^FAIL pin_places .*, 1 in another place" $(COMPACT_LP_SELFTEST_DIR)/same_tile.txt \
	  || { echo "moved pin not caught"; exit 1; }
	@grep -q "^PASS pin_edges" $(COMPACT_LP_SELFTEST_DIR)/same_tile.txt \
	  && grep -q "^PASS pin_order" $(COMPACT_LP_SELFTEST_DIR)/same_tile.txt \
	  || { echo "spoil changed a pin's edge or the order, not only its place"; exit 1; }
	@sed '0,/^  \["M9", /s//  ["M9", 1/' $(COMPACT_LP_BASE_BUMPS) > $(COMPACT_LP_SELFTEST_DIR)/moved_source.bumps.toml
	@if cmp $(COMPACT_LP_SELFTEST_DIR)/moved_source.bumps.toml $(COMPACT_LP_BASE_BUMPS); then \
	  echo "bump map comparison passed a moved source"; exit 1; fi
	@echo "tile check failed on the moved pin and the bump map comparison on the moved source, as they must"

# Check the targets of the final layout, and see the check fail on a cut
# chain and a signal wire on M8
compact-lp-check-final: $(COMPACT_LP_CHECK_DIR)/8_eco_targets.txt compact-lp-check-final-selftest

$(COMPACT_LP_CHECK_DIR)/8_eco_targets.txt: $(COMPACT_LP_PNR_DIR)/8_eco.def $(COMPACT_LP_CHECK_SCRIPTS)
	@mkdir -p $(dir $@)
	$(COMPACT_LP_TARGET_ENV) PNR_CHECK_STAGE=final PNR_DEF=$(COMPACT_LP_PNR_DIR)/8_eco.def PNR_CHECK_REPORT=$@.new \
	  $(COMPACT_LP_CHECK_TOOL) flow/check/compact_targets.tcl
	mv -f $@.new $@

compact-lp-check-final-selftest: $(COMPACT_LP_PNR_DIR)/8_eco.def $(COMPACT_LP_CHECK_SCRIPTS) flow/check/spoil_compact.tcl
	@mkdir -p $(COMPACT_LP_SELFTEST_DIR)
	@rm -f $(COMPACT_LP_SELFTEST_DIR)/planted_final.txt $(COMPACT_LP_SELFTEST_DIR)/final_targets.txt
	TARGETS_SETUP=$(COMPACT_LP_FLOW)/setup.tcl PNR_SPOIL_STAGE=final PNR_DEF=$(COMPACT_LP_PNR_DIR)/8_eco.def PNR_SPOILED_DEF=$(COMPACT_LP_SELFTEST_DIR)/spoiled_final.def \
	  PNR_SPOILED_FAULTS=$(COMPACT_LP_SELFTEST_DIR)/planted_final.txt $(COMPACT_LP_CHECK_TOOL) flow/check/spoil_compact.tcl
	@test -s $(COMPACT_LP_SELFTEST_DIR)/planted_final.txt || { echo "compact-lp selftest: no faults were planted"; exit 1; }
	@if $(COMPACT_LP_TARGET_ENV) PNR_CHECK_STAGE=final PNR_DEF=$(COMPACT_LP_SELFTEST_DIR)/spoiled_final.def \
	    PNR_CHECK_REPORT=$(COMPACT_LP_SELFTEST_DIR)/final_targets.txt \
	    $(COMPACT_LP_CHECK_TOOL) flow/check/compact_targets.tcl; then \
	  echo "compact-lp selftest: the target check passed a spoiled route"; exit 1; fi
	@test -s $(COMPACT_LP_SELFTEST_DIR)/final_targets.txt || { echo "compact-lp selftest: the check stopped without its report"; exit 1; }
	@$(call compact_lp_caught,$(COMPACT_LP_SELFTEST_DIR)/planted_final.txt,$(COMPACT_LP_SELFTEST_DIR)/final_targets.txt)
	@echo "compact-lp target check failed on the spoiled route, as it must"

# Shift through every chain of the final netlist, and cut one chain
compact-lp-scan-sim: $(COMPACT_LP_PNR_DIR)/8_eco.v
	$(MAKE) scan-sim scan-sim-cut FLOW_NETLIST=$(COMPACT_LP_PNR_DIR)/8_eco.v SCAN_CHAINS=$(COMPACT_LP_CHAINS) \
	  SCAN_DIR=$(COMPACT_LP_SCAN_DIR)

# Run the four-state check on the level's RTL
compact-lp-xcheck: compact-lp-src
	$(MAKE) xcheck xcheck-fault RTL_FILES="$(COMPACT_LP_RTL_FILES)" XCHECK_DIR=$(COMPACT_LP_XCHECK_DIR)

# Prove the final netlist equal to the level's RTL, guided by its synthesis stages
compact-lp-equiv-final: compact-lp-src $(COMPACT_LP_PNR_DIR)/8_eco.v
	@test -d $(COMPACT_LP_SYNTH_DIR)/stages || { echo "compact-lp-equiv-final: FAIL no stages in $(COMPACT_LP_SYNTH_DIR)"; exit 1; }
	SYNTH=$(SYNTH) EQCHECK=$(EQCHECK) SYNTH_LIBS="$(SYNTH_LIBS)" SYNTH_FILES="$(COMPACT_LP_RTL_FILES)" \
	  SYNTH_INCLUDES="" ORQ_DEPTH=$(ORQ_DEPTH) STAGES=$(COMPACT_LP_SYNTH_DIR)/stages THREADS=$(SYNTH_THREADS) \
	  tools/equiv.sh $(COMPACT_LP_PNR_DIR)/8_eco.v $(COMPACT_LP_EQUIV_DIR)

# Count the SLVT share of the final layout
compact-lp-vt-share: $(COMPACT_LP_PNR_DIR)/8_eco.def flow/vt_share.py
	@mkdir -p $(COMPACT_LP_CHECK_DIR)
	python3 flow/vt_share.py $< > $(COMPACT_LP_CHECK_DIR)/8_eco_vt_share.txt; status=$$?; \
	  cat $(COMPACT_LP_CHECK_DIR)/8_eco_vt_share.txt; exit $$status

# Check the spares and the revision ties on the final layout
# The grade's spare rules run in a sub-make with the level's settings.
# They get absolute paths, so that the sub-make takes the layout that this
# rule has brought up to date as a plain file and does not walk the layout
# stages again.
COMPACT_LP_SPARES_VARS = SPARES_DEF=$(abspath $(COMPACT_LP_PNR_DIR)/8_eco.def) \
  SPARES_RECORD=$(abspath $(COMPACT_LP_PNR_DIR)/spares.tsv) SPARES_CHAINS=$(abspath $(COMPACT_LP_CHAINS)) \
  SPARES_USED= SPARES_REVISION=$(COMPACT_LP_REVISION) SPARES_SELFTEST_DIR=$(COMPACT_LP_SPARES_SELFTEST_DIR)

compact-lp-spares: $(COMPACT_LP_CHECK_DIR)/8_eco_spares.txt

$(COMPACT_LP_CHECK_DIR)/8_eco_spares.txt: $(COMPACT_LP_PNR_DIR)/8_eco.def $(COMPACT_LP_PNR_DIR)/spares.tsv $(COMPACT_LP_CHAINS) \
	  flow/check/spares.tcl $(COMPACT_LP_FLOW)/setup.tcl
	@rm -f $@
	SPARES_SETUP=$(COMPACT_LP_FLOW)/setup.tcl $(MAKE) fast-spares $(COMPACT_LP_SPARES_VARS) SPARES_REPORT=$(abspath $@)

compact-lp-spares-selftest: $(COMPACT_LP_PNR_DIR)/8_eco.def $(COMPACT_LP_PNR_DIR)/spares.tsv $(COMPACT_LP_CHAINS)
	SPARES_SETUP=$(COMPACT_LP_FLOW)/setup.tcl $(MAKE) fast-spares-selftest $(COMPACT_LP_SPARES_VARS)

# Show the clock trees of the final layout
# The recovery and the timing ECO after it leave the clock tree as it is.
compact-lp-clocks: $(COMPACT_LP_PNR_DIR)/8_eco.odb
	@test -s $(COMPACT_LP_REPORTS)/6_final_clocks.txt \
	  || { echo "compact-lp-clocks: FAIL no $(COMPACT_LP_REPORTS)/6_final_clocks.txt"; exit 1; }
	cat $(COMPACT_LP_REPORTS)/6_final_clocks.txt

# Port-register skew
COMPACT_LP_SKEW_SCRIPTS := flow/check/port_skew.tcl $(COMPACT_LP_PORT_TIMING) $(COMPACT_LP_SCRIPTS)
COMPACT_LP_SKEW_ENV := PNR_DIR=$(COMPACT_LP_PNR_DIR) PNR_STAGE=8_eco PNR_SDC=$(COMPACT_LP_FUNC_SDC) \
  SKEW_SETUP=$(COMPACT_LP_FLOW)/setup.tcl

.PHONY: compact-lp-port-skew compact-lp-port-skew-selftest

# Hold the clock arrival of every port register within 5% of the period
# from its clock's mean, at SS, TT and FF
compact-lp-port-skew: $(COMPACT_LP_CHECK_DIR)/8_eco_port_skew.txt

$(COMPACT_LP_CHECK_DIR)/8_eco_port_skew.txt: $(COMPACT_LP_PNR_DIR)/8_eco.def $(COMPACT_LP_SDC_FILES) \
	  $(COMPACT_LP_SKEW_SCRIPTS)
	@mkdir -p $(dir $@)
	$(COMPACT_LP_SKEW_ENV) SKEW_WINDOW_PERCENT=5.0 SKEW_REPORT=$@.new $(COMPACT_LP_CHECK_TOOL) flow/check/port_skew.tcl
	mv -f $@.new $@

# The skew check must fail with a window of 0.5% of the period
compact-lp-port-skew-selftest: $(COMPACT_LP_PNR_DIR)/8_eco.def $(COMPACT_LP_SDC_FILES) $(COMPACT_LP_SKEW_SCRIPTS)
	@mkdir -p $(COMPACT_LP_SELFTEST_DIR)
	@rm -f $(COMPACT_LP_SELFTEST_DIR)/port_skew.txt
	@if $(COMPACT_LP_SKEW_ENV) SKEW_WINDOW_PERCENT=0.5 SKEW_REPORT=$(COMPACT_LP_SELFTEST_DIR)/port_skew.txt \
	    $(COMPACT_LP_CHECK_TOOL) flow/check/port_skew.tcl; then \
	  echo "compact-lp selftest: the skew check passed a 0.5% window"; exit 1; fi
	@test -s $(COMPACT_LP_SELFTEST_DIR)/port_skew.txt \
	  || { echo "compact-lp selftest: the skew check stopped without its report"; exit 1; }
	@grep "^FAIL port_skew_" $(COMPACT_LP_SELFTEST_DIR)/port_skew.txt \
	  || { echo "compact-lp selftest: the report holds no port skew FAIL line"; exit 1; }
	@echo "compact-lp port skew check failed on a 0.5% window, as it must"

# Count the gates with a repeated input in the final netlist
compact-lp-repeated-inputs: $(COMPACT_LP_PNR_DIR)/8_eco.v flow/check/repeated_inputs.py
	@mkdir -p $(COMPACT_LP_CHECK_DIR)
	python3 flow/check/repeated_inputs.py $< > $(COMPACT_LP_CHECK_DIR)/8_eco_repeated_inputs.txt; status=$$?; \
	  cat $(COMPACT_LP_CHECK_DIR)/8_eco_repeated_inputs.txt; exit $$status
