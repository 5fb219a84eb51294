# Port traces of the compact and of its low-power patch

TRACE_COMPACT_DIR := build/compact-lp/trace-compact
TRACE_PATCHED_DIR := build/compact-lp/trace-patched
TRACE_MUTANT_DIR  := build/compact-lp/trace-selftest
TRACE_MONITOR     := tests/trace/port_trace.sv
TRACE_COMPARE     := tests/trace/compare.py
TRACE_JOBS        := 4
TRACE_TIMEOUT     ?= 600
TRACE_PERIOD      := +period_ns=1.06667
TRACE_BIN         := obj/Vprimdist_tb

# Take the bench's Verilator options with four jobs
TRACE_VFLAGS := $(subst -j $(BENCH_JOBS) ,-j $(TRACE_JOBS) ,$(BENCH_VFLAGS))

# Read the RTL and bench files of a design description
trace_list = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(1)"))$(2)))' 2>/dev/null)
TRACE_COMPACT_RTL := $(call trace_list,$(COMPACT_DESIGN),["files"])
TRACE_COMPACT_TB  := $(call trace_list,$(COMPACT_DESIGN),["bench"]["files"])
TRACE_PATCHED_RTL := $(call trace_list,$(COMPACT_LP_DESIGN),["files"])
TRACE_PATCHED_TB  := $(call trace_list,$(COMPACT_LP_DESIGN),["bench"]["files"])
TRACE_MUTANT_RTL  := $(patsubst $(COMPACT_LP_PATCHED)/%,$(TRACE_MUTANT_DIR)/%,$(TRACE_PATCHED_RTL))

.PHONY: compact-lp-trace-compare compact-lp-trace-selftest

trace_command = verilator $(TRACE_VFLAGS) $(2) $(BENCH_MODELS) $(BENCH_ICG) $(3) $(TRACE_MONITOR) -Mdir $(1)/obj

# Build one side with the bench's models and clock gate cell, and the monitor bound in
# $(1) folder, $(2) RTL files, $(3) bench files
# The stamp holds the command, so that a change of options or files builds again.
define trace_side
$(1)/trace-command.txt: FORCE
	@mkdir -p $(1)
	@echo "$(call trace_command,$(1),$(2),$(3))" | cmp -s - $$@ || echo "$(call trace_command,$(1),$(2),$(3))" > $$@

$(1)/$(TRACE_BIN): $(2) $(BENCH_MODELS) $(BENCH_ICG) $(3) $(TRACE_MONITOR) $(1)/trace-command.txt
	@if [ -z "$(strip $(2))" ] || [ -z "$(strip $(3))" ]; then echo "trace: no RTL or bench files for $(1)"; exit 1; fi
	@case " $(TRACE_VFLAGS) " in *" -j $(TRACE_JOBS) "*) ;; \
	  *) echo "trace: the bench's options have no -j $(BENCH_JOBS) to set to $(TRACE_JOBS)"; exit 1;; esac
	@echo "trace: building $(1) with Verilator, $(TRACE_JOBS) jobs"
	@rm -f $$@
	$(call trace_command,$(1),$(2),$(3)) > $(1)/build.log 2>&1 || (tail -30 $(1)/build.log; false)
	@grep "Verilator: Walltime" $(1)/build.log || true
endef

$(eval $(call trace_side,$(TRACE_COMPACT_DIR),$(TRACE_COMPACT_RTL),$(TRACE_COMPACT_TB)))
$(eval $(call trace_side,$(TRACE_PATCHED_DIR),$(TRACE_PATCHED_RTL),$(TRACE_PATCHED_TB)))
$(eval $(call trace_side,$(TRACE_MUTANT_DIR),$(TRACE_MUTANT_RTL),$(TRACE_PATCHED_TB)))

# Compare the patched RTL's port traces with the compact's on every bench run
# The sides build one after the other, so that no more than four jobs run.
compact-lp-trace-compare: compact-lp-src
	$(MAKE) --no-print-directory $(TRACE_COMPACT_DIR)/$(TRACE_BIN)
	$(MAKE) --no-print-directory $(TRACE_PATCHED_DIR)/$(TRACE_BIN)
	python3 $(TRACE_COMPARE) --runs $(COMPACT_DESIGN) --runs $(COMPACT_LP_DESIGN) \
	  --side compact $(TRACE_COMPACT_DIR) $(COMPACT_DESIGN) \
	  --side patched $(TRACE_PATCHED_DIR) $(COMPACT_LP_DESIGN) \
	  --period $(TRACE_PERIOD) --timeout $(TRACE_TIMEOUT)

# The comparison must find a port difference on a patched copy with one gate
# enable changed
# The credit wait's gate no longer opens in reset, so a wait that has
# counted out stays out through a later core reset, and the slices grant
# request credits as soon as that reset ends instead of 16 cycles later.
compact-lp-trace-selftest: compact-lp-src
	$(MAKE) --no-print-directory $(TRACE_COMPACT_DIR)/$(TRACE_BIN)
	@rm -rf $(TRACE_MUTANT_DIR)/rtl.new
	@mkdir -p $(TRACE_MUTANT_DIR)
	cp -r $(COMPACT_LP_PATCHED)/rtl $(TRACE_MUTANT_DIR)/rtl.new
	sed -i 's/^\(  assign credit_wait_load = .*\) || rst;$$/\1;/' $(TRACE_MUTANT_DIR)/rtl.new/slice.sv
	@if diff $(COMPACT_LP_PATCHED)/rtl/slice.sv $(TRACE_MUTANT_DIR)/rtl.new/slice.sv; then \
	  echo "trace: the change did not apply to the copy of slice.sv"; exit 1; fi

# Keep the copy of the last self-test when it is the same, so that it does not build again
	@if diff -r -q $(TRACE_MUTANT_DIR)/rtl.new $(TRACE_MUTANT_DIR)/rtl > /dev/null 2>&1; then \
	  rm -rf $(TRACE_MUTANT_DIR)/rtl.new; else \
	  rm -rf $(TRACE_MUTANT_DIR)/rtl; mv $(TRACE_MUTANT_DIR)/rtl.new $(TRACE_MUTANT_DIR)/rtl; fi
	$(MAKE) --no-print-directory $(TRACE_MUTANT_DIR)/$(TRACE_BIN)
	python3 $(TRACE_COMPARE) --runs $(COMPACT_DESIGN) --runs $(COMPACT_LP_DESIGN) \
	  --side compact $(TRACE_COMPACT_DIR) $(COMPACT_DESIGN) \
	  --side changed $(TRACE_MUTANT_DIR) $(COMPACT_LP_DESIGN) \
	  --period $(TRACE_PERIOD) --timeout $(TRACE_TIMEOUT) --expect-difference
