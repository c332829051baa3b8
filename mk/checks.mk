# ============================================================================
# checks.mk
# Own checks of flat timing, budgets and partition layout
# ============================================================================

CHECKS_DIR    ?= $(BUILD)/checks
CHECK_THREADS ?= 4
STA_RUN        = sta -threads $(CHECK_THREADS) -no_init -no_splash -exit
OPENROAD_RUN   = openroad -threads $(CHECK_THREADS) -no_init -no_splash -exit
CHECK_MODES   := func mbist scan_shift
CHECK_CORNERS := SS FF
SRAM_LIBS      = $(btb_bank_MACRO_LIBS)

# The summary targets call make again for each session, so that one failed
# session does not stop the rest. A flat session takes 3 to 17 minutes, and
# make -j with CHECK_THREADS=1 runs several side by side.
CHECKS_MAKE   ?= $(MAKE) --no-print-directory

export SRAM_LIBS

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

# CHECK_SOURCE = final reads the routed levels with the parasitics that the
# flow extracts, a corner's own SPEF where there is one. The kit has one set
# of extraction rules, so one SPEF can serve both corners.
# CHECK_SOURCE = estimate reads the placed top with parasitics estimated from
# placement, beside the routed bank. Its clocks stay ideal, because a placed
# top has no tree, so every timing check fails on such data.
CHECK_SOURCE  ?= final

# Folder of the routed top under check
TOP_DIR       ?= $(BUILD)/stonefish_btb
spef_corner_SS := SLOW
spef_corner_FF := FAST

ifeq ($(CHECK_SOURCE),estimate)
ESTIMATE_DIR  := $(CHECKS_DIR)/estimate
TOP_DEF       ?= $(BUILD)/stonefish_btb/place.def
TOP_NETLIST   ?= $(ESTIMATE_DIR)/stonefish_btb.v
BANK_NETLIST  ?= $(ESTIMATE_DIR)/btb_bank.v
top_spef       = $(ESTIMATE_DIR)/stonefish_btb.spef
bank_spef      = $(ESTIMATE_DIR)/btb_bank.spef
CHECK_CLOCKS  ?= ideal
CHECK_INPUTS  := $(ESTIMATE_DIR)/stonefish_btb.spef $(ESTIMATE_DIR)/btb_bank.spef
else
TOP_DEF       ?= $(TOP_DIR)/final.def
TOP_NETLIST   ?= $(TOP_DIR)/final.v
BANK_NETLIST  ?= $(BUILD)/btb_bank/final.v
final_spef     = $(firstword $(wildcard $(1)/final_$(spef_corner_$(2)).spef) $(1)/final.spef)
top_spef       = $(call final_spef,$(TOP_DIR),$(1))
bank_spef      = $(call final_spef,$(BUILD)/btb_bank,$(1))
CHECK_CLOCKS  ?= propagated
CHECK_INPUTS  :=
endif
BANK_DEF      ?= $(BUILD)/btb_bank/final.def

flat_env = MODE=$(1) CORNER=$(2) CLOCKS=$(CHECK_CLOCKS) \
           TOP_NETLIST=$(TOP_NETLIST) BANK_NETLIST=$(BANK_NETLIST) \
           TOP_SPEF=$(call top_spef,$(2)) BANK_SPEF=$(call bank_spef,$(2))

kit_env  = TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS)"

# Runs one check, keeps its log, and passes its exit status on.
define run_check
	@mkdir -p $(dir $(2))
	@set -o pipefail; $(1) 2>&1 | grep -v '^Warning 1212' > $(2); status=$$?; \
	  grep -E '^(PASS|FAIL) ' $(2) || { echo "FAIL  no verdict in $(2)"; tail -n 5 $(2); status=1; }; \
	  exit $$status
endef

# ----------------------------------------------------------------------------
# Estimated parasitics of the placed top
# ----------------------------------------------------------------------------

