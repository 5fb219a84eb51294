# 1.125 GHz speed grade: the revision's patched sources with the grade's patch

FAST_DIR     ?= build/fast
FAST_SRC     := $(FAST_DIR)/src
FAST_PATCHES := $(sort $(wildcard fast/*.patch))
FAST_DESIGN  := fast/design.json

.PHONY: fast-src bench-fast

fast-src: $(FAST_SRC)/applied.sum

# Copy the revision's patched sources and apply every patch of fast/ in name
# order. The copy is redone whenever a source or a patch changes its content.
$(FAST_SRC)/applied.sum: eco-src FORCE
	@mkdir -p $(FAST_SRC)
	@md5sum $(ECO_SRC)/applied.sum $(ECO_SRC)/rtl/*.sv $(ECO_SRC)/tb/*.sv $(FAST_PATCHES) /dev/null > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else \
	  echo "fast: applying $(notdir $(FAST_PATCHES)) to a copy of the revision's sources"; \
	  rm -rf $(FAST_SRC)/rtl $(FAST_SRC)/tb $(FAST_SRC)/models; \
	  cp -r $(ECO_SRC)/rtl $(ECO_SRC)/tb $(ECO_SRC)/models $(FAST_SRC)/; \
	  for patch in $(FAST_PATCHES); do \
	    patch -s -p1 -d $(FAST_SRC) < $$patch || { rm -f $@.new; exit 1; }; \
	  done; \
	  mv -f $@.new $@; \
	fi

# Run the grade's bench on the patched copies at the grade's clock
bench-fast: fast-src
	$(MAKE) bench BENCH_DESIGN=$(FAST_DESIGN) BENCH_DIR=build/bench-fast BENCH_PERIOD=+period_ns=0.88889
