# Compact derivative: the grade's patched sources in a rectangular tile

COMPACT_DIR    ?= build/compact
COMPACT_SRC    := $(COMPACT_DIR)/src
COMPACT_DESIGN := compact/design.json

COMPACT_COMPARED ?= $(COMPACT_SRC)

.PHONY: compact-src compact-src-compare compact-src-selftest bench-compact

compact-src: $(COMPACT_SRC)/copied.sum compact-src-compare compact-src-selftest

# Copy the grade's patched sources. The derivative has no patch of its own.
$(COMPACT_SRC)/copied.sum: fast-src FORCE
	@mkdir -p $(COMPACT_SRC)
	@md5sum $(FAST_SRC)/applied.sum $(FAST_SRC)/rtl/* $(FAST_SRC)/tb/* $(FAST_SRC)/models/* > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else \
	  echo "compact: copying the grade's sources"; \
	  rm -rf $(COMPACT_SRC)/rtl $(COMPACT_SRC)/tb $(COMPACT_SRC)/models; \
	  cp -r $(FAST_SRC)/rtl $(FAST_SRC)/tb $(FAST_SRC)/models $(COMPACT_SRC)/; \
	  mv -f $@.new $@; \
	fi

# Compare the derivative's sources with the grade's, byte for byte
# The grade's bench runs then cover the derivative's RTL. Every file of the
# design description and of the bench must be one of the copies.
compact-src-compare: $(COMPACT_SRC)/copied.sum
	@echo "compact: comparing $(COMPACT_COMPARED) with $(FAST_SRC)"
	diff -r $(FAST_SRC)/rtl $(COMPACT_COMPARED)/rtl
	diff -r $(FAST_SRC)/tb $(COMPACT_COMPARED)/tb
	diff -r $(FAST_SRC)/models $(COMPACT_COMPARED)/models
	@python3 -c 'import json, sys; \
	  d = json.load(open("$(COMPACT_DESIGN)")); g = json.load(open("$(FAST_DESIGN)")); \
	  mine = d["files"] + d["bench"]["files"] + [d["model"]]; \
	  theirs = g["files"] + g["bench"]["files"] + [g["model"]]; \
	  bad = [f for f in mine if not f.startswith("$(COMPACT_SRC)/")]; \
	  renamed = [f.replace("$(COMPACT_SRC)/", "$(FAST_SRC)/") for f in mine]; \
	  sys.exit("compact: files outside the copy: %s" % bad if bad else \
	    "compact: the file lists differ from the grade'"'"'s" if renamed != theirs or d["bench"]["plusargs"] != g["bench"]["plusargs"] else 0)'
	@echo "compact: sources, file lists and bench runs equal the grade's"

# The comparison must fail on a copy with one character changed in the
# register block
compact-src-selftest: $(COMPACT_SRC)/copied.sum
	@rm -rf $(COMPACT_DIR)/compare-selftest
	@mkdir -p $(COMPACT_DIR)/compare-selftest
	cp -r $(COMPACT_SRC)/rtl $(COMPACT_SRC)/tb $(COMPACT_SRC)/models $(COMPACT_DIR)/compare-selftest/
	sed -i '0,/1'"'"'b0/s//1'"'"'b1/' $(COMPACT_DIR)/compare-selftest/rtl/regs.sv
	@if $(MAKE) --no-print-directory compact-src-compare COMPACT_COMPARED=$(COMPACT_DIR)/compare-selftest; then \
	  echo "compact: the comparison passed a changed copy"; exit 1; fi
	@echo "compact: the comparison failed on the changed copy, as it must"

# Run the bench on the copies at the base's clock
bench-compact: compact-src
	$(MAKE) bench BENCH_DESIGN=$(COMPACT_DESIGN) BENCH_DIR=build/bench-compact BENCH_PERIOD=+period_ns=1.06667
