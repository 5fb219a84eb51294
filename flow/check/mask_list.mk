# Mask list of a metal-only revision

MASK_BEFORE      ?=
MASK_AFTER       ?=
MASK_DIR         ?= build/mask-list
MASK_LIST        ?= $(MASK_DIR)/mask_list.txt
MASK_LAYER_PROPS ?= $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp
MASK_SELFTEST    := $(MASK_DIR)/selftest

MASK_COMPARE = $(KLAYOUT) -zz -rd lyp=$(MASK_LAYER_PROPS) -r flow/check/mask_list.py
MASK_SPOIL = $(KLAYOUT) -zz -rd in_gds=$(MASK_BEFORE) -r flow/check/mask_spoil.py

define mask_inputs
	@test -n "$(KLAYOUT)" || { echo "$@: KLAYOUT is not set"; exit 1; }
	@test -n "$(MASK_BEFORE)" || { echo "$@: set MASK_BEFORE to the original layout's GDS"; exit 1; }
	@test -f "$(MASK_LAYER_PROPS)" || { echo "$@: no layer properties file $(MASK_LAYER_PROPS)"; exit 1; }
endef

.PHONY: mask-list mask-list-selftest

# The layouts are read, never remade, from here, so the list is redone on
# every call. A failed list stays under its .new name for inspection.
mask-list:
	$(mask_inputs)
	@test -n "$(MASK_AFTER)" || { echo "$@: set MASK_AFTER to the revision's GDS"; exit 1; }
	@mkdir -p $(dir $(MASK_LIST))
	@rm -f $(MASK_LIST)
	$(MASK_COMPARE) -rd before=$(MASK_BEFORE) -rd after=$(MASK_AFTER) -rd out=$(MASK_LIST).new
	@mv -f $(MASK_LIST).new $(MASK_LIST)
	cat $(MASK_LIST)

# Compare the layout with itself, with a moved cell and with an added M3 wire
mask-list-selftest:
	$(mask_inputs)
	@mkdir -p $(MASK_SELFTEST)
	$(MASK_SPOIL) -rd kind=moved -rd out_gds=$(MASK_SELFTEST)/moved.gds
	$(MASK_SPOIL) -rd kind=wire -rd out_gds=$(MASK_SELFTEST)/wire.gds

	@echo "$@: layout against itself"
	@$(MASK_COMPARE) -rd before=$(MASK_BEFORE) -rd after=$(MASK_BEFORE) -rd out=$(MASK_SELFTEST)/same.txt \
	  > $(MASK_SELFTEST)/same.log 2>&1 || { tail -20 $(MASK_SELFTEST)/same.log; echo "$@: the layout against itself failed"; exit 1; }
	@test "$$(wc -l < $(MASK_SELFTEST)/same.txt)" -eq 1 || { cat $(MASK_SELFTEST)/same.txt; echo "$@: the layout against itself lists layers"; exit 1; }

	@echo "$@: moved cell"
	@if $(MASK_COMPARE) -rd before=$(MASK_BEFORE) -rd after=$(MASK_SELFTEST)/moved.gds -rd out=$(MASK_SELFTEST)/moved.txt \
	    > $(MASK_SELFTEST)/moved.log 2>&1; then \
	  tail -20 $(MASK_SELFTEST)/moved.log; echo "$@: the moved cell passed"; exit 1; fi
	@grep "FAIL .* differs outside M1-M4" $(MASK_SELFTEST)/moved.log || { tail -20 $(MASK_SELFTEST)/moved.log; echo "$@: the moved cell failed without a base layer"; exit 1; }
	@cut -f 2 $(MASK_SELFTEST)/moved.txt | grep -qx "7/0" || { cat $(MASK_SELFTEST)/moved.txt; echo "$@: the moved cell's gates are not listed"; exit 1; }
	@grep "FAIL placements" $(MASK_SELFTEST)/moved.log || { echo "$@: the moved cell's placement is not reported"; exit 1; }

	@echo "$@: added M3 wire"
	@$(MASK_COMPARE) -rd before=$(MASK_BEFORE) -rd after=$(MASK_SELFTEST)/wire.gds -rd out=$(MASK_SELFTEST)/wire.txt \
	  > $(MASK_SELFTEST)/wire.log 2>&1 || { tail -20 $(MASK_SELFTEST)/wire.log; echo "$@: the added M3 wire failed"; exit 1; }
	@cat $(MASK_SELFTEST)/wire.txt
	@test "$$(tail -n +2 $(MASK_SELFTEST)/wire.txt | cut -f 2)" = "30/0" || { echo "$@: the added M3 wire is not listed as M3 alone"; exit 1; }
	@echo "$@: PASS"
