# Revision 3 of the speed grade: the grade's patched sources with its own patches

REVISION3_DIR     ?= build/fast-eco
REVISION3_SRC     := $(REVISION3_DIR)/src
REVISION3_PATCHES := $(sort $(wildcard eco/revision3/*.patch))
REVISION3_DESIGN  := eco/revision3/design.json

.PHONY: fast-eco-src bench-fast-eco

fast-eco-src: $(REVISION3_SRC)/applied.sum

# Copy the grade's patched sources and apply the patches of eco/revision3 in
# name order. The copy is redone whenever a source or a patch changes its content.
$(REVISION3_SRC)/applied.sum: fast-src FORCE
	@mkdir -p $(REVISION3_SRC)
	@md5sum $(FAST_SRC)/applied.sum $(FAST_SRC)/rtl/*.sv $(FAST_SRC)/tb/*.sv $(REVISION3_PATCHES) /dev/null > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else \
	  echo "revision 3: applying $(notdir $(REVISION3_PATCHES)) to a copy of the grade's sources"; \
	  rm -rf $(REVISION3_SRC)/rtl $(REVISION3_SRC)/tb $(REVISION3_SRC)/models; \
	  cp -r $(FAST_SRC)/rtl $(FAST_SRC)/tb $(FAST_SRC)/models $(REVISION3_SRC)/; \
	  for patch in $(REVISION3_PATCHES); do \
	    patch -s -p1 -d $(REVISION3_SRC) < $$patch || { rm -f $@.new; exit 1; }; \
	  done; \
	  mv -f $@.new $@; \
	fi

# Run revision 3's bench on its patched copies at the grade's clock
bench-fast-eco: fast-eco-src
	$(MAKE) bench BENCH_DESIGN=$(REVISION3_DESIGN) BENCH_DIR=build/bench-fast-eco BENCH_PERIOD=+period_ns=0.88889

# Picture of revision 3's layout with the spares that the change used
.PHONY: fast-eco-picture

fast-eco-picture: doc/images/fast_eco_spares.png

build/fast-eco/pnr/reports/8_metal_spares.png: build/fast-eco/pnr/8_metal.def build/fast-eco/pnr/spares_used.txt \
	  flow/primdist-fast/spares_picture.tcl $(PICTURE_SCRIPTS)
	PNR_DEF=build/fast-eco/pnr/8_metal.def SPARES_USED=build/fast-eco/pnr/spares_used.txt PNR_IMAGE=$@ \
	  $(OPENROAD) -threads $(PNR_THREADS) -no_splash -exit flow/primdist-fast/spares_picture.tcl

doc/images/fast_eco_spares.png: build/fast-eco/pnr/reports/8_metal_spares.png
	convert $< -resize 700x -colors 64 $@

# Revision 3's DEF, netlist and GDS must hold the same instances, the
# orphaned low tie of ID bit 8 included, at the DEF's places
.PHONY: fast-eco-same-instances

fast-eco-same-instances: build/fast-eco/pnr/8_metal.def build/fast-eco/pnr/8_metal.v build/fast-eco/pnr/8_metal.gds \
	  flow/check/same_instances.py
	python3 flow/check/same_instances.py --def build/fast-eco/pnr/8_metal.def \
	  --netlist build/fast-eco/pnr/8_metal.v --gds build/fast-eco/pnr/8_metal.gds \
	  --lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	  $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	  $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
