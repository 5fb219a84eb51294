# Ordering protocol models

RUMUR ?= rumur
MODEL_CC ?= cc
MODEL_DIR ?= build/model
MODEL_THREADS := 4
MODEL_TIMEOUT := 300
MODEL_PLANT ?= true

# Each run is model:configuration:ECO:FAULT_R1:FAULT_R2:STRAY:FAULT_E1:FAULT_D3:expected verdict
MODEL_RUNS := \
  messages:base:false:false:false:false:false:false:pass \
  messages:eco:true:false:false:false:false:false:pass \
  messages:r1:false:$(MODEL_PLANT):false:false:false:false:fail \
  messages:r2:true:false:$(MODEL_PLANT):false:false:false:fail \
  messages:e1:true:false:false:true:false:false:pass \
  messages:e1-fault:true:false:false:true:$(MODEL_PLANT):false:fail \
  messages:d3:true:false:false:false:false:$(MODEL_PLANT):fail \
  pipeline:base:false:false:false:false:false:false:pass \
  pipeline:eco:true:false:false:false:false:false:pass \
  pipeline:r1:false:$(MODEL_PLANT):false:false:false:false:fail \
  pipeline:r2:true:false:$(MODEL_PLANT):false:false:false:fail \
  pipeline:e1:true:false:false:true:false:false:pass \
  pipeline:e1-fault:true:false:false:true:$(MODEL_PLANT):false:fail

# A planted fault passes only when the verifier reports one of these
MODEL_R1_MATCH := at most one slot holds an entry|entry in a slot that is not the token|two releases in one cycle
MODEL_R2_MATCH := retire with an owner not released|second release from an empty queue|every queued request belongs to an entry in flight|every primitive retires|no progress without stalls
MODEL_E1_MATCH := stray released outside a pair|retire with an empty window|release ahead of an older entry|release by an engine that does not own the entry|second release by one owner|retire with an owner not released|tag error without a stray request at the head|no progress without stalls|every primitive retires|pair released a rotation after run retirement was turned off
MODEL_D3_MATCH := pair released a rotation after run retirement was turned off

.PHONY: model
model:
	@command -v $(RUMUR) >/dev/null 2>&1 || { echo "model: $(RUMUR) not found, install the rumur package (apt-get install rumur)" >&2; exit 1; }
	@command -v timeout >/dev/null 2>&1 || { echo "model: timeout not found" >&2; exit 1; }
	@mkdir -p $(MODEL_DIR)
	@failed=0; \
	for run in $(MODEL_RUNS); do \
	  set -- $$(echo $$run | tr : " "); \
	  name=$$1; config=$$2; eco=$$3; r1=$$4; r2=$$5; stray=$$6; e1=$$7; d3=$$8; expect=$$9; \
	  base=$(MODEL_DIR)/$$name-$$config; \
	  echo "model: $$name $$config (ECO $$eco, R1 $$r1, R2 $$r2, stray $$stray, E1 $$e1, D3 $$d3), expecting $$expect"; \
	  sed -e "s/^  ECO: false;/  ECO: $$eco;/" \
	      -e "s/^  FAULT_R1: false;/  FAULT_R1: $$r1;/" \
	      -e "s/^  FAULT_R2: false;/  FAULT_R2: $$r2;/" \
	      -e "s/^  STRAY: false;/  STRAY: $$stray;/" \
	      -e "s/^  FAULT_E1: false;/  FAULT_E1: $$e1;/" \
	      -e "s/^  FAULT_D3: false;/  FAULT_D3: $$d3;/" \
	      model/$$name.m > $$base.m || { failed=1; continue; }; \
	  if ! grep -q "^  ECO: $$eco;" $$base.m || ! grep -q "^  FAULT_R1: $$r1;" $$base.m || ! grep -q "^  FAULT_R2: $$r2;" $$base.m || \
	     ! grep -q "^  STRAY: $$stray;" $$base.m || ! grep -q "^  FAULT_E1: $$e1;" $$base.m || \
	     { [ $$d3 = true ] && ! grep -q "^  FAULT_D3: true;" $$base.m; }; then \
	    echo "model: FAIL $$name $$config, a switch was not set in $$base.m" >&2; failed=1; continue; \
	  fi; \
	  if ! $(RUMUR) --quiet --threads $(MODEL_THREADS) --pack-state off --output $$base.c $$base.m > $$base.rumur.log 2>&1; then \
	    cat $$base.rumur.log >&2; echo "model: FAIL $$name $$config, rumur could not translate the model" >&2; failed=1; continue; \
	  fi; \
	  if ! $(MODEL_CC) -O2 -mcx16 -o $$base $$base.c -lpthread > $$base.cc.log 2>&1; then \
	    cat $$base.cc.log >&2; echo "model: FAIL $$name $$config, the verifier did not compile" >&2; failed=1; continue; \
	  fi; \
	  start=$$(date +%s); \
	  timeout $(MODEL_TIMEOUT) ./$$base > $$base.log 2>&1; rc=$$?; \
	  seconds=$$(( $$(date +%s) - start )); \
	  states=$$(sed -n 's/^[[:space:]]*\([0-9][0-9]*\) states, .*/\1/p' $$base.log | tail -1); \
	  if [ $$rc -eq 124 ]; then \
	    echo "model: FAIL $$name $$config, time-out after $(MODEL_TIMEOUT) s" >&2; failed=1; continue; \
	  fi; \
	  if [ -z "$$states" ] || [ "$$states" -eq 0 ]; then \
	    echo "model: FAIL $$name $$config, no state count in $$base.log (exit $$rc)" >&2; failed=1; continue; \
	  fi; \
	  if [ "$$expect" = pass ]; then \
	    if [ $$rc -eq 0 ] && grep -q "No error found" $$base.log; then \
	      echo "model: pass $$name $$config, $$states states in $$seconds s"; \
	    else \
	      grep -E "failed|violated|error" $$base.log | head -3 >&2; \
	      echo "model: FAIL $$name $$config, a violation was reported, see $$base.log" >&2; failed=1; \
	    fi; \
	  else \
	    if [ $$r1 = true ]; then match="$(MODEL_R1_MATCH)"; elif [ $$r2 = true ]; then match="$(MODEL_R2_MATCH)"; \
	    elif [ $$d3 = true ]; then match="$(MODEL_D3_MATCH)"; else match="$(MODEL_E1_MATCH)"; fi; \
	    found=$$(grep -E "$$match" $$base.log | head -1 | sed 's/^[[:space:]]*//'); \
	    if [ $$rc -eq 1 ] && grep -q "error(s) found" $$base.log && [ -n "$$found" ]; then \
	      echo "model: pass $$name $$config, fault caught after $$states states in $$seconds s: $$found"; \
	    else \
	      echo "model: FAIL $$name $$config, the planted fault was not reported (exit $$rc), see $$base.log" >&2; failed=1; \
	    fi; \
	  fi; \
	done; \
	if [ $$failed -ne 0 ]; then echo "model: FAILED" >&2; exit 1; fi; \
	echo "model: all runs gave the expected verdict"
