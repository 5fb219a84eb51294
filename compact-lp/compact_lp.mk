# Power recovery of the compact derivative: the compact's sources with the level's patch

COMPACT_LP_DIR     ?= build/compact-lp
COMPACT_LP_SRC     := $(COMPACT_LP_DIR)/src
COMPACT_LP_PATCHED := $(COMPACT_LP_DIR)/patched
COMPACT_LP_DESIGN  := compact-lp/design.json
COMPACT_LP_PATCHES := $(sort $(wildcard compact-lp/*.patch))

COMPACT_LP_COMPARED ?= $(COMPACT_LP_SRC)

.PHONY: compact-lp-src compact-lp-src-compare compact-lp-src-selftest bench-compact-lp

compact-lp-src: $(COMPACT_LP_PATCHED)/applied.sum compact-lp-src-compare compact-lp-src-selftest

# Copy the compact's sources
$(COMPACT_LP_SRC)/copied.sum: compact-src FORCE
	@mkdir -p $(COMPACT_LP_SRC)
	@md5sum $(COMPACT_SRC)/copied.sum $(COMPACT_SRC)/rtl/* $(COMPACT_SRC)/tb/* $(COMPACT_SRC)/models/* > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else \
	  echo "compact-lp: copying the compact's sources"; \
	  rm -rf $(COMPACT_LP_SRC)/rtl $(COMPACT_LP_SRC)/tb $(COMPACT_LP_SRC)/models; \
	  cp -r $(COMPACT_SRC)/rtl $(COMPACT_SRC)/tb $(COMPACT_SRC)/models $(COMPACT_LP_SRC)/; \
	  mv -f $@.new $@; \
	fi

# Apply the level's own patches to a second copy, in name order
# The bench and models stay as copied.
$(COMPACT_LP_PATCHED)/applied.sum: $(COMPACT_LP_SRC)/copied.sum $(COMPACT_LP_PATCHES)
	@mkdir -p $(COMPACT_LP_PATCHED)
	@md5sum $(COMPACT_LP_SRC)/copied.sum $(COMPACT_LP_PATCHES) > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else \
	  echo "compact-lp: applying $(COMPACT_LP_PATCHES)"; \
	  rm -rf $(COMPACT_LP_PATCHED)/rtl $(COMPACT_LP_PATCHED)/tb $(COMPACT_LP_PATCHED)/models; \
	  cp -r $(COMPACT_LP_SRC)/rtl $(COMPACT_LP_SRC)/tb $(COMPACT_LP_SRC)/models $(COMPACT_LP_PATCHED)/; \
	  for patch in $(COMPACT_LP_PATCHES); do \
	    patch -s -p1 -d $(COMPACT_LP_PATCHED) < $$patch || { rm -f $@.new; exit 1; }; \
	  done; \
	  mv -f $@.new $@; \
	fi

# Compare the level's sources before its patch with the compact's, byte for byte
# The compact's bench runs then apply. Every file of the design description
# and of the bench must be one of the patched copies, and the bench files
# must equal the copies.
compact-lp-src-compare: $(COMPACT_LP_SRC)/copied.sum $(COMPACT_LP_PATCHED)/applied.sum
	@echo "compact-lp: comparing $(COMPACT_LP_COMPARED) with $(COMPACT_SRC)"
	diff -r $(COMPACT_SRC)/rtl $(COMPACT_LP_COMPARED)/rtl
	diff -r $(COMPACT_SRC)/tb $(COMPACT_LP_COMPARED)/tb
	diff -r $(COMPACT_SRC)/models $(COMPACT_LP_COMPARED)/models
	diff -r $(COMPACT_LP_COMPARED)/tb $(COMPACT_LP_PATCHED)/tb
	diff -r $(COMPACT_LP_COMPARED)/models $(COMPACT_LP_PATCHED)/models
	@python3 -c 'import json, sys; \
	  d = json.load(open("$(COMPACT_LP_DESIGN)")); g = json.load(open("$(COMPACT_DESIGN)")); \
	  mine = d["files"] + d["bench"]["files"] + [d["model"]]; \
	  theirs = g["files"] + g["bench"]["files"] + [g["model"]]; \
	  bad = [f for f in mine if not f.startswith("$(COMPACT_LP_PATCHED)/")]; \
	  renamed = [f.replace("$(COMPACT_LP_PATCHED)/", "$(COMPACT_SRC)/") for f in mine]; \
	  sys.exit("compact-lp: files outside the patched copy: %s" % bad if bad else \
	    "compact-lp: the file lists differ from the compact'"'"'s" if renamed != theirs or d["bench"]["plusargs"] != g["bench"]["plusargs"] else 0)'
	@echo "compact-lp: sources before the patch, file lists and bench runs equal the compact's"

# The comparison must fail on a copy with one character changed in the
# register block
compact-lp-src-selftest: $(COMPACT_LP_SRC)/copied.sum
	@rm -rf $(COMPACT_LP_DIR)/compare-selftest
	@mkdir -p $(COMPACT_LP_DIR)/compare-selftest
	cp -r $(COMPACT_LP_SRC)/rtl $(COMPACT_LP_SRC)/tb $(COMPACT_LP_SRC)/models $(COMPACT_LP_DIR)/compare-selftest/
	sed -i '0,/1'"'"'b0/s//1'"'"'b1/' $(COMPACT_LP_DIR)/compare-selftest/rtl/regs.sv
	@if $(MAKE) --no-print-directory compact-lp-src-compare COMPACT_LP_COMPARED=$(COMPACT_LP_DIR)/compare-selftest; then \
	  echo "compact-lp: the comparison passed a changed copy"; exit 1; fi
	@echo "compact-lp: the comparison failed on the changed copy, as it must"

# Run the bench on the patched copies at the compact's clock
bench-compact-lp: compact-lp-src
	$(MAKE) bench BENCH_DESIGN=$(COMPACT_LP_DESIGN) BENCH_DIR=build/bench-compact-lp BENCH_PERIOD=+period_ns=1.06667

# Draw the cells' power by region beside the compact's, from both levels'
# sign-off runs
.PHONY: compact-lp-power-map

compact-lp-power-map: doc/images/compact_lp_power.png

doc/images/compact_lp_power.png: build/signoff/primdist-compact/power/instances.tsv \
	  build/signoff/primdist-compact-lp/power/instances.tsv flow/power/power_map.py
	python3 flow/power/power_map.py --signoff build/signoff/primdist-compact \
	  --signoff build/signoff/primdist-compact-lp --out $@
