# Proof that each slice's middle release register holds zero while its gate is shut
#
# This settles the mutant that holds release_pipe_valid at 1 in that gate's
# enable: with the gate held open the register loads 0 in every cycle in
# which the original keeps it shut, so the mutant can change no output in
# the functional mode after the first core reset. The proof runs on each
# level's own RTL, for each of the eight engines.

FORMAL_DIR           ?= build/formal
RELEASE_MIDDLE       := python3 tests/formal/release_middle.py
RELEASE_MIDDLE_ICG   := $(BENCH_DIR)/clock_gate_cell.v
RELEASE_MIDDLE_SPOIL := $(FORMAL_DIR)/release-middle-selftest

# Level name and RTL folder of each level
RELEASE_MIDDLE_LEVELS := primdist=rtl primdist-eco=$(ECO_SRC)/rtl primdist-fast=$(FAST_SRC)/rtl \
  primdist-fast-eco=$(REVISION3_SRC)/rtl primdist-compact=$(COMPACT_SRC)/rtl \
  primdist-compact-fast=$(COMPACT_FAST_SRC)/rtl primdist-compact-lp=$(COMPACT_LP_PATCHED)/rtl

.PHONY: proof-release-middle proof-release-middle-selftest

proof-release-middle: eco-src fast-src fast-eco-src compact-src compact-fast-src compact-lp-src $(RELEASE_MIDDLE_ICG)
	@status=0; for entry in $(RELEASE_MIDDLE_LEVELS); do \
	  level=$${entry%%=*}; folder=$${entry#*=}; \
	  $(RELEASE_MIDDLE) --rtl $$folder --icg $(RELEASE_MIDDLE_ICG) --work $(FORMAL_DIR)/release-middle/$$level \
	    --orq-depth $(ORQ_DEPTH) --label $$level || status=1; \
	done; exit $$status

# The proof must fail, with a counterexample, on a copy of the base's RTL
# whose gate no longer opens while the released value waits in the middle
# register (release_valid left out of the enable)
proof-release-middle-selftest: $(RELEASE_MIDDLE_ICG)
	@rm -rf $(RELEASE_MIDDLE_SPOIL)/rtl
	@mkdir -p $(RELEASE_MIDDLE_SPOIL)
	cp -r rtl $(RELEASE_MIDDLE_SPOIL)/rtl
	sed -i 's/^\(  assign release_middle_load = release_pipe_valid\) || release_valid\( || rst;\)$$/\1\2/' \
	  $(RELEASE_MIDDLE_SPOIL)/rtl/slice.sv
	@if diff rtl/slice.sv $(RELEASE_MIDDLE_SPOIL)/rtl/slice.sv; then \
	  echo "release middle selftest: FAIL the change did not apply to the copy of slice.sv"; exit 1; fi
	$(RELEASE_MIDDLE) --rtl $(RELEASE_MIDDLE_SPOIL)/rtl --icg $(RELEASE_MIDDLE_ICG) \
	  --work $(RELEASE_MIDDLE_SPOIL)/work --orq-depth $(ORQ_DEPTH) --engines 7 --label spoiled --expect-fail
