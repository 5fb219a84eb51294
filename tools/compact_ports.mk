# Port slacks of the compact derivative against sign-off, with laypnr

include flow/flow.mk

PORTS_DIR         ?= build/ports
PORTS_THREADS     ?= 4
PORTS_TOOL        := laypnr -threads $(PORTS_THREADS) -no_splash -exit
PORTS_STAGE       ?= 6_final
PORTS_TOLERANCE   ?= 3.0
PORTS_NAMES       ?= s_axi_awready s_axi_wready s_axi_arready pa_valid pa_ready e0_rq_valid e0_wk_valid \
  s_axi_bready s_axi_rvalid
PORTS_SDC         ?= constraints/func.sdc
PORTS_COMPACT_PNR ?= build/compact/pnr
PORTS_BASE_PNR    ?= build/pnr

# Sign-off's timing of each level, run beforehand with
#   signoff run signoff/primdist-compact.toml --only timing --out build/signoff/ports-compact -j 4
#   signoff run signoff/primdist.toml --only timing --out build/signoff/ports-base -j 4
PORTS_COMPACT_SIGNOFF ?= build/signoff/ports-compact
PORTS_BASE_SIGNOFF    ?= build/signoff/ports-base

PORTS_FLOW := flow/primdist-compact

# One run of port_slacks.tcl
# $(1) layout folder, $(2) sign-off's folder, $(3) output stem, $(4) sense of the move (0 for none),
# $(5) 1 to read sign-off's parasitics in place of the flow's extraction
define port_slacks
	@mkdir -p $(dir $(3))
	@test -f $(1)/$(PORTS_STAGE).odb || { echo "no layout: $(1)/$(PORTS_STAGE).odb"; exit 1; }
	@test -f $(2)/timing/func/SS/sta.tsv -a -f $(2)/timing/func/FF/sta.tsv -a -f $(2)/parasitics/SS.spef || \
	  { echo "no timing of sign-off in $(2): run signoff with --only timing --out $(2) first"; exit 1; }
	PNR_DIR=$(1) PNR_STAGE=$(PORTS_STAGE) PNR_SDC=$(PORTS_SDC) PNR_THREADS=$(PORTS_THREADS) \
	  PORT_SLACKS=$(3).tsv PORT_REPORT=$(3).rpt PORT_NAMES="$(PORTS_NAMES)" PORT_ALIGN=$(4) \
	  PORT_SPEF=$(if $(filter 1,$(5)),$(2)/parasitics/SS.spef) PORT_TIMER_HOOK=$(if $(filter 1,$(5)),tools/port_timer.tcl) \
	  $(PORTS_TOOL) -log $(3).log $(PORTS_FLOW)/port_slacks.tcl > /dev/null || { tail -20 $(3).log; exit 1; }
	@grep "\[layout\]" $(3).log
endef

define port_compare
	python3 flow/primdist-compact/port_compare.py --flow $(1).tsv --signoff $(2)/timing/func --ports "$(PORTS_NAMES)" \
	  --tolerance $(PORTS_TOLERANCE) --report $(1).compare.txt
endef

# Checks of one level
# The check reads sign-off's own parasitics, so that it judges the port
# delays alone. The report reads the flow's extraction, whose differences
# from sign-off's stay in it, and fails only where it can't run.
# $(1) target, $(2) level, $(3) layout folder, $(4) sign-off's folder
define port_checks
.PHONY: $(1) $(1)-report $(1)-selftest

$(1):
	$$(call port_slacks,$(3),$(4),$(PORTS_DIR)/$(2)/aligned_signoff_rc,1,1)
	$$(call port_compare,$(PORTS_DIR)/$(2)/aligned_signoff_rc,$(4))

$(1)-report:
	$$(call port_slacks,$(3),$(4),$(PORTS_DIR)/$(2)/given,0,0)
	$$(call port_slacks,$(3),$(4),$(PORTS_DIR)/$(2)/aligned,1,0)
	@for stem in given aligned; do \
	  echo "$(2): $$$$stem port delays on the flow's extraction"; \
	  $$(call port_compare,$(PORTS_DIR)/$(2)/$$$$stem,$(4)); status=$$$$?; \
	  if [ $$$$status -gt 1 ]; then exit $$$$status; fi; \
	done

