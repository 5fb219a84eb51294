# Synchronizer rule check of every level's netlists (flow/check/sync_rules.py)

SYNC_DIR     ?= build/sync-rules
SYNC_LIBS    ?= $(SLOW_LIBS) $(MACRO_LIB)
SYNC_SETUP   ?= flow/primdist/setup.tcl
SYNC_DESIGN  ?= design.json
SYNC_NETLIST ?=
SYNC_NAME    ?= base

SYNC_RUN = python3 flow/check/sync_rules.py --design $(SYNC_DESIGN) --setup $(SYNC_SETUP) \
  --swap flow/scan/swap.tcl --stitch flow/scan/stitch.tcl

.PHONY: sync-rules sync-rules-selftest

# Every register that another domain's reset synchronizer reaches through
# logic alone, and the stage after it, must be covered by the flow's
# synchronizer rules. The netlist is read, never made, here, so the check
# runs on every call.
sync-rules:
	@test -n "$(SYNC_NETLIST)" || { echo "$@: set SYNC_NETLIST"; exit 1; }
	@test -f "$(SYNC_NETLIST)" || { echo "$@: FAIL no netlist $(SYNC_NETLIST)"; exit 1; }
	@mkdir -p $(SYNC_DIR)
	@echo "sync rules: $(SYNC_NETLIST) ($(SYNC_DESIGN), $(SYNC_SETUP)), report $(SYNC_DIR)/$(SYNC_NAME).txt"
	@$(SYNC_RUN) --netlist $(SYNC_NETLIST) --report $(SYNC_DIR)/$(SYNC_NAME).txt $(SYNC_LIBS)

# The same netlist with the bit synchronizer's instance renamed out of the
# rules' reach must fail on both stages
sync-rules-selftest:
	@test -f "$(SYNC_NETLIST)" || { echo "$@: FAIL no netlist $(SYNC_NETLIST)"; exit 1; }
	@mkdir -p $(SYNC_DIR)
	@grep -q '\.u_sync\.' $(SYNC_NETLIST) || { echo "$@: FAIL no u_sync instance in $(SYNC_NETLIST)"; exit 1; }
	sed 's/\.u_sync\./.u_plain./g' $(SYNC_NETLIST) > $(SYNC_DIR)/$(SYNC_NAME)-selftest.v
	@if $(SYNC_RUN) --netlist $(SYNC_DIR)/$(SYNC_NAME)-selftest.v --report $(SYNC_DIR)/$(SYNC_NAME)-selftest.txt \
	    $(SYNC_LIBS) > $(SYNC_DIR)/$(SYNC_NAME)-selftest.log; then \
	  echo "$@: FAIL the check passed the renamed synchronizer"; exit 1; fi
	@grep -q "UNCOVERED first stage" $(SYNC_DIR)/$(SYNC_NAME)-selftest.txt \
	  && grep -q "UNCOVERED second stage" $(SYNC_DIR)/$(SYNC_NAME)-selftest.txt \
	  || { echo "$@: FAIL the check failed for another cause:"; tail -3 $(SYNC_DIR)/$(SYNC_NAME)-selftest.log; exit 1; }
	@echo "$@: the check failed on the renamed synchronizer, as it must"
	@grep "UNCOVERED\|sync rules:" $(SYNC_DIR)/$(SYNC_NAME)-selftest.txt

# Per level: the placed netlist (CI; the revision and revision 3 have no
# placement of their own) and the final netlist (make signoff)
# $(1) suffix, $(2) design.json, $(3) setup, $(4) placed netlist, $(5) place target,
# $(6) final netlist, $(7) final target
define sync_rules_level
.PHONY: check-sync$(1) check-sync-final$(1)
ifneq ($(4),)
check-sync$(1): $(5)
	$$(MAKE) sync-rules sync-rules-selftest SYNC_NAME=place$(1) SYNC_NETLIST=$(4) SYNC_DESIGN=$(2) SYNC_SETUP=$(3)
endif
check-sync-final$(1): $(7)
	$$(MAKE) sync-rules sync-rules-selftest SYNC_NAME=final$(1) SYNC_NETLIST=$(6) SYNC_DESIGN=$(2) SYNC_SETUP=$(3)
endef

$(eval $(call sync_rules_level,,design.json,flow/primdist/setup.tcl,$(PNR_DIR)/3_place.v,place,$(PNR_DIR)/6_final.v,final))
$(eval $(call sync_rules_level,-eco,eco/design.json,flow/primdist/setup.tcl,,,$(ECO_PNR_DIR)/7_eco.v,eco-layout))
$(eval $(call sync_rules_level,-fast,fast/design.json,flow/primdist-fast/setup.tcl,$(FAST_PNR_DIR)/3_place.v,fast-place,$(FAST_PNR_DIR)/7_eco.v,fast-gds))
$(eval $(call sync_rules_level,-fast-eco,eco/revision3/design.json,flow/primdist-fast/setup.tcl,,,$(REVISION3_PNR_DIR)/8_metal.v,fast-eco-layout))
$(eval $(call sync_rules_level,-compact,compact/design.json,flow/primdist-compact/setup.tcl,$(COMPACT_PNR_DIR)/3_place.v,compact-place,$(COMPACT_PNR_DIR)/6_final.v,compact-gds))
$(eval $(call sync_rules_level,-compact-fast,compact-fast/design.json,flow/primdist-compact-fast/setup.tcl,$(COMPACT_FAST_PNR_DIR)/3_place.v,compact-fast-place,$(COMPACT_FAST_PNR_DIR)/7_eco.v,compact-fast-gds))
$(eval $(call sync_rules_level,-compact-lp,compact-lp/design.json,flow/primdist-compact-lp/setup.tcl,$(COMPACT_LP_PNR_DIR)/3_place.v,compact-lp-place,$(COMPACT_LP_PNR_DIR)/8_eco.v,compact-lp-gds))

# Each level's own checks of make signoff take the final netlist's check
signoff-scripts: check-sync-final
signoff-scripts-eco: check-sync-final-eco
signoff-scripts-fast: check-sync-final-fast
signoff-scripts-fast-eco: check-sync-final-fast-eco
signoff-scripts-compact: check-sync-final-compact
signoff-scripts-compact-fast: check-sync-final-compact-fast
signoff-scripts-compact-lp: check-sync-final-compact-lp
