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
# netlist is missing fails. The simulator exits 1 on the testbench's $error,
# and a run expected to fail passes only then.
define resetx_run
	@if [ -n "$(5)" ] && [ ! -f "$(5)" ]; then echo "$(1): FAIL, no $(5)"; exit 1; fi; \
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
# the same kind.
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
	  $(BANK_LAYOUT_NETLIST) $(SRAM_MODELS) $(RESETX_TB), \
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

# ============================================================================
# Scan shift and memory test simulations
# ============================================================================

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

SIMNET_ROOT       = $(BUILD)/simnet
SIMNET_THREADS   ?= 4
SIMNET_SEED      ?= 1
SIMNET_OPTIONS   := -nospecify --threads $(SIMNET_THREADS)

# Netlists under test. The top netlist reads the bank netlist for every
# bank copy.
SCAN_BANK_NETLIST  ?= $(BUILD)/btb_bank/final.v
SCAN_TOP_NETLIST   ?= $(TOP_DIR)/final.v
SCAN_ROOT           = $(SIMNET_ROOT)/scan
SCAN_TB            := tests/scan_shift_tb.sv
SCAN_LEFS           = $(CELL_LEFS) $(btb_bank_MACRO_LEFS)
SCAN_FAULT         := tests/cases/scan_fault.py
PHYSICAL_CELLS      = $(SIMNET_ROOT)/physical_cells.v

$(PHYSICAL_CELLS): scripts/physical_cells.py
	@mkdir -p $(@D)
	@python3 scripts/physical_cells.py $@ $(CELL_LEFS)

# ----------------------------------------------------------------------------
# One scan run
# ----------------------------------------------------------------------------

# Run (name, defines, netlists with the level's own first, top module,
# expected). The chain trace and the shift are judged apart, and a run
# passes only when both pass. A missing netlist fails the run. A run
# expected to fail passes only when the trace or the bench reports a fault.
define scan_run
	@for netlist in $(3); do [ -f $$netlist ] || { echo "$(1): no netlist $$netlist"; exit 1; }; done; \
	mkdir -p $(SCAN_ROOT)/$(1) || exit 1; \
	rm -f $(SCAN_ROOT)/$(1)/scan_chains.svh $(SCAN_ROOT)/$(1)/chains.txt; \
	python3 scripts/scan_chains.py --netlist $(3) --lef $(SCAN_LEFS) --top $(4) \
	  --include $(SCAN_ROOT)/$(1)/scan_chains.svh --report $(SCAN_ROOT)/$(1)/chains.txt \
	  > $(SCAN_ROOT)/$(1)/trace.log 2>&1; trace=$$?; \
	cat $(SCAN_ROOT)/$(1)/trace.log; \
	[ -f $(SCAN_ROOT)/$(1)/scan_chains.svh ] || { echo "$(1): the trace wrote no chains"; exit 1; }; \
	cd $(SCAN_ROOT)/$(1) || exit 1; \
	printf '%s\n' $(abspath $(RTL_PACKAGE) $(3) $(SRAM_MODELS) $(SCAN_TB)) \
	  $(foreach file,$(CELL_MODELS) $(PHYSICAL_CELLS),-v $(abspath $(file))) > files.f; \
	start=$$(date +%s); \
	$(SIM) sim -f files.f --top scan_shift_tb $(SIMNET_OPTIONS) +incdir+. $(2) --seed $(SIMNET_SEED) \
	  > sim.log 2>&1; status=$$?; \
	grep -q '^scan_shift: PASS' sim.log || [ $$status -ne 0 ] || status=1; \
	echo "$(1): trace exit $$trace, shift exit $$status in $$(( $$(date +%s) - start )) s"; \
	grep -h '^scan_shift: \([0-9]\|PASS\)' sim.log; grep -h -m 5 '^ERROR' sim.log; \
	$(if $(filter fail,$(5)), \
	  grep -q '^scan_chains: ERROR' $(SCAN_ROOT)/$(1)/trace.log || grep -q 'scan_shift: FAIL' sim.log \
	    || { echo "$(1): passed or failed without a finding and must fail"; exit 1; }; \
	  echo "$(1): failed as it must", \
	  [ $$trace -eq 0 ] && [ $$status -eq 0 ])