# The check must fail with the move reversed, on the readies among others.
$(1)-selftest:
	$$(call port_slacks,$(3),$(4),$(PORTS_DIR)/$(2)/reversed_signoff_rc,-1,1)
	@if $$(call port_compare,$(PORTS_DIR)/$(2)/reversed_signoff_rc,$(4)) > /dev/null; then \
	  echo "the port check passed with the move reversed"; exit 1; fi
	@grep -q "^FAIL s_axi_arready: SS max" $(PORTS_DIR)/$(2)/reversed_signoff_rc.compare.txt || \
	  { echo "reversed move not caught on s_axi_arready"; exit 1; }
	@grep "^FAIL" $(PORTS_DIR)/$(2)/reversed_signoff_rc.compare.txt | head -4
	@echo "port check failed with the move reversed, as it must"
endef

$(eval $(call port_checks,compact-ports,compact,$(PORTS_COMPACT_PNR),$(PORTS_COMPACT_SIGNOFF)))
$(eval $(call port_checks,compact-ports-base,base,$(PORTS_BASE_PNR),$(PORTS_BASE_SIGNOFF)))

# Sign-off's timing of the derivative's final layout, then the port check
# and its self-test, among the derivative's own checks
.PHONY: compact-ports-signoff

compact-ports-signoff: $(PORTS_COMPACT_PNR)/6_final.def
	signoff run signoff/primdist-compact.toml --only timing --out $(PORTS_COMPACT_SIGNOFF) -j $(PORTS_THREADS)
	$(MAKE) compact-ports compact-ports-selftest

# The same for the compact derivative's speed grade, on its timing ECO
PORTS_COMPACT_FAST_PNR     ?= build/compact-fast/pnr
PORTS_COMPACT_FAST_SIGNOFF ?= build/signoff/ports-compact-fast
PORTS_COMPACT_FAST_VARS := PORTS_SDC=constraints/func_fast.sdc PORTS_STAGE=7_eco PORTS_FLOW=flow/primdist-compact-fast

$(eval $(call port_checks,compact-fast-ports,compact-fast,$(PORTS_COMPACT_FAST_PNR),$(PORTS_COMPACT_FAST_SIGNOFF)))

.PHONY: compact-fast-ports-signoff

compact-fast-ports-signoff: $(PORTS_COMPACT_FAST_PNR)/7_eco.def
	signoff run signoff/primdist-compact-fast.toml --only timing --out $(PORTS_COMPACT_FAST_SIGNOFF) -j $(PORTS_THREADS)
	$(MAKE) compact-fast-ports compact-fast-ports-selftest $(PORTS_COMPACT_FAST_VARS)

# The same for the power-recovered compact derivative, on its timing ECO
PORTS_COMPACT_LP_PNR     ?= build/compact-lp/pnr
PORTS_COMPACT_LP_SIGNOFF ?= build/signoff/ports-compact-lp
PORTS_COMPACT_LP_VARS := PORTS_STAGE=8_eco PORTS_FLOW=flow/primdist-compact-lp \
  PORTS_NAMES="$(subst e0_rq_valid,e1_rq_valid,$(PORTS_NAMES))"

# Sign-off lists the worst path of each endpoint alone, and on this layout
# the worst setup path into engine 0's request register starts at the core
# reset synchronizer, so engine 1's request input stands in for engine 0's.

$(eval $(call port_checks,compact-lp-ports,compact-lp,$(PORTS_COMPACT_LP_PNR),$(PORTS_COMPACT_LP_SIGNOFF)))

.PHONY: compact-lp-ports-signoff

compact-lp-ports-signoff: $(PORTS_COMPACT_LP_PNR)/8_eco.def
	signoff run signoff/primdist-compact-lp.toml --only timing --out $(PORTS_COMPACT_LP_SIGNOFF) -j $(PORTS_THREADS)
	$(MAKE) compact-lp-ports compact-lp-ports-selftest $(PORTS_COMPACT_LP_VARS)
