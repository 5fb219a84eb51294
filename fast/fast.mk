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

# Pictures of the grade's final layout and of its drop at sign-off
# The drop map reads the supply pins' voltages of the last whole sign-off run.
FAST_SIGNOFF_IR ?= build/signoff/primdist-fast/ir

.PHONY: fast-picture fast-drop-map

fast-picture: doc/images/fast_layout.png
fast-drop-map: doc/images/fast_drop.png

build/fast/pnr/reports/7_eco.png: build/fast/pnr/7_eco.def build/fast/pnr/2_floorplan.def flow/primdist/picture.tcl \
	  $(PICTURE_SCRIPTS)
	PNR_DEF=build/fast/pnr/7_eco.def PNR_REGIONS_DEF=build/fast/pnr/2_floorplan.def PNR_IMAGE=$@ \
	  $(OPENROAD) -threads $(PNR_THREADS) -no_splash -exit flow/primdist/picture.tcl

doc/images/fast_layout.png: build/fast/pnr/reports/7_eco.png
	convert $< -resize 600x -colors 64 $@

doc/images/fast_drop.png: $(FAST_SIGNOFF_IR)/VDD.voltage.csv $(FAST_SIGNOFF_IR)/VSS.voltage.csv flow/drop_map.py
	python3 flow/drop_map.py --vdd $(FAST_SIGNOFF_IR)/VDD.voltage.csv --vss $(FAST_SIGNOFF_IR)/VSS.voltage.csv \
	  --width 199.152 --height 99.900 --out $@

# Picture of the grade's spare islands on its final layout
.PHONY: fast-spares-picture

fast-spares-picture: doc/images/fast_spares.png

build/fast/pnr/reports/7_eco_spares.png: build/fast/pnr/7_eco.def flow/primdist-fast/spares_picture.tcl $(PICTURE_SCRIPTS)
	PNR_DEF=build/fast/pnr/7_eco.def PNR_IMAGE=$@ \
	  $(OPENROAD) -threads $(PNR_THREADS) -no_splash -exit flow/primdist-fast/spares_picture.tcl

doc/images/fast_spares.png: build/fast/pnr/reports/7_eco_spares.png
	convert $< -resize 700x -colors 64 $@