endef

# Netlist copy with one scan fault (name, netlists, top module, fault)
define scan_fault_copy
	@for netlist in $(2); do [ -f $$netlist ] || { echo "$(1): no netlist $$netlist"; exit 1; }; done
	@mkdir -p $(SCAN_ROOT)/$(1)
	python3 $(SCAN_FAULT) --netlist $(2) --lef $(SCAN_LEFS) --top $(3) --fault $(4) \
	  --output $(SCAN_ROOT)/$(1)/netlist.v
endef

# ----------------------------------------------------------------------------
# Scan targets
# ----------------------------------------------------------------------------

.PHONY: scan-shift scan-shift-bank scan-shift-top scan-shift-bad scan-shift-bad-bank scan-shift-bad-top

scan-shift: scan-shift-bank scan-shift-top

scan-shift-bank: reset-x-models $(PHYSICAL_CELLS)
	$(call scan_run,bank,+define+SCAN_BANK,$(SCAN_BANK_NETLIST),btb_bank)

scan-shift-top: reset-x-models $(PHYSICAL_CELLS)
	$(call scan_run,top,,$(SCAN_TOP_NETLIST) $(SCAN_BANK_NETLIST),stonefish_btb)

# A cut link and a flop outside the shift in the bank, two flops exchanged
# between top chains 0 and 1, and a flop of top chain 1 on the ring clock
# must each fail.
scan-shift-bad: scan-shift-bad-bank scan-shift-bad-top

scan-shift-bad-bank: reset-x-models $(PHYSICAL_CELLS)
	$(call scan_fault_copy,bad_cut,$(SCAN_BANK_NETLIST),btb_bank,cut 5:100)
	$(call scan_run,bad_cut,+define+SCAN_BANK,$(SCAN_ROOT)/bad_cut/netlist.v,btb_bank,fail)
	$(call scan_fault_copy,bad_enable,$(SCAN_BANK_NETLIST),btb_bank,enable 7:40)
	$(call scan_run,bad_enable,+define+SCAN_BANK,$(SCAN_ROOT)/bad_enable/netlist.v,btb_bank,fail)

scan-shift-bad-top: reset-x-models $(PHYSICAL_CELLS)
	$(call scan_fault_copy,bad_swap,$(SCAN_TOP_NETLIST) $(SCAN_BANK_NETLIST),stonefish_btb,swap 0:60 1:150)
	$(call scan_run,bad_swap,,$(SCAN_ROOT)/bad_swap/netlist.v $(SCAN_BANK_NETLIST),stonefish_btb,fail)
	$(call scan_fault_copy,bad_clock,$(SCAN_TOP_NETLIST) $(SCAN_BANK_NETLIST),stonefish_btb,clock 1:120 ring_clk)
	$(call scan_run,bad_clock,,$(SCAN_ROOT)/bad_clock/netlist.v $(SCAN_BANK_NETLIST),stonefish_btb,fail)

# ----------------------------------------------------------------------------
# Memory test record
# ----------------------------------------------------------------------------

MBIST_ROOT          = $(SIMNET_ROOT)/mbist
MBIST_TB           := tests/mbist_record_tb.sv
MBIST_TOP_NETLIST  ?= $(SCAN_TOP_NETLIST)
MBIST_BANK_NETLIST ?= $(SCAN_BANK_NETLIST)
MBIST_FAULT        ?= +FAULT_BANK=5 +FAULT_SRAM=2
MBIST_RTL_FILES     = $(or $(TOP_RTL_FILES),$(stonefish_btb_FILES)) $(SRAM_MODELS) $(MBIST_TB)
MBIST_NETLIST_FILES = $(RTL_PACKAGE) $(MBIST_TOP_NETLIST) $(MBIST_BANK_NETLIST) $(SRAM_MODELS) $(MBIST_TB)

