# Four-state control check in the simulator

XCHECK_DIR ?= build/xcheck
XCHECK_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
XCHECK_RUN = poppy sim --top xcheck_tb -nospecify

.PHONY: xcheck xcheck-fault

# Run the check, which must end in XCHECK PASS
xcheck:
	@mkdir -p $(XCHECK_DIR)
	$(XCHECK_RUN) $(RTL_FILES) models/fakeregfile_128x64.v models/asap7_ties.v $(XCHECK_CELLS) tests/xcheck/xcheck_tb.sv \
	  > $(XCHECK_DIR)/xcheck.log 2>&1; status=$$?; tail -4 $(XCHECK_DIR)/xcheck.log; \
	  [ $$status -eq 0 ] && tail -1 $(XCHECK_DIR)/xcheck.log | grep -qx "XCHECK PASS"

# Take the reset off the work credit counters in a copy, which the check must catch
xcheck-fault:
	@rm -rf $(XCHECK_DIR)/fault && mkdir -p $(XCHECK_DIR)/fault
	@cp $(RTL_FILES) $(XCHECK_DIR)/fault/
	@grep -q "credits <= 4'd0;" $(XCHECK_DIR)/fault/work_fifo.sv
	@sed -i "/credits <= 4'd0;/d" $(XCHECK_DIR)/fault/work_fifo.sv
	@if $(XCHECK_RUN) $(addprefix $(XCHECK_DIR)/fault/,$(notdir $(RTL_FILES))) models/fakeregfile_128x64.v models/asap7_ties.v \
	  $(XCHECK_CELLS) tests/xcheck/xcheck_tb.sv > $(XCHECK_DIR)/fault.log 2>&1 \
	  && tail -1 $(XCHECK_DIR)/fault.log | grep -qx "XCHECK PASS"; then \
	  echo "four-state check passed a design without a credit reset"; exit 1; fi
	@grep -q "is unknown" $(XCHECK_DIR)/fault.log || { tail -3 $(XCHECK_DIR)/fault.log; echo "fault run failed for another reason"; exit 1; }
	@grep "is unknown" $(XCHECK_DIR)/fault.log | head -3
	@echo "four-state check failed on the unreset credit counter, as it must"
