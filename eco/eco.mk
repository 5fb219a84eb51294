# Run-retirement revision: patched copies of the base sources

ECO_DIR     ?= build/eco
ECO_SRC     := $(ECO_DIR)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_DESIGN  := eco/design.json

.PHONY: eco-src

eco-src: $(ECO_SRC)/applied.sum

# Copy the base sources and apply every patch of eco/ in name order. The copy
# is redone whenever a source or a patch changes its content.
$(ECO_SRC)/applied.sum: FORCE
	@mkdir -p $(ECO_SRC)
	@md5sum rtl/*.sv tb/*.sv models/*.v $(ECO_PATCHES) > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else \
	  echo "eco: applying $(notdir $(ECO_PATCHES)) to a copy of the base sources"; \
	  rm -rf $(ECO_SRC)/rtl $(ECO_SRC)/tb $(ECO_SRC)/models; \
	  cp -r rtl tb models $(ECO_SRC)/; \
	  for patch in $(ECO_PATCHES); do \
	    patch -s -p1 -d $(ECO_SRC) < $$patch || { rm -f $@.new; exit 1; }; \
	  done; \
	  mv -f $@.new $@; \
	fi
