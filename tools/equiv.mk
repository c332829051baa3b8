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

# Netlist of the last layout stage, without taps, fill and decaps (level,
# and the folder of the proof if it is not the level's own).
define equiv_layout_netlist
	@mkdir -p $(or $(2),$(EQUIV_ROOT)/$(1))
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
	echo $$stage > $(or $(2),$(EQUIV_ROOT)/$(1))/layout.stage; \
	NETLIST_DB=$(BUILD)/$(1)/$$stage.odb NETLIST_OUT=$(or $(2),$(EQUIV_ROOT)/$(1))/layout.v \
	  $(PNR) -no_init -no_splash -threads $(EQUIV_THREADS) -exit \
	  -log $(or $(2),$(EQUIV_ROOT)/$(1))/layout_netlist.log $(EQUIV_NETLIST) > /dev/null 2>&1 \
	  || { tail -n 20 $(or $(2),$(EQUIV_ROOT)/$(1))/layout_netlist.log; exit 1; }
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

$(foreach level,btb_bank stonefish_btb,$(eval $(call equiv_rules,$(level))))

# ----------------------------------------------------------------------------
# Gated bank against the released bank RTL
# ----------------------------------------------------------------------------

# The bank of release 1.2 gates its SRAM and register clocks, and is proved
# against the bank RTL of release 1.1 (mk/release.mk), with every clock gate
# proved as the load enable of what it clocks. A wrong enable that the gated
# RTL and its netlist share fails here, where the proof against the gated
# RTL passes.
EQUIV_RELEASE_ROOT      = $(EQUIV_ROOT)/btb_bank_release11
EQUIV_SRAM_MODEL       := tools/equiv/sram_model.py
EQUIV_GATES            := tools/equiv/gates.tcl
EQUIV_PUSH_ONLY        := tests/cases/queue_push_only.py
EQUIV_QUEUE_SOURCE     := rtl/bank/bank_update_queue.sv

# The SRAMs are models with an access box each, not boxes at their clock
# pins (tools/equiv/sram_model.py), so neither side reads their Liberty.
EQUIV_RELEASE_BOXES     = $(foreach macro,$(btb_bank_MACROS),$(macro)_access)
EQUIV_RELEASE_MODELS    = $(foreach macro,$(btb_bank_MACROS),$(EQUIV_RELEASE_ROOT)/models/$(macro).sv)
EQUIV_RELEASE_GATES     = $(foreach macro,$(btb_bank_MACROS),$(EQUIV_RELEASE_ROOT)/models/$(macro).gates.v)

# Generic gates of RTL (top, sources, output, log).
define equiv_gates
	GATES_TOP=$(1) GATES_FILES="$(strip $(2))" GATES_BOXES="$(EQUIV_RELEASE_BOXES)" GATES_OUT=$(strip $(3)) \
	  THREADS=$(EQUIV_THREADS) $(SYNTH) $(EQUIV_GATES) > $(strip $(4)) 2>&1 \
	  || { tail -n 20 $(strip $(4)); exit 1; }
endef

# Job of one proof against the released RTL (netlist, run name, further
# job.py options).
define equiv_release_job
	python3 $(EQUIV_JOB) --run $(EQUIV_RELEASE_ROOT)/$(2) \
	  --reference $(EQUIV_RELEASE_ROOT)/ref.v --findings $(EQUIV_RELEASE_ROOT)/ref.findings \
	  --netlist $(1) --top $(btb_bank_TOP) --liberty $(LIB_SS) --clock $(btb_bank_EQUIV_CLOCKS) \
	  --reset $(btb_bank_EQUIV_RESETS) --reset-cycles $(EQUIV_RESET) \
	  --hold scan_en test_mode --remove scan_out --generic --gates-as-enables \
	  --threads $(EQUIV_THREADS) --wall $(EQUIV_WALL_S) $(3)
endef

.PHONY: equiv-release-btb_bank equiv-release-models-btb_bank equiv-release-reference-btb_bank
.PHONY: equiv-release-rtl-btb_bank equiv-release-layout-btb_bank equiv-release-bad-btb_bank

equiv-release-btb_bank: equiv-release-rtl-btb_bank equiv-release-layout-btb_bank

