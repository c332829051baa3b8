# ============================================================================
# equiv.mk
# Equivalence of each level's netlists with its RTL
# ============================================================================

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

EQUIV_THREADS   ?= 3
EQUIV_WALL_S    ?= 1800
EQUIV_RESET     ?= 8
EQUIV_JOB       := tools/equiv/job.py
EQUIV_NETLIST   := scripts/write_netlist.tcl
EQUIV_BAD_CASE  := tests/cases/changed_gate.py

# The checker refuses a path through a symbolic link and inputs in its
# working folder. Every run therefore works in the resolved build folder,
# with its inputs one folder below.
EQUIV_ROOT       = $(or $(realpath $(BUILD)),$(error no build folder $(BUILD)))/equiv

# Layout stages in flow order. The last one whose database is no older than
# synthesis and every stage before it is the level's layout netlist, unless
# EQUIV_STAGE names one.
EQUIV_STAGES    := place cts route final
EQUIV_STAGE     ?=

# Clocks, resets and boxes of each level
btb_bank_EQUIV_CLOCKS        := clk
btb_bank_EQUIV_RESETS        := rst_n
btb_bank_EQUIV_BOXES         :=
stonefish_btb_EQUIV_CLOCKS   := clk ring_clk
stonefish_btb_EQUIV_RESETS   := rst_n ring_rst_n
stonefish_btb_EQUIV_BOXES    := btb_bank

# Output whose driving gate the failing case complements
btb_bank_EQUIV_BAD_PORT      := update_drop
stonefish_btb_EQUIV_BAD_PORT := ftq_valid

# The ECO'd top (mk/eco.mk) is proved against the patched RTL, and its only
# layout stage is the final one.
stonefish_btb_eco1_EQUIV_CLOCKS   := $(stonefish_btb_EQUIV_CLOCKS)
stonefish_btb_eco1_EQUIV_RESETS   := $(stonefish_btb_EQUIV_RESETS)
stonefish_btb_eco1_EQUIV_BOXES    := $(stonefish_btb_EQUIV_BOXES)
stonefish_btb_eco1_EQUIV_BAD_PORT := $(stonefish_btb_EQUIV_BAD_PORT)
equiv-layout-stonefish_btb_eco1: EQUIV_STAGE := final

# ----------------------------------------------------------------------------
# Steps of one level
# ----------------------------------------------------------------------------

# Reference of the RTL, with the scan outputs removed and the partition and
# SRAMs as boxes compared at their pins.
define equiv_reference
	@mkdir -p $(EQUIV_ROOT)/$(1)
	$(SYNTH) ref --top $($(1)_TOP) \
	  $(foreach library,$(LIB_SS) $($(1)_MACRO_LIBS),--lib $(library)) \
	  $(foreach box,$($(1)_EQUIV_BOXES),--blackbox $(box)) \
	  --remove-port scan_out --findings $(EQUIV_ROOT)/$(1)/ref.findings \
	  -o $(EQUIV_ROOT)/$(1)/ref.v $($(1)_FILES) > $(EQUIV_ROOT)/$(1)/ref.log 2>&1 \
	  || { tail -n 20 $(EQUIV_ROOT)/$(1)/ref.log; exit 1; }
endef

# Job of one proof (level, netlist, run name).
define equiv_job
	python3 $(EQUIV_JOB) --run $(EQUIV_ROOT)/$(1)/$(3) \
	  --reference $(EQUIV_ROOT)/$(1)/ref.v --findings $(EQUIV_ROOT)/$(1)/ref.findings \
	  --netlist $(2) --stages $(BUILD)/$(1)/synth_stages --top $($(1)_TOP) \
	  --liberty $(LIB_SS) $($(1)_MACRO_LIBS) --clock $($(1)_EQUIV_CLOCKS) \
	  --reset $($(1)_EQUIV_RESETS) --reset-cycles $(EQUIV_RESET) \
	  --hold scan_en test_mode --remove scan_out \
	  --threads $(EQUIV_THREADS) --wall $(EQUIV_WALL_S)
