# Hand-off views of each revision

include flow/flow.mk

HANDOFF_DIR     ?= build/handoff
HANDOFF_THREADS ?= 4
HANDOFF_BASE    ?= $(PNR_DIR)/6_final
HANDOFF_ECO     ?= build/eco/pnr/7_eco
HANDOFF_FAST    ?= build/fast/pnr/7_eco
HANDOFF_FAST_ECO ?= build/fast-eco/pnr/8_metal
HANDOFF_COMPACT ?= build/compact/pnr/6_final
HANDOFF_COMPACT_FAST ?= build/compact-fast/pnr/7_eco
HANDOFF_COMPACT_LP ?= build/compact-lp/pnr/8_eco
HANDOFF_CORNERS := SS FF
HANDOFF_MODES   := func shift

# The layout scripts set their threads from PNR_THREADS, so it is bound too
HANDOFF_LAYPNR   := PNR_THREADS=$(HANDOFF_THREADS) laypnr -threads $(HANDOFF_THREADS) -no_splash -exit
HANDOFF_OPENROAD := PNR_THREADS=$(HANDOFF_THREADS) $(OPENROAD) -threads $(HANDOFF_THREADS) -no_splash -exit
HANDOFF_STA      ?= sta -threads $(HANDOFF_THREADS) -no_splash -exit
HANDOFF_CHECK    := flow/handoff/check.tcl $(LAYOUT_SCRIPTS)
HANDOFF_MODE_SDC := $(wildcard constraints/*.sdc)

.PHONY: handoff handoff-base handoff-eco handoff-fast handoff-fast-eco handoff-compact handoff-compact-fast handoff-compact-lp
.PHONY: handoff-selftest

handoff: handoff-base handoff-eco handoff-fast handoff-fast-eco handoff-compact handoff-compact-fast handoff-compact-lp
handoff-base: $(HANDOFF_DIR)/base/$(DESIGN).sha256
handoff-eco: $(HANDOFF_DIR)/eco/$(DESIGN).sha256
handoff-fast: $(HANDOFF_DIR)/fast/$(DESIGN).sha256 $(HANDOFF_DIR)/fast/$(DESIGN).spares.txt
handoff-fast-eco: $(HANDOFF_DIR)/fast-eco/$(DESIGN).sha256 $(HANDOFF_DIR)/fast-eco/$(DESIGN).spares.txt \
  $(HANDOFF_DIR)/fast-eco/$(DESIGN).masks.txt
handoff-compact: $(HANDOFF_DIR)/compact/$(DESIGN).sha256 $(HANDOFF_DIR)/compact/$(DESIGN).spares.txt \
  $(HANDOFF_DIR)/compact/$(DESIGN).bumps.toml
handoff-compact-fast: $(HANDOFF_DIR)/compact-fast/$(DESIGN).sha256 $(HANDOFF_DIR)/compact-fast/$(DESIGN).spares.txt \
  $(HANDOFF_DIR)/compact-fast/$(DESIGN).bumps.toml
handoff-compact-lp: $(HANDOFF_DIR)/compact-lp/$(DESIGN).sha256 $(HANDOFF_DIR)/compact-lp/$(DESIGN).spares.txt \
  $(HANDOFF_DIR)/compact-lp/$(DESIGN).bumps.toml

# Send a step to its log, and show the log's end when it fails
handoff_log = > $(1) 2>&1 || { tail -20 $(1); exit 1; }
handoff_show = @grep -h "^\[layout\]\|^PASS\|^FAIL" $(1) || true

# Timing model of one mode at one corner: $(1) folder, $(2) mode, $(3) corner
# The functional models carry no mode in their names.
handoff_model = $(1)/$(DESIGN)_$(if $(filter func,$(2)),,$(2)_)$(3).lib

# Timing models of one mode, one corner per session, and their check
# $(1) folder of the views, $(2) the final layout's path without suffix, $(3) mode,
# $(4) name of the mode's constraints
# Each mode is read from its view SDC in constraints/views/, which leaves out
# the boundary drivers.
define handoff_models
$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_model,$(1),$(3),$(corner))): \
	  $(call handoff_model,$(1),$(3),%): $(2).odb $(1)/$(DESIGN)_%.spef flow/handoff/timing_model.tcl \
	  constraints/views/$(4).sdc $(HANDOFF_MODE_SDC) $(LAYOUT_SCRIPTS)
	@mkdir -p $(1)/logs
	HANDOFF_MODE=$(3) HANDOFF_CORNER=$$* HANDOFF_DB=$(2).odb HANDOFF_SPEF=$(1)/$(DESIGN)_$$*.spef \
	  HANDOFF_SDC=constraints/views/$(4).sdc HANDOFF_LIB=$$@ HANDOFF_SUMMARY=$(1)/logs/timing_model_$(3)_$$*.txt \
	  $(HANDOFF_LAYPNR) flow/handoff/timing_model.tcl $(call handoff_log,$(1)/logs/timing_model_$(3)_$$*.log)
	$(call handoff_show,$(1)/logs/timing_model_$(3)_$$*.log)

$(1)/checks/models_$(3).txt: $(foreach corner,$(HANDOFF_CORNERS),$(call handoff_model,$(1),$(3),$(corner))) \
	  $(1)/$(DESIGN).pins.txt flow/handoff/check_models.tcl $(HANDOFF_CHECK)
	@mkdir -p $(1)/logs $(1)/checks
	HANDOFF_MODE=$(3) HANDOFF_LIB_SS=$(call handoff_model,$(1),$(3),SS) \
	  HANDOFF_LIB_FF=$(call handoff_model,$(1),$(3),FF) HANDOFF_PINS=$(1)/$(DESIGN).pins.txt \
	  HANDOFF_REPORT=$$@ $(HANDOFF_STA) flow/handoff/check_models.tcl \
	  $(call handoff_log,$(1)/logs/check_models_$(3).log)
	$(call handoff_show,$(1)/logs/check_models_$(3).log)
endef

# Write the constraints of one mode, with every helper resolved
# $(1) folder of the views, $(2) the final layout's path without suffix, $(3) mode,
# $(4) name of the mode's constraints
define handoff_constraints
$(1)/$(DESIGN)_$(3).sdc: $(2).odb $(foreach corner,$(HANDOFF_CORNERS),$(1)/$(DESIGN)_$(corner).spef) \
	  flow/handoff/constraints.tcl constraints/$(4).sdc $(HANDOFF_MODE_SDC) $(LAYOUT_SCRIPTS)
	@mkdir -p $(1)/logs
	HANDOFF_MODE=$(3) HANDOFF_DB=$(2).odb HANDOFF_SDC=constraints/$(4).sdc HANDOFF_OUT_SDC=$$@ \
	  $(foreach corner,$(HANDOFF_CORNERS),HANDOFF_SPEF_$(corner)=$(1)/$(DESIGN)_$(corner).spef) \
	  $(HANDOFF_LAYPNR) flow/handoff/constraints.tcl $(call handoff_log,$(1)/logs/constraints_$(3).log)
	$(call handoff_show,$(1)/logs/constraints_$(3).log)
endef

# Views and checks of one revision
# $(1) folder of the views, $(2) the final layout's path without suffix,
# $(3) name of the functional mode's constraints, func unless given,
# $(4) the outline procedures of a level that is not the base's L
define handoff_revision
$(1)/$(DESIGN).gds: $(2).gds
	@mkdir -p $(1)
	cp $(2).gds $$@

$(1)/$(DESIGN).v: $(2).v
	@mkdir -p $(1)
	cp $(2).v $$@

$(1)/$(DESIGN).lef: $(2).odb flow/handoff/abstract.tcl $(LAYOUT_SCRIPTS)
	@mkdir -p $(1)/logs
	HANDOFF_DB=$(2).odb HANDOFF_LEF=$$@ HANDOFF_OUTLINE=$(4) \
	  $(HANDOFF_LAYPNR) flow/handoff/abstract.tcl $(call handoff_log,$(1)/logs/abstract.log)
	$(call handoff_show,$(1)/logs/abstract.log)

$(1)/$(DESIGN).pins.txt: $(2).def flow/handoff/pin_order.tcl $(LAYOUT_SCRIPTS)
	@mkdir -p $(1)/logs
	HANDOFF_DEF=$(2).def HANDOFF_PINS=$$@ HANDOFF_OUTLINE=$(4) \
	  $(HANDOFF_OPENROAD) flow/handoff/pin_order.tcl $(call handoff_log,$(1)/logs/pin_order.log)
	$(call handoff_show,$(1)/logs/pin_order.log)

$(foreach corner,$(HANDOFF_CORNERS),$(1)/$(DESIGN)_$(corner).spef) &: $(2).def \
	  flow/handoff/parasitics.tcl $(LAYOUT_SCRIPTS)
	@mkdir -p $(1)/logs
	HANDOFF_DEF=$(2).def HANDOFF_OUT=$(1) \
	  $(HANDOFF_OPENROAD) flow/handoff/parasitics.tcl $(call handoff_log,$(1)/logs/parasitics.log)
	$(call handoff_show,$(1)/logs/parasitics.log)

$(call handoff_models,$(1),$(2),func,$(or $(3),func))

$(call handoff_models,$(1),$(2),shift,shift)

$(call handoff_constraints,$(1),$(2),func,$(or $(3),func))

$(call handoff_constraints,$(1),$(2),shift,shift)

$(1)/checks/abstract.txt: $(1)/$(DESIGN).lef $(1)/$(DESIGN).pins.txt flow/handoff/check_abstract.tcl \
	  $(HANDOFF_CHECK)
	@mkdir -p $(1)/logs $(1)/checks
	HANDOFF_LEF=$(1)/$(DESIGN).lef HANDOFF_PINS=$(1)/$(DESIGN).pins.txt HANDOFF_REPORT=$$@ \
	  $(HANDOFF_OPENROAD) flow/handoff/check_abstract.tcl $(call handoff_log,$(1)/logs/check_abstract.log)
	$(call handoff_show,$(1)/logs/check_abstract.log)

$(1)/checks/parasitics_%.txt: $(1)/$(DESIGN)_%.spef $(1)/$(DESIGN).v flow/handoff/check_parasitics.tcl \
	  $(HANDOFF_CHECK)
	@mkdir -p $(1)/logs $(1)/checks
	HANDOFF_CORNER=$$* HANDOFF_SPEF=$(1)/$(DESIGN)_$$*.spef HANDOFF_NETLIST=$(1)/$(DESIGN).v \
	  HANDOFF_REPORT=$$@ $(HANDOFF_STA) flow/handoff/check_parasitics.tcl \
	  $(call handoff_log,$(1)/logs/check_parasitics_$$*.log)
	$(call handoff_show,$(1)/logs/check_parasitics_$$*.log)

$(1)/checks/constraints_%.txt: $(1)/$(DESIGN)_%.sdc $(1)/$(DESIGN).v flow/handoff/check_constraints.tcl \
	  $(HANDOFF_CHECK)
	@mkdir -p $(1)/logs $(1)/checks
	HANDOFF_MODE=$$* HANDOFF_SDC=$(1)/$(DESIGN)_$$*.sdc HANDOFF_NETLIST=$(1)/$(DESIGN).v \
	  HANDOFF_REPORT=$$@ $(HANDOFF_STA) flow/handoff/check_constraints.tcl \
	  $(call handoff_log,$(1)/logs/check_constraints_$$*.log)
	$(call handoff_show,$(1)/logs/check_constraints_$$*.log)

# Sum every view once all checks have passed
$(1)/$(DESIGN).sha256: $(1)/$(DESIGN).gds $(1)/$(DESIGN).v $(1)/$(DESIGN).lef $(1)/$(DESIGN).pins.txt \
	  $(foreach corner,$(HANDOFF_CORNERS),$(1)/$(DESIGN)_$(corner).lib $(1)/$(DESIGN)_$(corner).spef) \
	  $(foreach mode,$(HANDOFF_MODES),$(1)/$(DESIGN)_$(mode).sdc) \
	  $(foreach corner,$(HANDOFF_CORNERS),$(call handoff_model,$(1),shift,$(corner))) \
	  $(1)/checks/abstract.txt $(foreach mode,$(HANDOFF_MODES),$(1)/checks/models_$(mode).txt) \
	  $(foreach corner,$(HANDOFF_CORNERS),$(1)/checks/parasitics_$(corner).txt) \
	  $(foreach mode,$(HANDOFF_MODES),$(1)/checks/constraints_$(mode).txt)
	cd $(1) && sha256sum $$(notdir $$(filter-out $(1)/checks/%,$$^)) > $$(notdir $$@).new
	mv -f $$@.new $$@
	@cat $$@
endef

# Take each final layout as it stands. Its absolute path matches none of the
# layout rules, so the hand-off never remakes a layout that was signed off.
$(eval $(call handoff_revision,$(HANDOFF_DIR)/base,$(abspath $(HANDOFF_BASE))))
$(eval $(call handoff_revision,$(HANDOFF_DIR)/eco,$(abspath $(HANDOFF_ECO))))
$(eval $(call handoff_revision,$(HANDOFF_DIR)/fast,$(abspath $(HANDOFF_FAST)),func_fast))
$(eval $(call handoff_revision,$(HANDOFF_DIR)/fast-eco,$(abspath $(HANDOFF_FAST_ECO)),func_fast))
$(eval $(call handoff_revision,$(HANDOFF_DIR)/compact,$(abspath $(HANDOFF_COMPACT)),func,flow/primdist-compact/outline.tcl))
$(eval $(call handoff_revision,$(HANDOFF_DIR)/compact-fast,$(abspath $(HANDOFF_COMPACT_FAST)),func_fast,flow/primdist-compact/outline.tcl))
$(eval $(call handoff_revision,$(HANDOFF_DIR)/compact-lp,$(abspath $(HANDOFF_COMPACT_LP)),func,flow/primdist-compact/outline.tcl))

# The derivative's spare list after its check and the check's self-test,
# and its bump map, which the chip must provide
$(HANDOFF_DIR)/compact/$(DESIGN).spares.txt: $(abspath $(HANDOFF_COMPACT)).def
	$(MAKE) compact-spares compact-spares-selftest
	@mkdir -p $(dir $@)
	cp $(COMPACT_CHECK_DIR)/6_final_spares.txt $@

$(HANDOFF_DIR)/compact/$(DESIGN).bumps.toml: signoff/primdist-compact.power.toml
	@mkdir -p $(dir $@)
	cp $< $@

# The same for the compact derivative's speed grade, whose bump map is the
# compact's
$(HANDOFF_DIR)/compact-fast/$(DESIGN).spares.txt: $(abspath $(HANDOFF_COMPACT_FAST)).def
	$(MAKE) compact-fast-spares compact-fast-spares-selftest
	@mkdir -p $(dir $@)
	cp $(COMPACT_FAST_CHECK_DIR)/7_eco_spares.txt $@

$(HANDOFF_DIR)/compact-fast/$(DESIGN).bumps.toml: signoff/primdist-compact.power.toml
	@mkdir -p $(dir $@)
	cp $< $@

# The same for the power-recovered compact derivative, in the same slot
$(HANDOFF_DIR)/compact-lp/$(DESIGN).spares.txt: $(abspath $(HANDOFF_COMPACT_LP)).def
	$(MAKE) compact-lp-spares compact-lp-spares-selftest
	@mkdir -p $(dir $@)
	cp $(COMPACT_LP_CHECK_DIR)/8_eco_spares.txt $@

$(HANDOFF_DIR)/compact-lp/$(DESIGN).bumps.toml: signoff/primdist-compact.power.toml
	@mkdir -p $(dir $@)
	cp $< $@

# The spare list of the grade and of revision 3, and revision 3's mask list,
# each after its check and the check's self-test have passed
$(HANDOFF_DIR)/fast/$(DESIGN).spares.txt: $(abspath $(HANDOFF_FAST)).def
	$(MAKE) fast-spares fast-spares-selftest
	@mkdir -p $(dir $@)
	cp $(FAST_REPORTS)/7_eco_spares.txt $@

$(HANDOFF_DIR)/fast-eco/$(DESIGN).spares.txt: $(abspath $(HANDOFF_FAST_ECO)).def
	$(MAKE) fast-eco-spares
	@mkdir -p $(dir $@)
	cp $(REVISION3_REPORTS)/8_metal_spares.txt $@

# The mask list is made in a folder of the hand-off's own from the two GDS
# copies above, so that no other rule writes the list that is copied (the
# mask list rule removes and rewrites its list on every call, as
# fast-eco-masks does for the own checks), and no layout is remade for it.
HANDOFF_MASK_DIR := $(HANDOFF_DIR)/fast-eco/masks

$(HANDOFF_DIR)/fast-eco/$(DESIGN).masks.txt: $(HANDOFF_DIR)/fast/$(DESIGN).gds $(HANDOFF_DIR)/fast-eco/$(DESIGN).gds \
	  flow/check/mask_list.py flow/check/mask_spoil.py
	$(MAKE) mask-list mask-list-selftest MASK_BEFORE=$(HANDOFF_DIR)/fast/$(DESIGN).gds \
	  MASK_AFTER=$(HANDOFF_DIR)/fast-eco/$(DESIGN).gds MASK_DIR=$(HANDOFF_MASK_DIR)
	cp $(HANDOFF_MASK_DIR)/mask_list.txt $@

# Each check must fail on a spoiled copy of a base view: the corners' models
# of each mode swapped, a scan port taken out of the shift models, a clock
# arc of a shift model taken away and its period raised over the shift
# clock's, a pin taken off the abstract, a net taken out of the SPEF and a
# port renamed in the SDC.
HANDOFF_VIEWS   := $(HANDOFF_DIR)/base
HANDOFF_SPOILED := $(HANDOFF_DIR)/base/selftest

handoff-selftest: handoff-base
	@mkdir -p $(HANDOFF_SPOILED)
	@if HANDOFF_MODE=func HANDOFF_LIB_SS=$(HANDOFF_VIEWS)/$(DESIGN)_FF.lib \
	    HANDOFF_LIB_FF=$(HANDOFF_VIEWS)/$(DESIGN)_SS.lib HANDOFF_PINS=$(HANDOFF_VIEWS)/$(DESIGN).pins.txt \
	    HANDOFF_REPORT=$(HANDOFF_SPOILED)/swapped_models.txt $(HANDOFF_STA) flow/handoff/check_models.tcl \
	    > $(HANDOFF_SPOILED)/swapped_models.log 2>&1; then \
	  echo "model check passed the swapped corners"; exit 1; fi
	@grep "^FAIL" $(HANDOFF_SPOILED)/swapped_models.txt.failed
	@grep -q "^FAIL clock_to_output" $(HANDOFF_SPOILED)/swapped_models.txt.failed \
	  || { echo "swapped clock-to-output not caught"; exit 1; }
	@grep -q "^FAIL setup" $(HANDOFF_SPOILED)/swapped_models.txt.failed \
	  || { echo "swapped setup not caught"; exit 1; }
	@if HANDOFF_MODE=shift HANDOFF_LIB_SS=$(call handoff_model,$(HANDOFF_VIEWS),shift,FF) \
	    HANDOFF_LIB_FF=$(call handoff_model,$(HANDOFF_VIEWS),shift,SS) \
	    HANDOFF_PINS=$(HANDOFF_VIEWS)/$(DESIGN).pins.txt \
	    HANDOFF_REPORT=$(HANDOFF_SPOILED)/swapped_shift_models.txt $(HANDOFF_STA) flow/handoff/check_models.tcl \
	    > $(HANDOFF_SPOILED)/swapped_shift_models.log 2>&1; then \
	  echo "shift model check passed the swapped corners"; exit 1; fi
	@grep "^FAIL" $(HANDOFF_SPOILED)/swapped_shift_models.txt.failed
	@grep -q "^FAIL library_names" $(HANDOFF_SPOILED)/swapped_shift_models.txt.failed \
	  || { echo "swapped shift library names not caught"; exit 1; }
	@grep -q "^FAIL clock_to_output" $(HANDOFF_SPOILED)/swapped_shift_models.txt.failed \
	  || { echo "swapped shift clock-to-output not caught"; exit 1; }
	@grep -q "^FAIL setup" $(HANDOFF_SPOILED)/swapped_shift_models.txt.failed \
	  || { echo "swapped shift setup not caught"; exit 1; }
	for corner in $(HANDOFF_CORNERS); do \
	  awk '$$0 == "    pin(\"scan_out[15]\") {" {skip = 1} !skip {print} skip && $$0 == "    }" {skip = 0}' \
	    $(call handoff_model,$(HANDOFF_VIEWS),shift,$$corner) > $(HANDOFF_SPOILED)/no_scan_port_$$corner.lib; \
	  ! cmp -s $(call handoff_model,$(HANDOFF_VIEWS),shift,$$corner) $(HANDOFF_SPOILED)/no_scan_port_$$corner.lib \
	    || exit 1; \
	done
	@if HANDOFF_MODE=shift HANDOFF_LIB_SS=$(HANDOFF_SPOILED)/no_scan_port_SS.lib \
	    HANDOFF_LIB_FF=$(HANDOFF_SPOILED)/no_scan_port_FF.lib HANDOFF_PINS=$(HANDOFF_VIEWS)/$(DESIGN).pins.txt \
	    HANDOFF_REPORT=$(HANDOFF_SPOILED)/no_scan_port.txt $(HANDOFF_STA) flow/handoff/check_models.tcl \
	    > $(HANDOFF_SPOILED)/no_scan_port.log 2>&1; then \
	  echo "shift model check passed a missing scan port"; exit 1; fi
	@grep "^FAIL" $(HANDOFF_SPOILED)/no_scan_port.txt.failed
	@grep -q "^FAIL ports" $(HANDOFF_SPOILED)/no_scan_port.txt.failed \
	  || { echo "missing scan port not caught against the pin order"; exit 1; }
	@grep -q "^FAIL scan_chains" $(HANDOFF_SPOILED)/no_scan_port.txt.failed \
	  || { echo "missing scan port not caught in the chains"; exit 1; }
	sed -e '/timing_type : minimum_period;/,/values/ s/values("[0-9.]*")/values("12000")/' \
	  -e 's/timing_type : min_clock_tree_path;/timing_type : max_clock_tree_path;/' \
	  $(call handoff_model,$(HANDOFF_VIEWS),shift,SS) > $(HANDOFF_SPOILED)/slow_clock_SS.lib
	@if HANDOFF_MODE=shift HANDOFF_LIB_SS=$(HANDOFF_SPOILED)/slow_clock_SS.lib \
	    HANDOFF_LIB_FF=$(call handoff_model,$(HANDOFF_VIEWS),shift,FF) \
	    HANDOFF_PINS=$(HANDOFF_VIEWS)/$(DESIGN).pins.txt \
	    HANDOFF_REPORT=$(HANDOFF_SPOILED)/slow_clock.txt $(HANDOFF_STA) flow/handoff/check_models.tcl \
	    > $(HANDOFF_SPOILED)/slow_clock.log 2>&1; then \
	  echo "shift model check passed a missing clock arc and a slow clock"; exit 1; fi
	@grep "^FAIL" $(HANDOFF_SPOILED)/slow_clock.txt.failed
	@grep -q "^FAIL clock_arcs" $(HANDOFF_SPOILED)/slow_clock.txt.failed \
	  || { echo "missing clock arc not caught"; exit 1; }
	@grep -q "^FAIL shift_period" $(HANDOFF_SPOILED)/slow_clock.txt.failed \
	  || { echo "slow shift clock not caught"; exit 1; }
	awk '/^  PIN pa_valid$$/ {skip = 1} !skip {print} /^  END pa_valid$$/ {skip = 0}' \
	  $(HANDOFF_VIEWS)/$(DESIGN).lef > $(HANDOFF_SPOILED)/no_pin.lef
	@if HANDOFF_LEF=$(HANDOFF_SPOILED)/no_pin.lef HANDOFF_PINS=$(HANDOFF_VIEWS)/$(DESIGN).pins.txt \
	    HANDOFF_REPORT=$(HANDOFF_SPOILED)/no_pin.txt $(HANDOFF_OPENROAD) flow/handoff/check_abstract.tcl \
	    > $(HANDOFF_SPOILED)/no_pin.log 2>&1; then \
	  echo "abstract check passed a missing pin"; exit 1; fi
	@grep "^FAIL" $(HANDOFF_SPOILED)/no_pin.txt.failed
	@grep -q "^FAIL pins" $(HANDOFF_SPOILED)/no_pin.txt.failed || { echo "missing pin not caught"; exit 1; }
	awk '/^\*D_NET/ && !done {skip = 1} !skip {print} skip && /^\*END/ {skip = 0; done = 1}' \
	  $(HANDOFF_VIEWS)/$(DESIGN)_SS.spef > $(HANDOFF_SPOILED)/no_net.spef
	@if HANDOFF_CORNER=SS HANDOFF_SPEF=$(HANDOFF_SPOILED)/no_net.spef HANDOFF_NETLIST=$(HANDOFF_VIEWS)/$(DESIGN).v \
	    HANDOFF_REPORT=$(HANDOFF_SPOILED)/no_net.txt $(HANDOFF_STA) flow/handoff/check_parasitics.tcl \
	    > $(HANDOFF_SPOILED)/no_net.log 2>&1; then \
	  echo "parasitics check passed a missing net"; exit 1; fi
	@grep "^FAIL" $(HANDOFF_SPOILED)/no_net.txt.failed
	@grep -q "^FAIL annotated" $(HANDOFF_SPOILED)/no_net.txt.failed || { echo "missing net not caught"; exit 1; }
	sed 's/get_ports {pa_valid}/get_ports {pa_valid_x}/' $(HANDOFF_VIEWS)/$(DESIGN)_func.sdc \
	  > $(HANDOFF_SPOILED)/renamed_port.sdc
	@! cmp -s $(HANDOFF_VIEWS)/$(DESIGN)_func.sdc $(HANDOFF_SPOILED)/renamed_port.sdc
	@if HANDOFF_MODE=func HANDOFF_SDC=$(HANDOFF_SPOILED)/renamed_port.sdc HANDOFF_NETLIST=$(HANDOFF_VIEWS)/$(DESIGN).v \
	    HANDOFF_REPORT=$(HANDOFF_SPOILED)/renamed_port.txt $(HANDOFF_STA) flow/handoff/check_constraints.tcl \
	    > $(HANDOFF_SPOILED)/renamed_port.log 2>&1; then \
	  echo "constraint check passed a renamed port"; exit 1; fi
	@grep "^FAIL" $(HANDOFF_SPOILED)/renamed_port.txt.failed
	@grep -q "^FAIL sdc_reads" $(HANDOFF_SPOILED)/renamed_port.txt.failed \
	  || { echo "renamed port not caught"; exit 1; }
	@echo "every hand-off check failed on its spoiled view, as it must"
