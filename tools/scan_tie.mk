# Scan output check of each level's RTL in the four-state simulator
# (tests/scan/scan_tie_tb.sv): with no chains before layout, every scan_out
# bit reads 0 in functional use and in scan shift

SCAN_TIE_DIR ?= build/scan-tie
SCAN_TIE_RUN = poppy sim --top scan_tie_tb -nospecify
SCAN_TIE_MODELS = models/fakeregfile_128x64.v models/asap7_ties.v $(XCHECK_CELLS)

.PHONY: scan-tie scan-tie-fault check-scan-tie

# One level's RTL (RTL_FILES), which must end in SCAN TIE PASS
scan-tie:
	@mkdir -p $(SCAN_TIE_DIR)
	@$(SCAN_TIE_RUN) $(RTL_FILES) $(SCAN_TIE_MODELS) tests/scan/scan_tie_tb.sv \
	  > $(SCAN_TIE_DIR)/scan_tie.log 2>&1; status=$$?; tail -2 $(SCAN_TIE_DIR)/scan_tie.log; \
	  [ $$status -eq 0 ] && tail -1 $(SCAN_TIE_DIR)/scan_tie.log | grep -qx "SCAN TIE PASS"

# A copy whose scan outputs are tied to 1, on which the check must fail
scan-tie-fault:
	@rm -rf $(SCAN_TIE_DIR)/fault && mkdir -p $(SCAN_TIE_DIR)/fault
	@cp $(RTL_FILES) $(SCAN_TIE_DIR)/fault/
	@grep -q "assign scan_out = 16'd0;" $(SCAN_TIE_DIR)/fault/primdist.sv
	@sed -i "s/assign scan_out = 16'd0;/assign scan_out = 16'd1;/" $(SCAN_TIE_DIR)/fault/primdist.sv
	@grep -q "assign scan_out = 16'd1;" $(SCAN_TIE_DIR)/fault/primdist.sv
	@if $(SCAN_TIE_RUN) $(addprefix $(SCAN_TIE_DIR)/fault/,$(notdir $(RTL_FILES))) $(SCAN_TIE_MODELS) \
	  tests/scan/scan_tie_tb.sv > $(SCAN_TIE_DIR)/fault.log 2>&1 \
	  && tail -1 $(SCAN_TIE_DIR)/fault.log | grep -qx "SCAN TIE PASS"; then \
	  echo "scan output check passed a design whose scan outputs are tied to 1"; exit 1; fi
	@grep -q "scan_out reads" $(SCAN_TIE_DIR)/fault.log || { tail -3 $(SCAN_TIE_DIR)/fault.log; echo "fault run failed for another reason"; exit 1; }
	@grep "scan_out reads" $(SCAN_TIE_DIR)/fault.log | head -1
	@echo "scan output check failed on scan outputs tied to 1, as it must"

# Every level's RTL, each with its fault run
check-scan-tie: eco-src fast-src fast-eco-src compact-src compact-fast-src compact-lp-src
	@status=0; \
	for entry in "base=$(RTL_FILES)" "eco=$(ECO_RTL_FILES)" "fast=$(FAST_RTL_FILES)" \
	  "fast-eco=$(REVISION3_RTL_FILES)" "compact=$(COMPACT_RTL_FILES)" \
	  "compact-fast=$(COMPACT_FAST_RTL_FILES)" "compact-lp=$(COMPACT_LP_RTL_FILES)"; do \
	  level=$${entry%%=*}; files=$${entry#*=}; \
	  echo "scan tie: $$level"; \
	  [ -n "$$files" ] || { echo "scan tie: FAIL no RTL files for $$level"; status=1; continue; }; \
	  $(MAKE) --no-print-directory scan-tie scan-tie-fault RTL_FILES="$$files" \
	    SCAN_TIE_DIR=$(SCAN_TIE_DIR)/$$level || { echo "scan tie: FAIL on $$level"; status=1; }; \
	done; exit $$status