# Run (name, defines and plusargs, files, library files, expected). A
# missing netlist fails the run, and a run expected to fail passes only
# when the bench itself reports a failure.
define mbist_run
	@for file in $(3); do [ -f $$file ] || { echo "$(1): no file $$file"; exit 1; }; done; \
	mkdir -p $(MBIST_ROOT)/$(1) && cd $(MBIST_ROOT)/$(1) || exit 1; \
	printf '%s\n' $(abspath $(3)) $(foreach file,$(4),-v $(abspath $(file))) > files.f; \
	start=$$(date +%s); \
	$(SIM) sim -f files.f --top mbist_record_tb $(SIMNET_OPTIONS) $(2) --seed $(SIMNET_SEED) \
	  > sim.log 2>&1; status=$$?; \
	grep -q '^mbist_record: PASS' sim.log || [ $$status -ne 0 ] || status=1; \
	echo "$(1): exit $$status in $$(( $$(date +%s) - start )) s"; \
	grep -h '^mbist_record: ' sim.log | sed 's/^/  /' > record.txt; cat record.txt; \
	grep -h -m 5 '^ERROR' sim.log; \
	$(if $(filter fail,$(5)), \
	  grep -q 'mbist_record: FAIL' sim.log \
	    || { echo "$(1): passed or failed without a finding and must fail"; exit 1; }; \
	  echo "$(1): failed as it must", \
	  exit $$status)
endef

.PHONY: mbist-record mbist-record-rtl mbist-record-netlist mbist-record-sweep mbist-record-bad

# The four runs' lines are gathered into one record.
MBIST_RECORD_RUNS := rtl_clean rtl_fault netlist_clean netlist_fault

mbist-record: mbist-record-rtl mbist-record-netlist
	@{ echo "March record written by make mbist-record, seed $(SIMNET_SEED)"; \
	  echo "Netlists: $(MBIST_TOP_NETLIST) $(MBIST_BANK_NETLIST)"; \
	  for run in $(MBIST_RECORD_RUNS); do echo "$$run"; cat $(MBIST_ROOT)/$$run/record.txt; done; } \
	  > $(MBIST_ROOT)/record.txt
	@echo "record: $(MBIST_ROOT)/record.txt"

mbist-record-rtl:
	$(call mbist_run,rtl_clean,,$(MBIST_RTL_FILES),$(RTL_CELL_MODELS))
	$(call mbist_run,rtl_fault,$(MBIST_FAULT),$(MBIST_RTL_FILES),$(RTL_CELL_MODELS))

mbist-record-netlist: reset-x-models $(PHYSICAL_CELLS)
	$(call mbist_run,netlist_clean,+define+MBIST_NETLIST,$(MBIST_NETLIST_FILES),$(CELL_MODELS) $(PHYSICAL_CELLS))
	$(call mbist_run,netlist_fault,+define+MBIST_NETLIST $(MBIST_FAULT),$(MBIST_NETLIST_FILES), \
	  $(CELL_MODELS) $(PHYSICAL_CELLS))

# A clean run and one run with a fault in each of the 40 SRAMs
mbist-record-sweep: reset-x-models $(PHYSICAL_CELLS)
	$(call mbist_run,rtl_sweep,+SWEEP,$(MBIST_RTL_FILES),$(RTL_CELL_MODELS))
	$(call mbist_run,netlist_sweep,+define+MBIST_NETLIST +SWEEP,$(MBIST_NETLIST_FILES), \
	  $(CELL_MODELS) $(PHYSICAL_CELLS))

# A wrong bank expected for the fault, and a fail expected where no fault
# was injected, must each fail.
mbist-record-bad:
	$(call mbist_run,bad_naming,-f $(abspath tests/cases/mbist_wrong_bank.args), \
	  $(MBIST_RTL_FILES),$(RTL_CELL_MODELS),fail)
	$(call mbist_run,bad_no_fault,-f $(abspath tests/cases/mbist_no_fault.args), \
	  $(MBIST_RTL_FILES),$(RTL_CELL_MODELS),fail)
