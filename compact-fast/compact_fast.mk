# Speed grade of the compact derivative: the grade's patched sources in the compact's tile

COMPACT_FAST_DIR    ?= build/compact-fast
COMPACT_FAST_SRC    := $(COMPACT_FAST_DIR)/src
COMPACT_FAST_DESIGN := compact-fast/design.json

COMPACT_FAST_COMPARED ?= $(COMPACT_FAST_SRC)

.PHONY: compact-fast-src compact-fast-src-compare compact-fast-src-selftest bench-compact-fast

compact-fast-src: $(COMPACT_FAST_SRC)/copied.sum compact-fast-src-compare compact-fast-src-selftest

# Copy the grade's patched sources. The level has no patch of its own.
$(COMPACT_FAST_SRC)/copied.sum: fast-src FORCE
	@mkdir -p $(COMPACT_FAST_SRC)
	@md5sum $(FAST_SRC)/applied.sum $(FAST_SRC)/rtl/* $(FAST_SRC)/tb/* $(FAST_SRC)/models/* > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else \
	  echo "compact-fast: copying the grade's sources"; \
	  rm -rf $(COMPACT_FAST_SRC)/rtl $(COMPACT_FAST_SRC)/tb $(COMPACT_FAST_SRC)/models; \
	  cp -r $(FAST_SRC)/rtl $(FAST_SRC)/tb $(FAST_SRC)/models $(COMPACT_FAST_SRC)/; \
	  mv -f $@.new $@; \
	fi

# Compare the derivative's sources with the grade's, byte for byte
# The grade's bench runs then cover the derivative's RTL. Every file of the
# design description and of the bench must be one of the copies.
compact-fast-src-compare: $(COMPACT_FAST_SRC)/copied.sum
	@echo "compact-fast: comparing $(COMPACT_FAST_COMPARED) with $(FAST_SRC)"
	diff -r $(FAST_SRC)/rtl $(COMPACT_FAST_COMPARED)/rtl
	diff -r $(FAST_SRC)/tb $(COMPACT_FAST_COMPARED)/tb
	diff -r $(FAST_SRC)/models $(COMPACT_FAST_COMPARED)/models
	@python3 -c 'import json, sys; \
	  d = json.load(open("$(COMPACT_FAST_DESIGN)")); g = json.load(open("$(FAST_DESIGN)")); \
	  mine = d["files"] + d["bench"]["files"] + [d["model"]]; \
	  theirs = g["files"] + g["bench"]["files"] + [g["model"]]; \
	  bad = [f for f in mine if not f.startswith("$(COMPACT_FAST_SRC)/")]; \
	  renamed = [f.replace("$(COMPACT_FAST_SRC)/", "$(FAST_SRC)/") for f in mine]; \
	  sys.exit("compact-fast: files outside the copy: %s" % bad if bad else \
	    "compact-fast: the file lists differ from the grade'"'"'s" if renamed != theirs or d["bench"]["plusargs"] != g["bench"]["plusargs"] else 0)'
	@echo "compact-fast: sources, file lists and bench runs equal the grade's"

# The comparison must fail on a copy with one character changed in the
# register block
compact-fast-src-selftest: $(COMPACT_FAST_SRC)/copied.sum
	@rm -rf $(COMPACT_FAST_DIR)/compare-selftest
	@mkdir -p $(COMPACT_FAST_DIR)/compare-selftest
	cp -r $(COMPACT_FAST_SRC)/rtl $(COMPACT_FAST_SRC)/tb $(COMPACT_FAST_SRC)/models $(COMPACT_FAST_DIR)/compare-selftest/
	sed -i '0,/1'"'"'b0/s//1'"'"'b1/' $(COMPACT_FAST_DIR)/compare-selftest/rtl/regs.sv
	@if $(MAKE) --no-print-directory compact-fast-src-compare COMPACT_FAST_COMPARED=$(COMPACT_FAST_DIR)/compare-selftest; then \
	  echo "compact-fast: the comparison passed a changed copy"; exit 1; fi
	@echo "compact-fast: the comparison failed on the changed copy, as it must"

# Run the bench on the copies at the grade's clock
bench-compact-fast: compact-fast-src
	$(MAKE) bench BENCH_DESIGN=$(COMPACT_FAST_DESIGN) BENCH_DIR=build/bench-compact-fast BENCH_PERIOD=+period_ns=0.88889
