# Spare cells of the 1.125 GHz grade

# A metal revision reruns the check on its own layout, for example
#   make fast-spares SPARES_DEF=... SPARES_REPORT=... SPARES_USED=... SPARES_REVISION=3
SPARES_DEF          ?= $(FAST_PNR_DIR)/7_eco.def
SPARES_REPORT       ?= $(FAST_REPORTS)/7_eco_spares.txt
SPARES_USED         ?=
SPARES_REVISION     ?= 2
SPARES_RECORD       ?= $(FAST_PNR_DIR)/spares.tsv
SPARES_CHAINS       ?= $(FAST_CHAINS)
SPARES_SELFTEST_DIR ?= build/fast/spares-selftest

SPARES_ENV = SPARES_RECORD=$(SPARES_RECORD) SCAN_CHAINS=$(SPARES_CHAINS) SPARES_USED=$(SPARES_USED) \
  REVISION_EXPECTED=$(SPARES_REVISION)

.PHONY: fast-spares fast-spares-selftest

# List every spare and check that it is still usable
fast-spares: $(SPARES_REPORT)

$(SPARES_REPORT): $(SPARES_DEF) $(SPARES_RECORD) $(SPARES_CHAINS) $(SPARES_USED) flow/check/spares.tcl \
	  $(FAST_FLOW)/setup.tcl $(LAYOUT_SCRIPTS)
	@mkdir -p $(dir $@)
	$(SPARES_ENV) PNR_DEF=$(SPARES_DEF) SPARES_REPORT=$@.new $(FAST_CHECK_TOOL) flow/check/spares.tcl
	mv -f $@.new $@

# The spare check must fail on a copy of the layout with a spare gate
# moved, a spare gate's output on a logic input, a spare flop out of its
# chain and a revision bit read from the other tie
fast-spares-selftest: $(SPARES_DEF) $(SPARES_RECORD) $(SPARES_CHAINS) $(SPARES_USED) flow/check/spares.tcl \
	  flow/check/spoil_spares.tcl
	@mkdir -p $(SPARES_SELFTEST_DIR)
	@rm -f $(SPARES_SELFTEST_DIR)/planted.txt $(SPARES_SELFTEST_DIR)/spares.txt
	SPARES_USED=$(SPARES_USED) PNR_DEF=$(SPARES_DEF) PNR_SPOILED_DEF=$(SPARES_SELFTEST_DIR)/spoiled.def \
	  PNR_SPOILED_FAULTS=$(SPARES_SELFTEST_DIR)/planted.txt $(FAST_CHECK_TOOL) flow/check/spoil_spares.tcl
	@test -s $(SPARES_SELFTEST_DIR)/planted.txt || { echo "spare selftest: no faults were planted"; exit 1; }
	@if $(SPARES_ENV) PNR_DEF=$(SPARES_SELFTEST_DIR)/spoiled.def SPARES_REPORT=$(SPARES_SELFTEST_DIR)/spares.txt \
	    $(FAST_CHECK_TOOL) flow/check/spares.tcl; then \
	  echo "spare selftest: the check passed a spoiled layout"; exit 1; fi
	@grep -q "^spare check failed" $(SPARES_SELFTEST_DIR)/spares.txt \
	  || { echo "spare selftest: the check stopped without its report"; exit 1; }
	@while read kind name; do \
	  grep -q "^FAIL $$kind  *$$name " $(SPARES_SELFTEST_DIR)/spares.txt \
	    || { echo "spare selftest: $$kind on $$name not caught"; exit 1; }; \
	  echo "spare selftest: caught $$kind on $$name"; \
	done < $(SPARES_SELFTEST_DIR)/planted.txt
	@echo "spare check failed on the spoiled layout, as it must"