$(CHECKS_DIR)/estimate/stonefish_btb.spef: $(BUILD)/stonefish_btb/place.def scripts/parasitics.tcl
	@mkdir -p $(@D)
	$(stonefish_btb_ENV) $(kit_env) DEF=$< PARASITICS=estimate \
	  NETLIST_OUT=$(@D)/stonefish_btb.v SPEF_OUT=$@ \
	  $(OPENROAD_RUN) scripts/parasitics.tcl > $(@D)/stonefish_btb.log 2>&1 \
	  || { tail -n 20 $(@D)/stonefish_btb.log; exit 1; }

$(CHECKS_DIR)/estimate/btb_bank.spef: $(BUILD)/btb_bank/final.def scripts/parasitics.tcl
	@mkdir -p $(@D)
	$(btb_bank_ENV) $(kit_env) DEF=$< PARASITICS=extract \
	  NETLIST_OUT=$(@D)/btb_bank.v SPEF_OUT=$@ \
	  $(OPENROAD_RUN) scripts/parasitics.tcl > $(@D)/btb_bank.log 2>&1 \
	  || { tail -n 20 $(@D)/btb_bank.log; exit 1; }

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

.PHONY: checks checks-flat checks-sram checks-budgets checks-budget-files checks-budget-table budget-table \
        checks-layout checks-port-registers checks-cases checks-cases-port-registers

# Flat timing in every mode at both corners, one session each; the
# functional sessions also judge the SRAM paths of every copy.
checks-flat: $(CHECK_INPUTS)
	@status=0; \
	for mode in $(CHECK_MODES); do \
	  for corner in $(CHECK_CORNERS); do \
	    $(CHECKS_MAKE) checks-flat-$$mode-$$corner || status=1; \
	  done; \
	done; \
	exit $$status

checks-flat-%: $(CHECK_INPUTS)
	$(call run_check,$(call flat_env,$(word 1,$(subst -, ,$*)),$(word 2,$(subst -, ,$*))) \
	  REPORT_DIR=$(CHECKS_DIR)/flat \
	  $(STA_RUN) scripts/flat_timing.tcl,$(CHECKS_DIR)/flat/$*.log)

# SRAM paths of the routed bank alone
checks-sram: $(CHECK_INPUTS)
	@status=0; \
	for corner in $(CHECK_CORNERS); do \
	  $(CHECKS_MAKE) checks-sram-$$corner || status=1; \
	done; \
	exit $$status

checks-sram-%: $(CHECK_INPUTS)
	$(call run_check,CORNER=$* BANK_NETLIST=$(BANK_NETLIST) BANK_SPEF=$(call bank_spef,$*) \
	  BANK_SDC=constraints/btb_bank/func.sdc REPORT_DIR=$(CHECKS_DIR)/sram \
	  $(STA_RUN) scripts/sram_paths.tcl,$(CHECKS_DIR)/sram/$*.log)

# Bank port budgets, flat in func and mbist: the top's shares, input edges
# and port register skew at SS, and its hold side at FF, one session each.
# Then the routed bank alone at its budgeted input edges, the budget files
# against their table, and the committed table against the run's.
BUDGET_MODES     := func mbist
BUDGET_RUN_TABLE  = $(CHECKS_DIR)/budgets/table_func-SS.txt
BUDGET_COMMITTED := doc/btb_bank_budgets.txt

checks-budgets: $(CHECK_INPUTS)
	@status=0; \
	for mode in $(BUDGET_MODES); do \
	  for corner in $(CHECK_CORNERS); do \
	    $(CHECKS_MAKE) checks-budgets-$$mode-$$corner || status=1; \
	  done; \
	  $(CHECKS_MAKE) checks-bank-edges-$$mode || status=1; \
	done; \
	$(CHECKS_MAKE) checks-budget-files || status=1; \
	$(CHECKS_MAKE) checks-budget-table || status=1; \
	exit $$status