equiv-release-models-btb_bank:
	@mkdir -p $(EQUIV_RELEASE_ROOT)/models
	python3 $(EQUIV_SRAM_MODEL) --liberty $(btb_bank_MACRO_LIBS) --out $(EQUIV_RELEASE_ROOT)/models
	@for macro in $(btb_bank_MACROS); do \
	  model=$(EQUIV_RELEASE_ROOT)/models/$$macro; \
	  GATES_TOP=$$macro GATES_FILES=$$model.sv GATES_BOXES=$${macro}_access GATES_OUT=$$model.gates.v \
	    THREADS=$(EQUIV_THREADS) $(SYNTH) $(EQUIV_GATES) > $$model.log 2>&1 \
	    || { tail -n 20 $$model.log; exit 1; }; \
	done

equiv-release-reference-btb_bank: release11-src equiv-release-models-btb_bank
	$(SYNTH) ref --top $(btb_bank_TOP) $(foreach library,$(LIB_SS),--lib $(library)) \
	  $(foreach box,$(EQUIV_RELEASE_BOXES),--blackbox $(box)) \
	  --remove-port scan_out --findings $(EQUIV_RELEASE_ROOT)/ref.findings \
	  -o $(EQUIV_RELEASE_ROOT)/ref.v $(RELEASE11_BANK_FILES) $(EQUIV_RELEASE_MODELS) \
	  > $(EQUIV_RELEASE_ROOT)/ref.log 2>&1 || { tail -n 20 $(EQUIV_RELEASE_ROOT)/ref.log; exit 1; }

# (a) The gated RTL itself, in generic gates
equiv-release-rtl-btb_bank: equiv-release-reference-btb_bank
	$(call equiv_gates,$(btb_bank_TOP),$(btb_bank_FILES) $(EQUIV_RELEASE_MODELS),\
	  $(EQUIV_RELEASE_ROOT)/rtl.gates.v,$(EQUIV_RELEASE_ROOT)/rtl_gates.log)
	$(call equiv_release_job,$(EQUIV_RELEASE_ROOT)/rtl.gates.v,rtl)
	@$(call equiv_check,btb_bank_release11,rtl); exit $$status

# (b) The gated bank's layout netlist, with the SRAM models beside it
equiv-release-layout-btb_bank: equiv-release-reference-btb_bank
	$(call equiv_layout_netlist,btb_bank,$(EQUIV_RELEASE_ROOT))
	$(call equiv_release_job,$(EQUIV_RELEASE_ROOT)/layout.v,layout,\
	  --extra $(EQUIV_RELEASE_GATES) --stages $(BUILD)/btb_bank/synth_stages)
	@$(call equiv_check,btb_bank_release11,layout); exit $$status

# A copy of the gated RTL whose queue entries are clocked on a push alone
# must fail with a difference. A time-out, a refusal or an error fails the
# target as a pass does.
equiv-release-bad-btb_bank: equiv-release-reference-btb_bank
	@mkdir -p $(EQUIV_RELEASE_ROOT)/bad_rtl
	python3 $(EQUIV_PUSH_ONLY) $(EQUIV_QUEUE_SOURCE) $(EQUIV_RELEASE_ROOT)/bad_rtl/$(notdir $(EQUIV_QUEUE_SOURCE))
	$(call equiv_gates,$(btb_bank_TOP),\
	  $(patsubst $(EQUIV_QUEUE_SOURCE),$(EQUIV_RELEASE_ROOT)/bad_rtl/$(notdir $(EQUIV_QUEUE_SOURCE)),$(btb_bank_FILES)) \
	  $(EQUIV_RELEASE_MODELS),$(EQUIV_RELEASE_ROOT)/bad.gates.v,$(EQUIV_RELEASE_ROOT)/bad_gates.log)
	$(call equiv_release_job,$(EQUIV_RELEASE_ROOT)/bad.gates.v,bad)
	@$(call equiv_check,btb_bank_release11,bad); \
	if [ $$status -ne 1 ] || ! grep -q "Verdict: NOT-EQUIVALENT" equiv.out; then \
	  echo "btb_bank: the push-only queue gate gave no difference (exit $$status)"; exit 1; fi; \
	echo "btb_bank: the push-only queue gate failed with a difference, as it must"
