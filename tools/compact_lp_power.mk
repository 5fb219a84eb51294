# Interval power of the compact derivative and its power recovery, with Verilator and laypnr

include flow/flow.mk

POWER_COMPARE_DIR           ?= build/compact-lp/power-compare
POWER_COMPARE_THREADS       ?= 4
POWER_COMPARE_TOOL          := laypnr -threads $(POWER_COMPARE_THREADS) -no_splash -exit
POWER_COMPARE_INTERVALS     ?= idle all_ordered
POWER_COMPARE_IDLE_CYCLES   ?= 2000
POWER_COMPARE_SDC           ?= constraints/func.sdc
POWER_COMPARE_SDC_FILES     := $(wildcard constraints/*.sdc)
POWER_COMPARE_MACRO_MW      ?= 3.0
POWER_COMPARE_MIN_ANNOTATED ?= 95
POWER_COMPARE_TABLE         ?= $(POWER_COMPARE_DIR)/compare.txt
POWER_COMPARE_BENCH         ?= build/compact/src/tb/primdist_model.sv build/compact/src/tb/primdist_tb.sv

# The level before power recovery
POWER_COMPARE_BEFORE_NAME     ?= primdist-compact
POWER_COMPARE_BEFORE_DATABASE ?= build/compact/pnr/6_final.odb
POWER_COMPARE_BEFORE_NETLIST  ?= $(POWER_COMPARE_BEFORE_DATABASE:.odb=.v)
POWER_COMPARE_BEFORE_SPEF     ?= build/signoff/primdist-compact/parasitics/TT.spef

# The level after it
POWER_COMPARE_AFTER_NAME     ?= primdist-compact-lp
POWER_COMPARE_AFTER_DATABASE ?= build/compact-lp/pnr/8_eco.odb
POWER_COMPARE_AFTER_NETLIST  ?= $(POWER_COMPARE_AFTER_DATABASE:.odb=.v)
POWER_COMPARE_AFTER_SPEF     ?= build/signoff/primdist-compact-lp/parasitics/TT.spef

# The grade of the compact, whose power is higher, for the self-test
POWER_COMPARE_HIGHER_NAME     ?= primdist-compact-fast
POWER_COMPARE_HIGHER_DATABASE ?= build/compact-fast/pnr/7_eco.odb
POWER_COMPARE_HIGHER_SPEF     ?= build/signoff/primdist-compact-fast/parasitics/TT.spef

# Typical Liberty of every Vt, then a view of the register file: the kit's
# Liberty that the layout flow reads, or the view without clock-pin energy
# (make views) that sign-off reads and adds the specified power per macro to
POWER_COMPARE_NLDM       := $(FLOW_HOME)/platforms/asap7/lib/NLDM
POWER_COMPARE_CELL_LIBS  ?= $(foreach vt,RVT LVT SLVT,$(addprefix $(POWER_COMPARE_NLDM)/asap7sc7p5t_,\
  AO_$(vt)_TT_nldm_211120.lib.gz INVBUF_$(vt)_TT_nldm_220122.lib.gz OA_$(vt)_TT_nldm_211120.lib.gz \
  SEQ_$(vt)_TT_nldm_220123.lib SIMPLE_$(vt)_TT_nldm_211120.lib.gz))
POWER_COMPARE_MACRO_LIB  ?= $(POWER_COMPARE_NLDM)/fakeregfile_128x64.lib
POWER_COMPARE_VIEW_LIB   ?= build/views/fakeregfile_128x64.lib

POWER_COMPARE_ACTIVITY := python3 tests/power/activity.py
POWER_COMPARE_HARNESS  := tests/power/activity.py tests/power/power_window.sv tests/power/sequential_cells.v
POWER_COMPARE_SCRIPT   := flow/power/interval_power.tcl

power_compare_folder = $(POWER_COMPARE_DIR)/$(1)
power_compare_scope = $(if $(filter idle,$(1)),idle_tb/dut,primdist_tb/dut)

# One power run of laypnr
# $(1) level, $(2) database, $(3) parasitics, $(4) libraries; the target's
# stem names the interval
define power_compare_run
@mkdir -p $(dir $@)
POWER_LIBS="$(4)" POWER_DATABASE=$(2) POWER_SPEF=$(3) POWER_SDC=$(POWER_COMPARE_SDC) \
  POWER_ACTIVITY=$< POWER_SCOPE=$(call power_compare_scope,$*) POWER_REPORT=$@ POWER_LEVEL=$(1) \
  POWER_INTERVAL=$* POWER_MIN_ANNOTATED=$(POWER_COMPARE_MIN_ANNOTATED) \
  $(POWER_COMPARE_TOOL) -log $(basename $@).log $(POWER_COMPARE_SCRIPT) > /dev/null \
  || { grep -v "STA-1212" $(basename $@).log | tail -8; exit 1; }
@grep "^\[power\]" $(basename $@).log
endef

.PHONY: compact-lp-power-activity compact-lp-power-report compact-lp-power-compare compact-lp-power-selftest

# Rules of one level: its two simulations, the SAIF of each interval and
# the power of each interval
# The level's netlist, layout and parasitics are read and never remade, so
# they enter through stamps of their content, not as prerequisites.
# $(1) name, $(2) netlist, $(3) database, $(4) parasitics
define power_compare_level
$(call power_compare_folder,$(1))/activity.sum: FORCE
	$$(call content_stamp,$(1) activity,$(2) $(POWER_COMPARE_BENCH))

$(call power_compare_folder,$(1))/layout.sum: FORCE
	$$(call content_stamp,$(1) layout,$(3) $(4) $(POWER_COMPARE_SDC_FILES) $(POWER_COMPARE_CELL_LIBS) \
	  $(POWER_COMPARE_MACRO_LIB) $(POWER_COMPARE_VIEW_LIB))

$(call power_compare_folder,$(1))/idle/obj/Vidle_tb: $(call power_compare_folder,$(1))/activity.sum \
	  $(POWER_COMPARE_HARNESS) tests/power/idle_tb.sv
	$(POWER_COMPARE_ACTIVITY) build --top idle_tb --netlist $(2) --work $(call power_compare_folder,$(1))/idle \
	  --threads $(POWER_COMPARE_THREADS)

$(call power_compare_folder,$(1))/bench/obj/Vprimdist_tb: $(call power_compare_folder,$(1))/activity.sum \
	  $(POWER_COMPARE_HARNESS) tests/power/bench_window.sv
	$(POWER_COMPARE_ACTIVITY) build --top primdist_tb --netlist $(2) --work $(call power_compare_folder,$(1))/bench \
	  --bench $(POWER_COMPARE_BENCH) --threads $(POWER_COMPARE_THREADS)

$(call power_compare_folder,$(1))/idle.saif: $(call power_compare_folder,$(1))/idle/obj/Vidle_tb
	$(POWER_COMPARE_ACTIVITY) run --top idle_tb --interval idle --cycles $(POWER_COMPARE_IDLE_CYCLES) \
	  --work $(call power_compare_folder,$(1))/idle --saif $$@

$(call power_compare_folder,$(1))/%.saif: $(call power_compare_folder,$(1))/bench/obj/Vprimdist_tb
	$(POWER_COMPARE_ACTIVITY) run --top primdist_tb --interval $$* --test $$* \
	  --work $(call power_compare_folder,$(1))/bench --saif $$@

$(call power_compare_folder,$(1))/flow/%.power.txt: $(call power_compare_folder,$(1))/%.saif \
	  $(call power_compare_folder,$(1))/layout.sum $(POWER_COMPARE_SCRIPT)
	$$(call power_compare_run,$(1),$(3),$(4),$(POWER_COMPARE_CELL_LIBS) $(POWER_COMPARE_MACRO_LIB))

$(call power_compare_folder,$(1))/view/%.power.txt: $(call power_compare_folder,$(1))/%.saif \
	  $(call power_compare_folder,$(1))/layout.sum $(POWER_COMPARE_SCRIPT)
	$$(call power_compare_run,$(1),$(3),$(4),$(POWER_COMPARE_CELL_LIBS) $(POWER_COMPARE_VIEW_LIB))

.PRECIOUS: $(call power_compare_folder,$(1))/%.saif
endef

$(eval $(call power_compare_level,$(POWER_COMPARE_BEFORE_NAME),$(POWER_COMPARE_BEFORE_NETLIST),$(POWER_COMPARE_BEFORE_DATABASE),$(POWER_COMPARE_BEFORE_SPEF)))
ifneq ($(POWER_COMPARE_AFTER_NAME),$(POWER_COMPARE_BEFORE_NAME))
$(eval $(call power_compare_level,$(POWER_COMPARE_AFTER_NAME),$(POWER_COMPARE_AFTER_NETLIST),$(POWER_COMPARE_AFTER_DATABASE),$(POWER_COMPARE_AFTER_SPEF)))
endif

POWER_COMPARE_LEVELS := $(sort $(POWER_COMPARE_BEFORE_NAME) $(POWER_COMPARE_AFTER_NAME))

# Simulate every interval on both levels
compact-lp-power-activity: $(foreach level,$(POWER_COMPARE_LEVELS),\
  $(addprefix $(call power_compare_folder,$(level))/,$(addsuffix .saif,$(POWER_COMPARE_INTERVALS))))

# Report the power of every interval on both levels, with each view of the macro
compact-lp-power-report: $(foreach level,$(POWER_COMPARE_LEVELS),$(foreach view,flow view,\
  $(addprefix $(call power_compare_folder,$(level))/$(view)/,$(addsuffix .power.txt,$(POWER_COMPARE_INTERVALS)))))

# Compare the levels interval by interval; no interval may rise
compact-lp-power-compare: compact-lp-power-report
	python3 flow/power/power_compare.py --intervals $(POWER_COMPARE_INTERVALS) --macro-mw $(POWER_COMPARE_MACRO_MW) \
	  --min-annotated $(POWER_COMPARE_MIN_ANNOTATED) --table $(POWER_COMPARE_TABLE) \
	  --before $(POWER_COMPARE_BEFORE_NAME)=$(call power_compare_folder,$(POWER_COMPARE_BEFORE_NAME)) \
	  --after $(POWER_COMPARE_AFTER_NAME)=$(call power_compare_folder,$(POWER_COMPARE_AFTER_NAME))

# Compare the compact with its speed grade as the level after it
# The grade draws more power in every interval, so the comparison must fail
# on a rise, and on nothing else.
compact-lp-power-selftest:
	@rm -f $(POWER_COMPARE_DIR)/selftest/compare.txt
	@if $(MAKE) --no-print-directory compact-lp-power-compare POWER_COMPARE_TABLE=$(POWER_COMPARE_DIR)/selftest/compare.txt \
	    POWER_COMPARE_AFTER_NAME=$(POWER_COMPARE_HIGHER_NAME) POWER_COMPARE_AFTER_DATABASE=$(POWER_COMPARE_HIGHER_DATABASE) \
	    POWER_COMPARE_AFTER_SPEF=$(POWER_COMPARE_HIGHER_SPEF); then \
	  echo "power compare selftest: FAIL the comparison passed a level of higher power"; exit 1; fi
	@test -s $(POWER_COMPARE_DIR)/selftest/compare.txt || \
	  { echo "power compare selftest: FAIL the comparison stopped before its table"; exit 1; }
	@if grep -q "^FAIL report" $(POWER_COMPARE_DIR)/selftest/compare.txt; then \
	  echo "power compare selftest: FAIL a report was missing or unread"; exit 1; fi
	@grep "^FAIL .* rises" $(POWER_COMPARE_DIR)/selftest/compare.txt || \
	  { echo "power compare selftest: FAIL no rise was reported"; exit 1; }
	@echo "power compare selftest: PASS the comparison failed on the higher level, as it must"