checks-budgets-%: $(CHECK_INPUTS)
	$(call run_check,$(call flat_env,$(word 1,$(subst -, ,$*)),$(word 2,$(subst -, ,$*))) \
	  TOP_DEF=$(TOP_DEF) BANK_CONFIG=signoff/btb_bank.toml \
	  BUDGET_TABLE=$(CHECKS_DIR)/budgets/table_$*.txt REPORT_DIR=$(CHECKS_DIR)/budgets \
	  $(STA_RUN) scripts/port_budgets.tcl,$(CHECKS_DIR)/budgets/$*.log)

checks-bank-edges-%:
	$(call run_check,MODE=$* CORNER=SS BANK_NETLIST=$(BANK_NETLIST) BANK_SPEF=$(call bank_spef,SS) \
	  REPORT_DIR=$(CHECKS_DIR)/budgets $(STA_RUN) scripts/bank_edges.tcl,$(CHECKS_DIR)/budgets/bank_$*.log)

checks-budget-files:
	@python3 scripts/budget_files.py --check $(CHECKS_DIR)/budgets/files_summary.txt

# The committed table is that of the released top. The ECO'd top's checks
# write a table of their own, which is not compared.
checks-budget-table:
ifeq ($(TOP_DIR),$(BUILD)/stonefish_btb)
	@python3 scripts/budget_table.py --check $(BUDGET_COMMITTED) \
	  --summary $(CHECKS_DIR)/budgets/table_summary.txt $(BUDGET_RUN_TABLE)
else
	@echo "N/A   budgets/table            $(BUDGET_COMMITTED) holds the table of the released top, not of $(TOP_DIR)"
endif

budget-table:
	python3 scripts/budget_table.py --build $(BUILD) --write $(BUDGET_COMMITTED) $(BUDGET_RUN_TABLE)

# The floorplan check on the final databases, then the SRAM channels and
# threshold mix that it does not cover.
checks-layout:
	@status=0; \
	mkdir -p $(CHECKS_DIR)/layout; \
	echo "# written by tests/check_layout.tcl through mk/checks.mk" > $(CHECKS_DIR)/layout/floorplan_summary.txt; \
	for level in btb_bank stonefish_btb; do \
	  def=$(BANK_DEF); [ $$level = btb_bank ] || def=$(TOP_DEF); \
	  LEVEL=$$level DEF=$$def $(OPENROAD_RUN) tests/check_layout.tcl > $(CHECKS_DIR)/layout/$$level.log 2>&1 || status=1; \
	  sed -n -E "s#^(PASS|FAIL)  #\1  $$level/#p" $(CHECKS_DIR)/layout/$$level.log >> $(CHECKS_DIR)/layout/floorplan_summary.txt; \
	  grep -E '^(FAIL|CHECK_LAYOUT)' $(CHECKS_DIR)/layout/$$level.log || { echo "FAIL  $$level: no verdict from tests/check_layout.tcl on $$def"; status=1; }; \
	done; \
	$(btb_bank_ENV) $(kit_env) BANK_DEF=$(BANK_DEF) TOP_DEF=$(TOP_DEF) REPORT_DIR=$(CHECKS_DIR)/layout \
	  $(OPENROAD_RUN) scripts/partition_layout.tcl > $(CHECKS_DIR)/layout/partition.log 2>&1 || status=1; \
	grep -E '^(PASS|FAIL) ' $(CHECKS_DIR)/layout/partition.log || { echo "FAIL  no verdict in partition.log"; status=1; }; \
	exit $$status

# Distance from each top port pin to its first or last register
checks-port-registers:
	$(call run_check,$(stonefish_btb_ENV) $(kit_env) TOP_DEF=$(TOP_DEF) TOP_CONFIG=signoff/stonefish_btb.toml \
	  TOP_SETTINGS=flow/stonefish_btb/setup.tcl REPORT_DIR=$(CHECKS_DIR)/port_registers \
	  $(OPENROAD_RUN) scripts/port_registers.tcl,$(CHECKS_DIR)/port_registers/run.log)

