# Hold margins of primdist-compact-lp, measured with laypnr

include flow/flow.mk

HOLD_TABLE_DB      ?= build/compact/pnr/6_final.odb
HOLD_TABLE_SPEF    ?= build/signoff/primdist-compact/parasitics/FF.spef
HOLD_TABLE_DIR     ?= build/compact-lp/hold
HOLD_TABLE_SDC     ?= constraints/func.sdc
HOLD_TABLE_CORNER  ?= FF
HOLD_TABLE_NEAR    ?= 30
HOLD_TABLE_THREADS ?= 4
HOLD_TABLE_TOOL    := laypnr -threads $(HOLD_TABLE_THREADS) -no_splash -exit
HOLD_TABLE_FLOW    := flow/primdist-compact-lp
HOLD_TABLE_COMMENT ?= layout $(HOLD_TABLE_DB), sign-off's parasitics $(HOLD_TABLE_SPEF)

# Sign-off's timer times the inputs of a gate that carry one signal one by
# one, and the port check's settings do the same in laypnr. The flow's own
# reading keeps laypnr's default, which switches them together.
HOLD_TABLE_SIGNOFF_TIMER ?= tools/port_timer.tcl

# One reading of every endpoint's hold slack
# $(1) output stem, $(2) SPEF (empty for the flow's extraction), $(3) timer settings
define hold_slacks
	@mkdir -p $(HOLD_TABLE_DIR)
	@test -f $(HOLD_TABLE_DB) || { echo "no layout: $(HOLD_TABLE_DB)"; exit 1; }
	HOLD_DB=$(HOLD_TABLE_DB) HOLD_SPEF=$(2) HOLD_TIMER_HOOK=$(3) HOLD_SDC=$(HOLD_TABLE_SDC) \
	  HOLD_CORNER=$(HOLD_TABLE_CORNER) HOLD_SLACKS=$(1).tsv PNR_THREADS=$(HOLD_TABLE_THREADS) \
	  $(HOLD_TABLE_TOOL) -log $(1).log $(HOLD_TABLE_FLOW)/hold_slacks.tcl > /dev/null || { tail -20 $(1).log; exit 1; }
	@grep "\[layout\] hold slacks" $(1).log
endef

define hold_compare
	python3 $(HOLD_TABLE_FLOW)/hold_compare.py --flow $(1).tsv --signoff $(2).tsv \
	  --table $(3).tsv --text $(3).txt --near $(HOLD_TABLE_NEAR) --comment "$(HOLD_TABLE_COMMENT)"
endef

# The flow's extraction against sign-off's parasitics
# The table compares with sign-off's parasitics read with sign-off's gate
# model, and the second one with the flow's gate model, which leaves the
# difference of the two extractions alone.
.PHONY: compact-lp-hold-table compact-lp-hold-selftest

compact-lp-hold-table:
	@test -f $(HOLD_TABLE_SPEF) || { echo "no parasitics of sign-off: $(HOLD_TABLE_SPEF)"; exit 1; }
	$(call hold_slacks,$(HOLD_TABLE_DIR)/flow,,)
	$(call hold_slacks,$(HOLD_TABLE_DIR)/signoff_rc,$(HOLD_TABLE_SPEF),$(HOLD_TABLE_SIGNOFF_TIMER))
	$(call hold_slacks,$(HOLD_TABLE_DIR)/signoff_rc_flow_timer,$(HOLD_TABLE_SPEF),)
	$(call hold_compare,$(HOLD_TABLE_DIR)/flow,$(HOLD_TABLE_DIR)/signoff_rc,$(HOLD_TABLE_DIR)/margins)
	$(call hold_compare,$(HOLD_TABLE_DIR)/flow,$(HOLD_TABLE_DIR)/signoff_rc_flow_timer,$(HOLD_TABLE_DIR)/extraction)

# The comparison must fail on a reading with one endpoint taken out
compact-lp-hold-selftest:
	@test -f $(HOLD_TABLE_DIR)/flow.tsv -a -f $(HOLD_TABLE_DIR)/signoff_rc.tsv || \
	  { echo "no readings in $(HOLD_TABLE_DIR): run make compact-lp-hold-table first"; exit 1; }
	awk -F'\t' 'NR > 2 && $$1 != "end" && !done { done = 1; next } $$1 == "end" { $$2 = $$2 - 1 } 1' OFS='\t' \
	  $(HOLD_TABLE_DIR)/signoff_rc.tsv > $(HOLD_TABLE_DIR)/selftest_missing.tsv
	@if $(call hold_compare,$(HOLD_TABLE_DIR)/flow,$(HOLD_TABLE_DIR)/selftest_missing,$(HOLD_TABLE_DIR)/selftest) \
	  2> $(HOLD_TABLE_DIR)/selftest.err > /dev/null; then \
	  echo "the comparison passed with an endpoint missing"; exit 1; fi
	@grep -q "^ERROR only in $(HOLD_TABLE_DIR)/flow.tsv: " $(HOLD_TABLE_DIR)/selftest.err || \
	  { echo "missing endpoint not reported"; cat $(HOLD_TABLE_DIR)/selftest.err; exit 1; }
	@cat $(HOLD_TABLE_DIR)/selftest.err
	@echo "comparison failed with an endpoint missing, as it must"
