# Primitive distributor build

SHELL := /bin/bash
.DEFAULT_GOAL := help
THREADS ?= 8

# Load stage rules
include $(wildcard tools/*.mk)
include $(wildcard flow/flow.mk tb/bench.mk model/model.mk eco/eco.mk fast/fast.mk compact/compact.mk compact-fast/compact_fast.mk compact-lp/compact_lp.mk compact-lp/trace.mk eco/revision3/revision3.mk flow/check/mask_list.mk tests/formal/formal.mk flow/check/sync_rules.mk)

SIGNOFF_CONFIG := signoff/primdist.toml
ECO_CONFIG := signoff/primdist-eco.toml
FAST_CONFIG := signoff/primdist-fast.toml
FAST_ECO_CONFIG := signoff/primdist-fast-eco.toml
COMPACT_CONFIG := signoff/primdist-compact.toml
COMPACT_FAST_CONFIG := signoff/primdist-compact-fast.toml
COMPACT_LP_CONFIG := signoff/primdist-compact-lp.toml

.PHONY: help ci check-function check-function-eco check-early signoff signoff-base signoff-eco
.PHONY: check-function-fast check-early-fast signoff-fast check-function-fast-eco signoff-fast-eco ci-mask-selftest
.PHONY: signoff-scripts signoff-scripts-eco readme-picture eco-picture
.PHONY: check-early-compact signoff-compact check-early-compact-fast signoff-compact-fast check-early-compact-lp signoff-compact-lp
.PHONY: check-function-compact-lp

help:
	@echo "targets: bench bench-eco model synth floorplan place picture equiv check-targets ci"
	@echo "         eco-src eco-synth eco-patch eco-layout eco-check handoff signoff"

# Chain the stages on their databases
$(PNR_DIR)/stamps/floorplan.sum: $(PNR_NETLIST)
$(PNR_DIR)/stamps/place.sum: $(PNR_DIR)/2_floorplan.odb
$(PNR_DIR)/stamps/report.sum: $(PNR_DIR)/3_place.odb

# Run what CI runs
ci: check-function check-function-eco place equiv check-early check-targets \
	check-function-fast fast-place check-early-fast check-targets-fast check-function-fast-eco ci-mask-selftest \
	compact-src compact-place check-early-compact check-targets-compact \
	compact-fast-src compact-fast-place check-early-compact-fast check-targets-compact-fast \
	compact-lp-src compact-lp-place check-early-compact-lp check-targets-compact-lp check-function-compact-lp \
	check-scan-tie

check-function: views
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage --out build/signoff/ci-function -j $(THREADS)

# The run-retirement revision's function checks, on the patched copy
check-function-eco: views eco-src
	signoff run $(ECO_CONFIG) --only lock,design,bench,mutants,coverage --out build/signoff/ci-function-eco -j $(THREADS)

# The 1.125 GHz grade's function checks, on its patched copy
check-function-fast: views fast-src
	signoff run $(FAST_CONFIG) --only lock,design,bench --out build/signoff/ci-function-fast -j 4

# Revision 3's function checks, on its patched copy of the grade
check-function-fast-eco: views fast-eco-src
	signoff run $(FAST_ECO_CONFIG) --only lock,design,bench --out build/signoff/ci-function-fast-eco -j 4

# The power recovery's function checks, on the compact's sources with its own patch
check-function-compact-lp: views compact-lp-src
	signoff run $(COMPACT_LP_CONFIG) --only lock,design,bench --out build/signoff/ci-function-compact-lp -j 4

# The mask list's self-test on a small layout of the kit's cells
ci-mask-selftest:
	@mkdir -p build/mask-sample
	$(KLAYOUT) -zz -rd cells_gds=$(PLATFORM_DIR)/gds/asap7sc7p5t_28_R_220121a.gds \
	  -rd out_gds=build/mask-sample/sample.gds -r flow/check/mask_sample.py
	$(MAKE) mask-list-selftest MASK_BEFORE=build/mask-sample/sample.gds MASK_DIR=build/mask-sample

check-early: place
	signoff run $(SIGNOFF_CONFIG) --early $(PNR_DIR)/3_place.def --out build/signoff/ci-early -j $(THREADS)

check-early-fast: fast-place
	signoff run $(FAST_CONFIG) --early $(FAST_PNR_DIR)/3_place.def --out build/signoff/ci-early-fast -j 4

check-early-compact: compact-place
	signoff run $(COMPACT_CONFIG) --early $(COMPACT_PNR_DIR)/3_place.def --out build/signoff/ci-early-compact -j 4

check-early-compact-fast: compact-fast-place
	signoff run $(COMPACT_FAST_CONFIG) --early $(COMPACT_FAST_PNR_DIR)/3_place.def --out build/signoff/ci-early-compact-fast -j 4

check-early-compact-lp: compact-lp-place
	signoff run $(COMPACT_LP_CONFIG) --early $(COMPACT_LP_PNR_DIR)/3_place.def --out build/signoff/ci-early-compact-lp -j 4

# Rebuild both revisions, the speed grade, its revision 3, the compact
# derivative, its speed grade and its power recovery to GDS, sign each off,
# then run the project's own checks on all seven. One sign-off run at a
# time, since each takes most of the memory.
signoff: final views eco-synth eco-layout fast-gds fast-eco-synth fast-eco-layout fast-eco-gds compact-gds \
	  compact-fast-gds compact-lp-gds
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS); base=$$?; \
	signoff run $(ECO_CONFIG) -j $(THREADS); eco=$$?; \
	signoff run $(FAST_CONFIG) -j $(THREADS); fast=$$?; \
	signoff run $(FAST_ECO_CONFIG) -j $(THREADS); fast_eco=$$?; \
	signoff run $(COMPACT_CONFIG) -j $(THREADS); compact=$$?; \
	signoff run $(COMPACT_FAST_CONFIG) -j $(THREADS); compact_fast=$$?; \
	signoff run $(COMPACT_LP_CONFIG) -j $(THREADS); compact_lp=$$?; \
	$(MAKE) signoff-scripts signoff-scripts-eco signoff-scripts-fast signoff-scripts-fast-eco \
	  signoff-scripts-compact signoff-scripts-compact-fast signoff-scripts-compact-lp \
	  proof-release-middle proof-release-middle-selftest || exit 1; \
	[ $$base -eq 0 ] && [ $$eco -eq 0 ] && [ $$fast -eq 0 ] && [ $$fast_eco -eq 0 ] && [ $$compact -eq 0 ] && \
	  [ $$compact_fast -eq 0 ] && [ $$compact_lp -eq 0 ]

signoff-compact-lp: compact-lp-gds views
	signoff run $(COMPACT_LP_CONFIG) -j $(THREADS); status=$$?; $(MAKE) signoff-scripts-compact-lp && exit $$status

signoff-compact-fast: compact-fast-gds views
	signoff run $(COMPACT_FAST_CONFIG) -j $(THREADS); status=$$?; $(MAKE) signoff-scripts-compact-fast && exit $$status

signoff-compact: compact-gds views
	signoff run $(COMPACT_CONFIG) -j $(THREADS); status=$$?; $(MAKE) signoff-scripts-compact && exit $$status

signoff-fast-eco: fast-gds fast-eco-synth fast-eco-layout fast-eco-gds views
	signoff run $(FAST_ECO_CONFIG) -j $(THREADS); status=$$?; $(MAKE) signoff-scripts-fast-eco && exit $$status

signoff-fast: fast-gds views
	signoff run $(FAST_CONFIG) -j $(THREADS); status=$$?; $(MAKE) signoff-scripts-fast && exit $$status

signoff-base: final views
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS); status=$$?; $(MAKE) signoff-scripts && exit $$status

signoff-eco: final views eco-synth eco-layout
	signoff run $(ECO_CONFIG) -j $(THREADS); status=$$?; $(MAKE) signoff-scripts-eco && exit $$status

signoff-scripts: synth-check check-targets check-final check-final-selftest xcheck xcheck-fault
	$(MAKE) scan-sim scan-sim-cut FLOW_NETLIST=$(PNR_DIR)/6_final.v
	cat $(PNR_REPORTS)/6_final_clocks.txt

# The revision: ECO reports and their spoiled copies, scan shift through every
# chain, the final netlist against the patched RTL, and the four-state check
signoff-scripts-eco: eco-src eco-layout eco-check eco-check-selftest eco-scan-sim
	$(MAKE) eco-equiv-logic ECO_NETLIST=$(ECO_PNR_DIR)/7_eco.v ECO_EQUIV_DIR=build/eco/equiv-final
	$(MAKE) xcheck xcheck-fault RTL_FILES="$(ECO_RTL_FILES)" XCHECK_DIR=build/eco/xcheck

# Shrink the final layout picture for the README (needs ImageMagick)
readme-picture: $(PNR_REPORTS)/6_final.png
	convert $< -resize 600x -colors 64 doc/images/layout.png

# The run-retirement ECO drawn on its base: new cells by kind, and the group
# each belongs to
eco-picture: doc/images/eco.png

$(ECO_REPORTS)/7_eco.png: $(ECO_PNR_DIR)/7_eco.def $(PNR_DIR)/6_final.def flow/primdist/eco_picture.tcl $(PICTURE_SCRIPTS)
	PNR_DEF=$(ECO_PNR_DIR)/7_eco.def ECO_BASE_DEF=$(PNR_DIR)/6_final.def PNR_IMAGE=$@ \
	  $(OPENROAD) -threads $(PNR_THREADS) -no_splash -exit flow/primdist/eco_picture.tcl

doc/images/eco.png: $(ECO_REPORTS)/7_eco.png
	cp $< $@
