# Revision 3 of the speed grade: its own checks with eqcheck, laypnr and Verilator

REVISION3_EQUIV_DIR  ?= build/fast-eco/equiv-final
REVISION3_XCHECK_DIR ?= build/fast-eco/xcheck
REVISION3_SCAN_DIR   ?= build/fast-eco/scan
REVISION3_USED       := $(REVISION3_PNR_DIR)/spares_used.txt

.PHONY: signoff-scripts-fast-eco fast-eco-equiv-final fast-eco-scan-sim fast-eco-xcheck fast-eco-vt-share
.PHONY: fast-eco-spares fast-eco-masks fast-eco-masks-selftest

# Run revision 3's own checks on its patched layout
signoff-scripts-fast-eco: fast-eco-equiv-final fast-eco-scan-sim fast-eco-xcheck fast-eco-vt-share \
	  fast-eco-spares fast-eco-masks fast-eco-masks-selftest fast-eco-same-instances

# Prove the patched netlist equal to revision 3's RTL, guided by its synthesis stages
fast-eco-equiv-final: fast-eco-src $(REVISION3_PNR_DIR)/8_metal.v
	@test -d $(REVISION3_SYNTH_DIR)/stages || { echo "fast-eco-equiv-final: FAIL no stages in $(REVISION3_SYNTH_DIR)"; exit 1; }
	SYNTH=$(SYNTH) EQCHECK=$(EQCHECK) SYNTH_LIBS="$(SYNTH_LIBS)" SYNTH_FILES="$(REVISION3_RTL_FILES)" \
	  SYNTH_INCLUDES="" ORQ_DEPTH=$(ORQ_DEPTH) STAGES=$(REVISION3_SYNTH_DIR)/stages THREADS=$(SYNTH_THREADS) \
	  tools/equiv.sh $(REVISION3_PNR_DIR)/8_metal.v $(REVISION3_EQUIV_DIR)

# Shift through every chain of the patched netlist, and cut one chain
fast-eco-scan-sim: $(REVISION3_PNR_DIR)/8_metal.v
	$(MAKE) scan-sim scan-sim-cut FLOW_NETLIST=$(REVISION3_PNR_DIR)/8_metal.v SCAN_CHAINS=$(FAST_CHAINS) \
	  SCAN_DIR=$(REVISION3_SCAN_DIR)

# Run the four-state check on revision 3's RTL
fast-eco-xcheck: fast-eco-src
	$(MAKE) xcheck xcheck-fault RTL_FILES="$(REVISION3_RTL_FILES)" XCHECK_DIR=$(REVISION3_XCHECK_DIR)

# Count the SLVT share of the patched layout
fast-eco-vt-share: $(REVISION3_PNR_DIR)/8_metal.def flow/vt_share.py
	python3 flow/vt_share.py $< > $(REVISION3_REPORTS)/8_metal_vt_share.txt; status=$$?; \
	  cat $(REVISION3_REPORTS)/8_metal_vt_share.txt; exit $$status

# Check the spares on the patched layout: those that the change used, and the rest
$(REVISION3_USED): $(REVISION3_PNR_DIR)/edits.txt
	grep -v '^#' $< | grep -o 'spare_[0-9]*_[a-z0-9]*_[0-9]*' | sort -u > $@

fast-eco-spares: $(REVISION3_USED) $(REVISION3_PNR_DIR)/8_metal.def
	$(MAKE) fast-spares SPARES_DEF=$(REVISION3_PNR_DIR)/8_metal.def SPARES_REPORT=$(REVISION3_REPORTS)/8_metal_spares.txt \
	  SPARES_USED=$(REVISION3_USED) SPARES_REVISION=$(REVISION3_VALUE)

# List the masks that revision 3 needs, from the two GDS files, and see the
# comparison fail on a moved cell
fast-eco-masks: $(FAST_PNR_DIR)/7_eco.gds $(REVISION3_PNR_DIR)/8_metal.gds
	$(MAKE) mask-list MASK_BEFORE=$(FAST_PNR_DIR)/7_eco.gds MASK_AFTER=$(REVISION3_PNR_DIR)/8_metal.gds \
	  MASK_DIR=$(REVISION3_PNR_DIR)/masks

fast-eco-masks-selftest: $(FAST_PNR_DIR)/7_eco.gds
	$(MAKE) mask-list-selftest MASK_BEFORE=$(FAST_PNR_DIR)/7_eco.gds MASK_DIR=$(REVISION3_PNR_DIR)/masks
