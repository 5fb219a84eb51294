# Testbench build and runs

BENCH_DESIGN := design.json
BENCH_DIR := build/bench
BENCH_ECO_DIR := build/bench-eco
BENCH_BIN := $(BENCH_DIR)/obj/Vprimdist_tb
BENCH_PERIOD := +period_ns=1.06667
BENCH_JOBS := 3

# Design and bench files from the design description, else the base sources
bench_list = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(BENCH_DESIGN)"))$(1)))' 2>/dev/null)
BENCH_RTL := $(call bench_list,["files"])
ifeq ($(strip $(BENCH_RTL)),)
BENCH_RTL := $(wildcard rtl/*.sv)
endif
BENCH_TB := $(call bench_list,["bench"]["files"])
ifeq ($(strip $(BENCH_TB)),)
BENCH_TB := tb/primdist_model.sv tb/primdist_tb.sv
endif
BENCH_MODELS := $(wildcard models/*.v)

# Use a behavioural clock gate cell when models/ has none
BENCH_ICG := $(if $(shell grep -l "module ICGx1_ASAP7_75t_R" $(BENCH_MODELS) /dev/null 2>/dev/null),,$(BENCH_DIR)/clock_gate_cell.v)

BENCH_VFLAGS := --binary --timing -j $(BENCH_JOBS) -Wno-fatal -Wno-lint -Wno-style \
                --top-module primdist_tb

.PHONY: bench bench-one bench-build bench-eco FORCE

bench-build: $(BENCH_BIN)

# Rebuild when the list of sources changes, not only when a source does
BENCH_SOURCES := $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_ICG) $(BENCH_TB)

$(BENCH_DIR)/sources.txt: FORCE
	@mkdir -p $(BENCH_DIR)
	@echo "$(BENCH_SOURCES)" | cmp -s - $@ || echo "$(BENCH_SOURCES)" > $@

$(BENCH_DIR)/clock_gate_cell.v:
	@mkdir -p $(BENCH_DIR)
	@printf '%s\n' \
	  'module ICGx1_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK);' \
	  '  reg enabled;' \
	  '  always_latch if (!CLK) enabled = ENA | SE;' \
	  '  assign GCLK = CLK & enabled;' \
	  'endmodule' > $@

$(BENCH_BIN): $(BENCH_SOURCES) $(BENCH_DIR)/sources.txt tb/bench.mk
	@mkdir -p $(BENCH_DIR)
	@echo "bench: building with Verilator"
	verilator $(BENCH_VFLAGS) $(BENCH_SOURCES) \
	  -Mdir $(BENCH_DIR)/obj > $(BENCH_DIR)/build.log 2>&1 || (tail -30 $(BENCH_DIR)/build.log; false)

# Run one plusargs entry; the run passes when its own last line is BENCH PASS
define bench_run
name=$$(echo "$$args" | sed 's/^+//; s/ +/,/g'); \
log=$(BENCH_DIR)/logs/$$name.log; \
start=$$(date +%s.%N); \
$(BENCH_BIN) $$args $(BENCH_PERIOD) > $$log 2>&1; code=$$?; \
seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
last=$$(grep -v '^- ' $$log | tail -1); \
if [ $$code -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' $$log; then \
  verdict=pass; else verdict=FAIL; fi; \
printf '%-6s %-60s %6.2f s  %s\n' "$$verdict" "$$name" "$$seconds" \
  "$$(grep '^FIGURE' $$log | sed 's/^FIGURE //' | tr '\n' ' ')"
endef

# The runs come from design.json, or from BENCH_RUNS (a file with one plusargs entry a line)
bench: $(BENCH_BIN)
	@mkdir -p $(BENCH_DIR)/logs
	@if [ -n "$(BENCH_RUNS)" ]; then cp $(BENCH_RUNS) $(BENCH_DIR)/runs.txt; else \
	  python3 -c 'import json; print("\n".join(json.load(open("$(BENCH_DESIGN)"))["bench"]["plusargs"]))' \
	  > $(BENCH_DIR)/runs.txt; fi
	@passed=0; failed=0; \
	while IFS= read -r args; do \
	  [ -z "$$args" ] && continue; \
	  result=$$($(bench_run)); echo "$$result"; \
	  case "$$result" in pass*) passed=$$((passed + 1));; *) failed=$$((failed + 1));; esac; \
	done < $(BENCH_DIR)/runs.txt; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# make bench-one TEST=stalls ARGS="+seed=2"
bench-one: $(BENCH_BIN)
	@mkdir -p $(BENCH_DIR)/logs
	@args="+test=$(TEST) $(ARGS)"; args=$$(echo $$args); \
	result=$$($(bench_run)); echo "$$result"; \
	case "$$result" in pass*) echo "1 passed, 0 failed";; *) echo "0 passed, 1 failed"; false;; esac

# Run the revision's bench on the patched copies
bench-eco: eco-src
	$(MAKE) bench BENCH_DESIGN=$(ECO_DESIGN) BENCH_DIR=$(BENCH_ECO_DIR)