# Every check, with one summary of all verdicts
checks:
	@status=0; \
	for check in checks-layout checks-port-registers checks-sram checks-budgets checks-flat; do \
	  $(CHECKS_MAKE) $$check || status=1; \
	done; \
	cat $(foreach check,layout port_registers sram budgets flat,$(CHECKS_DIR)/$(check)/*summary.txt) 2>/dev/null \
	  | grep -E '^(PASS|FAIL) ' > $(CHECKS_DIR)/summary.txt; \
	echo "checks: $$(grep -c '^PASS' $(CHECKS_DIR)/summary.txt) passed, $$(grep -c '^FAIL' $(CHECKS_DIR)/summary.txt) failed"; \
	exit $$status

# ----------------------------------------------------------------------------
# Bad inputs
# ----------------------------------------------------------------------------

# Each case must make its check fail with the reason named here.
CASES_DIR := $(CHECKS_DIR)/cases

define expect_failure
	@mkdir -p $(CASES_DIR)
	@if $(1) > $(CASES_DIR)/$(2).log 2>&1; then \
	  echo "case $(2): the check passed"; exit 1; \
	elif grep -q -- '$(3)' $(CASES_DIR)/$(2).log; then \
	  echo "case $(2): failed as expected ($(3))"; \
	else \
	  echo "case $(2): failed without '$(3)'"; tail -n 5 $(CASES_DIR)/$(2).log; exit 1; \
	fi
endef

checks-cases: $(CHECK_INPUTS) checks-cases-port-registers
	$(call expect_failure,$(call flat_env,func,SS) TOP_SPEF=tests/cases/absent/stonefish_btb_SLOW.spef \
	  REPORT_DIR=$(CASES_DIR)/missing_spef $(STA_RUN) scripts/flat_timing.tcl,missing_spef,missing input tests/cases/absent)
	$(call expect_failure,$(call flat_env,func,SS) BANK_SDC_DIR=tests/cases/bank_false_path \
	  REPORT_DIR=$(CASES_DIR)/bank_false_path $(STA_RUN) scripts/flat_timing.tcl,bank_false_path,has set_false_path)
	$(call expect_failure,CORNER=SS BANK_NETLIST=$(BANK_NETLIST) BANK_SPEF=$(call bank_spef,SS) \
	  BANK_SDC=tests/cases/bank_fast_clock.sdc REPORT_DIR=$(CASES_DIR)/bank_fast_clock \
	  $(STA_RUN) scripts/sram_paths.tcl,bank_fast_clock,FAIL  sram/btb_bank)
	$(call expect_failure,$(call flat_env,func,SS) TOP_DEF=$(TOP_DEF) BANK_CONFIG=signoff/btb_bank.toml \
	  BANK_SDC_DIR=tests/cases/bank_wide_budget BUDGET_TABLE=$(CASES_DIR)/bank_wide_budget/proposed_budgets.txt \
	  REPORT_DIR=$(CASES_DIR)/bank_wide_budget $(STA_RUN) scripts/port_budgets.tcl,bank_wide_budget,constraints and configuration differ: lookup)
	$(call expect_failure,$(call flat_env,func,SS) TOP_DEF=$(TOP_DEF) BANK_CONFIG=tests/cases/bank_short_budget/btb_bank.toml \
	  BANK_SDC_DIR=tests/cases/bank_short_budget BUDGET_TABLE=$(CASES_DIR)/bank_short_budget/proposed_budgets.txt \
	  REPORT_DIR=$(CASES_DIR)/bank_short_budget $(STA_RUN) scripts/port_budgets.tcl,bank_short_budget,budget beyond the bank limit: result_l2_slots)
	$(call expect_failure,$(call flat_env,func,SS) TOP_DEF=$(TOP_DEF) BANK_CONFIG=signoff/btb_bank.toml \
	  BANK_SDC_DIR=tests/cases/bank_slow_edge BUDGET_TABLE=$(CASES_DIR)/bank_slow_edge/table.txt \
	  REPORT_DIR=$(CASES_DIR)/bank_slow_edge $(STA_RUN) scripts/port_budgets.tcl,bank_slow_edge,edge beyond the budget: lookup_va)
	$(call expect_failure,MODE=func CORNER=SS BANK_NETLIST=$(BANK_NETLIST) BANK_SPEF=$(call bank_spef,SS) \
	  BANK_SDC_DIR=tests/cases/bank_late_reset REPORT_DIR=$(CASES_DIR)/bank_late_reset \
	  $(STA_RUN) scripts/bank_edges.tcl,bank_late_reset,negative slack: rst_n)
	$(call expect_failure,python3 scripts/budget_files.py --table tests/cases/budget_table_changed.csv \
	  --check $(CASES_DIR)/budget_table_changed/files_summary.txt,budget_table_changed,not written from tests/cases)
	$(call expect_failure,python3 scripts/budget_table.py --check tests/cases/budget_table_edited.txt \
	  --summary $(CASES_DIR)/budget_table_edited/table_summary.txt $(BUDGET_RUN_TABLE),budget_table_edited,differs from .*table_func-SS.txt)
	$(call expect_failure,$(btb_bank_ENV) $(kit_env) BANK_DEF=tests/cases/wide_sram_channel.def TOP_DEF=$(TOP_DEF) \
	  REPORT_DIR=$(CASES_DIR)/wide_sram_channel $(OPENROAD_RUN) scripts/partition_layout.tcl,wide_sram_channel,over 10.0 um: way1 to way2)

# The east case has a dp_override register deep in the spine. Two copies
# move it back: the window case to 13 um from the spine edge, within the
# distance limit but off its mouth, and the south case beside its mouth,
# with the resolve register 300 um from its pin.
port_register_case = $(stonefish_btb_ENV) $(kit_env) TOP_DEF=$(1) TOP_CONFIG=signoff/stonefish_btb.toml \
  TOP_SETTINGS=flow/stonefish_btb/setup.tcl REPORT_DIR=$(CASES_DIR)/$(2) $(OPENROAD_RUN) scripts/port_registers.tcl

checks-cases-port-registers:
	$(call expect_failure,$(call port_register_case,tests/cases/far_port_register.def,far_port_register),far_port_register,FAIL  ports/dp_override .*east.* 1 over the limit.* 1 off the window of mouth 2)
	@sed -e '/far_register DFF/s/( 170000 /( 188000 /' \
	  tests/cases/far_port_register.def > $(CASES_DIR)/port_register_off_mouth.def
	$(call expect_failure,$(call port_register_case,$(CASES_DIR)/port_register_off_mouth.def,port_register_off_mouth),port_register_off_mouth,FAIL  ports/dp_override .*(east.* most). 1 off the window of mouth 2)
	@sed -e '/far_register DFF/s/( 170000 /( 197000 /' -e '/resolve_register DFF/s/( 176000 40230 )/( 176000 300240 )/' \
	  tests/cases/far_port_register.def > $(CASES_DIR)/far_south_register.def
	$(call expect_failure,$(call port_register_case,$(CASES_DIR)/far_south_register.def,far_south_register),far_south_register,FAIL  ports/resolve_data .*south.* 1 over the limit)

# ----------------------------------------------------------------------------
# Excerpt
# ----------------------------------------------------------------------------

# The worst paths across a bank boundary in the flat reports, for the
# runs record. FLAT_RUN names the layouts that checks-flat timed, such as
# "layouts of commit 743d9de (runs b14 and t20)".
.PHONY: flat-excerpt
flat-excerpt:
	@test -n "$(FLAT_RUN)" || { echo "flat-excerpt: FLAT_RUN must name the layouts of $(CHECKS_DIR)/flat"; exit 1; }
	python3 scripts/flat_excerpt.py --reports $(CHECKS_DIR)/flat --run "$(FLAT_RUN)" runs/excerpts/flat_timing.txt
