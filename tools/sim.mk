# ============================================================================
# sim.mk
# Four-state reset simulation of the RTL and netlists
# ============================================================================

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

RESETX_TB        := tests/reset_x_tb.sv
RESETX_SEED      ?= 1
RESETX_OPTIONS   := --top reset_x_tb -nospecify --threads 3
RESETX_ROOT       = $(BUILD)/resetx
SRAM_MODELS       = $(wildcard sim/*.sv)

# The kit's models cover the RVT cells only. The LVT and SLVT twins are
# written into the build folder at run time and never kept in the tree.
CELL_MODEL_DIR    = $(PLATFORM_DIR)/verilog/stdcell
RVT_CELL_MODELS   = $(wildcard $(CELL_MODEL_DIR)/asap7sc7p5t_*_RVT_*.v)
CELL_MODELS       = $(RVT_CELL_MODELS) \
                    $(foreach flavor,LVT SLVT,$(patsubst $(CELL_MODEL_DIR)/%,$(RESETX_ROOT)/models/%, \
                      $(subst _RVT_,_$(flavor)_,$(RVT_CELL_MODELS))))

# The clock gate wrapper instantiates the kit's ICG cell, so the RTL needs
# the sequential models as well.
RTL_CELL_MODELS   = $(wildcard $(CELL_MODEL_DIR)/asap7sc7p5t_SEQ_RVT_*.v)

# ----------------------------------------------------------------------------
# One run
# ----------------------------------------------------------------------------

# Run (name, defines, files, library files, netlist, expected). A run whose
# netlist does not exist yet is skipped. The simulator exits 1 on the
# testbench's $error, and a run expected to fail passes only then.
define resetx_run
	@if [ -n "$(5)" ] && [ ! -f "$(5)" ]; then echo "$(1): skipped, no $(5)"; exit 0; fi; \
	mkdir -p $(RESETX_ROOT)/$(1) && cd $(RESETX_ROOT)/$(1) || exit 1; \
	printf '%s\n' $(abspath $(3)) $(foreach file,$(4),-v $(abspath $(file))) > files.f; \
	start=$$(date +%s); \
	$(SIM) sim -f files.f $(RESETX_OPTIONS) $(2) --seed $(RESETX_SEED) > sim.log 2>&1; status=$$?; \
	echo "$(1): exit $$status in $$(( $$(date +%s) - start )) s; $$(grep -h 'reset_x: [0-9]' sim.log)"; \
	grep -h -m 5 '^ERROR' sim.log; \
	$(if $(filter fail,$(6)),[ $$status -ne 0 ] || { echo "$(1): passed and must fail"; exit 1; }; \
	echo "$(1): failed as it must",exit $$status)
endef

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

.PHONY: reset-x reset-x-rtl reset-x-netlist reset-x-bad reset-x-models

reset-x: reset-x-rtl reset-x-netlist reset-x-bad

reset-x-rtl:
	$(call resetx_run,rtl_top,,$(stonefish_btb_FILES) $(SRAM_MODELS) $(RESETX_TB),$(RTL_CELL_MODELS))
	$(call resetx_run,rtl_bank,+define+RESET_X_BANK,$(btb_bank_FILES) $(SRAM_MODELS) $(RESETX_TB),$(RTL_CELL_MODELS))

reset-x-models:
	@mkdir -p $(RESETX_ROOT)/models
	@python3 scripts/cell_models.py $(CELL_MODEL_DIR) $(RESETX_ROOT)/models

# Each bank netlist alone, and each top netlist with the bank netlist of
# the same kind (the synthesized one where the bank has no layout netlist).
BANK_SYNTH_NETLIST  = $(BUILD)/btb_bank/synth.v
BANK_LAYOUT_NETLIST = $(BUILD)/equiv/btb_bank/layout.v
TOP_SYNTH_NETLIST   = $(BUILD)/stonefish_btb/synth.v
TOP_LAYOUT_NETLIST  = $(BUILD)/equiv/stonefish_btb/layout.v

reset-x-netlist: reset-x-models
	$(call resetx_run,bank_synth,+define+RESET_X_BANK, \
	  $(RTL_PACKAGE) $(BANK_SYNTH_NETLIST) $(SRAM_MODELS) $(RESETX_TB),$(CELL_MODELS),$(BANK_SYNTH_NETLIST))
	$(call resetx_run,bank_layout,+define+RESET_X_BANK, \
	  $(RTL_PACKAGE) $(BANK_LAYOUT_NETLIST) $(SRAM_MODELS) $(RESETX_TB),$(CELL_MODELS),$(BANK_LAYOUT_NETLIST))
	$(call resetx_run,top_synth,, \
	  $(RTL_PACKAGE) $(TOP_SYNTH_NETLIST) $(BANK_SYNTH_NETLIST) $(SRAM_MODELS) $(RESETX_TB), \
	  $(CELL_MODELS),$(TOP_SYNTH_NETLIST))
	$(call resetx_run,top_layout,, \
	  $(RTL_PACKAGE) $(TOP_LAYOUT_NETLIST) \
	  $(firstword $(wildcard $(BANK_LAYOUT_NETLIST)) $(BANK_SYNTH_NETLIST)) $(SRAM_MODELS) $(RESETX_TB), \
	  $(CELL_MODELS),$(TOP_LAYOUT_NETLIST))

# The FTQ output valid left without its reset, in a copy of the RTL, must
# make the run fail.
RESETX_BAD_FILE  := rtl/top/ftq.sv
RESETX_BAD_LINE  := out_valid    <= 1'b0;
RESETX_BAD_COPY   = $(RESETX_ROOT)/bad/$(notdir $(RESETX_BAD_FILE))

reset-x-bad:
	@mkdir -p $(RESETX_ROOT)/bad
	@sed "s/^\( *\)$(RESETX_BAD_LINE)$$/\`ifndef RESET_X_UNRESET_VALID\n\1$(RESETX_BAD_LINE)\n\`endif/" \
	  $(RESETX_BAD_FILE) > $(RESETX_BAD_COPY)
	@grep -q RESET_X_UNRESET_VALID $(RESETX_BAD_COPY) \
	  || { echo "no reset of the FTQ output valid in $(RESETX_BAD_FILE)"; exit 1; }
	$(call resetx_run,bad,+define+RESET_X_UNRESET_VALID, \
	  $(filter-out $(RESETX_BAD_FILE),$(stonefish_btb_FILES)) $(RESETX_BAD_COPY) $(SRAM_MODELS) $(RESETX_TB), \
	  $(RTL_CELL_MODELS),,fail)