endef

# The proof itself, as one shell command that leaves the exit code in
# status. Only exit 0 passes: a time-out or no answer (exit 2) fails as a
# difference does.
equiv_check = cd $(EQUIV_ROOT)/$(1)/$(2) || exit 1; rm -rf eqcheck.work.*; start=$$(date +%s); \
	$(EQUIV) --config job.yaml > equiv.out 2>&1; status=$$?; \
	echo "$(1) $(2): exit $$status in $$(( $$(date +%s) - start )) s" > result.txt; \
	grep -h "Verdict" equiv.out | sed 's/^.*\] //' >> result.txt; \
	cat result.txt

# Netlist of the last layout stage, without taps, fill and decaps.
define equiv_layout_netlist
	@mkdir -p $(EQUIV_ROOT)/$(1)
	@stage="$(EQUIV_STAGE)"; \
	if [ -z "$$stage" ]; then \
	  previous=$(BUILD)/$(1)/synth.v; \
	  for candidate in $(EQUIV_STAGES); do \
	    database=$(BUILD)/$(1)/$$candidate.odb; \
	    if [ -f $$database ] && [ ! $$database -ot $$previous ]; then \
	      stage=$$candidate; previous=$$database; \
	    else \
	      break; \
	    fi; \
	  done; \
	fi; \
	if [ -z "$$stage" ]; then echo "$(1): no layout database newer than synthesis"; exit 1; fi; \
	echo "$(1): layout netlist from stage $$stage"; \
	echo $$stage > $(EQUIV_ROOT)/$(1)/layout.stage; \
	NETLIST_DB=$(BUILD)/$(1)/$$stage.odb NETLIST_OUT=$(EQUIV_ROOT)/$(1)/layout.v \
	  $(PNR) -no_init -no_splash -threads $(EQUIV_THREADS) -exit \
	  -log $(EQUIV_ROOT)/$(1)/layout_netlist.log $(EQUIV_NETLIST) > /dev/null 2>&1 \
	  || { tail -n 20 $(EQUIV_ROOT)/$(1)/layout_netlist.log; exit 1; }
endef

define equiv_rules

.PHONY: equiv-$(1) equiv-reference-$(1) equiv-synth-$(1) equiv-layout-$(1) equiv-bad-$(1)

equiv-$(1): equiv-synth-$(1) equiv-layout-$(1)

equiv-reference-$(1):
	$$(call equiv_reference,$(1))

equiv-synth-$(1): equiv-reference-$(1)
	@test -f $(BUILD)/$(1)/synth.v || { echo "$(1): no synthesized netlist"; exit 1; }
	$$(call equiv_job,$(1),$(BUILD)/$(1)/synth.v,synth)
	@$$(call equiv_check,$(1),synth); exit $$$$status

equiv-layout-$(1): equiv-reference-$(1)
	$$(call equiv_layout_netlist,$(1))
	$$(call equiv_job,$(1),$$(EQUIV_ROOT)/$(1)/layout.v,layout)
	@$$(call equiv_check,$(1),layout); exit $$$$status

# A copy of the layout netlist with one gate complemented must fail.
equiv-bad-$(1): equiv-reference-$(1)
	@test -f $$(EQUIV_ROOT)/$(1)/layout.v || { echo "$(1): run equiv-layout-$(1) first"; exit 1; }
	python3 $(EQUIV_BAD_CASE) $$(EQUIV_ROOT)/$(1)/layout.v $$(EQUIV_ROOT)/$(1)/bad.v $($(1)_EQUIV_BAD_PORT)
	$$(call equiv_job,$(1),$$(EQUIV_ROOT)/$(1)/bad.v,bad)
	@$$(call equiv_check,$(1),bad); \
	if [ $$$$status -eq 0 ]; then echo "$(1): the changed netlist passed"; exit 1; fi; \
	echo "$(1): the changed netlist failed, as it must"

endef

$(foreach level,btb_bank stonefish_btb stonefish_btb_eco1,$(eval $(call equiv_rules,$(level))))
