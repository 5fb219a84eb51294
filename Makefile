# Primitive distributor build

SHELL := /bin/bash
.DEFAULT_GOAL := help
THREADS ?= 8

# Load stage rules
include $(wildcard tools/*.mk)
include $(wildcard flow/flow.mk tb/bench.mk model/model.mk eco/eco.mk)

SIGNOFF_CONFIG := signoff/primdist.toml

.PHONY: help ci check-function check-early signoff signoff-scripts readme-picture

help:
	@echo "targets: bench model synth floorplan place picture equiv check-targets ci signoff"

# Chain the stages on their databases
$(PNR_DIR)/stamps/floorplan.sum: $(PNR_NETLIST)
$(PNR_DIR)/stamps/place.sum: $(PNR_DIR)/2_floorplan.odb
$(PNR_DIR)/stamps/report.sum: $(PNR_DIR)/3_place.odb

# Run what CI runs
ci: check-function place equiv check-early check-targets

check-function: views
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage --out build/signoff/ci-function -j $(THREADS)

check-early: place
	signoff run $(SIGNOFF_CONFIG) --early $(PNR_DIR)/3_place.def --out build/signoff/ci-early -j $(THREADS)

# Rebuild every level to GDS, sign off, then run the project's own checks
signoff: final views
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS); status=$$?; $(MAKE) signoff-scripts && exit $$status

signoff-scripts: synth-check check-targets check-final check-final-selftest xcheck xcheck-fault
	$(MAKE) scan-sim scan-sim-cut FLOW_NETLIST=$(PNR_DIR)/6_final.v
	cat $(PNR_REPORTS)/6_final_clocks.txt

# Shrink the final layout picture for the README (needs ImageMagick)
readme-picture: $(PNR_REPORTS)/6_final.png
	convert $< -resize 600x -colors 64 doc/images/layout.png
