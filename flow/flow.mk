# Layout flow settings

ifndef LAYOUT_FLOW_MK
LAYOUT_FLOW_MK := 1

DESIGN          ?= primdist
PLATFORM_DIR    ?= $(FLOW_HOME)/platforms/asap7
PNR_DIR         ?= build/pnr
PNR_REPORTS     ?= $(PNR_DIR)/reports
PNR_NETLIST     ?= build/synth/primdist.v
PNR_FUNC_SDC    ?= constraints/func.sdc
PNR_SHIFT_SDC   ?= constraints/shift.sdc
PNR_SCAN_DIR    ?= flow/scan
PNR_THREADS     ?= 8
PNR_DETAILED_PLACE ?= 1
OPENROAD        ?= openroad

export PLATFORM_DIR PNR_DIR PNR_REPORTS PNR_NETLIST PNR_FUNC_SDC PNR_SHIFT_SDC
export PNR_SCAN_DIR PNR_THREADS PNR_DETAILED_PLACE

LAYOUT_SCRIPTS  := flow/primdist/setup.tcl flow/primdist/pins.txt $(wildcard flow/lib/*.tcl)

# Rewrite a stamp only when the sums of its inputs change, so that a new
# checkout with new dates redoes nothing.
define content_stamp
	@mkdir -p $(dir $@)
	@{ echo "$(1)"; md5sum $(2); } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "inputs of $(notdir $(basename $@)) changed"; fi
endef

endif
