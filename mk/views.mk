# ============================================================================
# views.mk
# Hand-off views of both levels and their check
# ============================================================================

VIEWS_DIR       := $(BUILD)/views
VIEWS_LOGS      := $(VIEWS_DIR)/logs
VIEWS_CHECK_DIR := $(CHECKS_DIR)/views
VIEW_CORNERS    := SS TT FF
VIEW_MODES      := func mbist scan_shift
VIEW_THREADS    ?= 4

# Names of the abstract's corner views and of a corner's own SPEF, where
# the extraction writes one. The kit has one set of extraction rules, so
# every corner takes final.spef until then.
abstract_SS     := slow
abstract_TT     := typical
abstract_FF     := fast
spef_corner_TT  := TYPICAL

# Liberty of a level at a corner: the cells, its SRAMs and the measured
# views of its partitions.
view_libs = $(LIB_$(2)) $($(1)_MACRO_LIBS) \
            $(foreach part,$($(1)_PARTITIONS),$(BUILD)/$(part)/$(part)_$(abstract_$(2)).lib)
view_spef = $(firstword $(wildcard $(BUILD)/$(1)/final_$(spef_corner_$(2)).spef) $(BUILD)/$(1)/final.spef)

# ----------------------------------------------------------------------------
# Views of one level
# ----------------------------------------------------------------------------

define views_level_rules

$(VIEWS_DIR)/$(1)/$(1).odb: $(BUILD)/$(1)/final.odb
	@mkdir -p $$(@D)
	cp -f $$< $$@

$(VIEWS_DIR)/$(1)/$(1).def: $(BUILD)/$(1)/final.odb
	@mkdir -p $$(@D)
	cp -f $(BUILD)/$(1)/final.def $$@

$(VIEWS_DIR)/$(1)/$(1).gds: $(BUILD)/$(1)/final.gds
	@mkdir -p $$(@D)
	cp -f $$< $$@

$(VIEWS_DIR)/$(1)/$(1).lef: $(BUILD)/$(1)/$(1).lef
	@mkdir -p $$(@D)
	cp -f $$< $$@

# Routed netlist with fill, taps and decaps, as the final stage wrote it
$(VIEWS_DIR)/$(1)/$(1)_physical.v: $(BUILD)/$(1)/final.odb
	@mkdir -p $$(@D)
	cp -f $(BUILD)/$(1)/final.v $$@

# Routed netlist of the logic alone
$(VIEWS_DIR)/$(1)/$(1).v: $(BUILD)/$(1)/final.odb scripts/write_netlist.tcl
	@mkdir -p $$(@D) $(VIEWS_LOGS)
	NETLIST_DB=$$< NETLIST_OUT=$$@ \
	  $(PNR) -no_init -no_splash -threads $(VIEW_THREADS) -exit -log $(VIEWS_LOGS)/$(1)_netlist.log \
	  scripts/write_netlist.tcl > /dev/null 2>&1 || { tail -n 20 $(VIEWS_LOGS)/$(1)_netlist.log; exit 1; }

$(1)_VIEWS := $(foreach suffix,.odb .def .gds .lef .v _physical.v,$(VIEWS_DIR)/$(1)/$(1)$(suffix)) \
              $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(1)/$(1)_$(corner).lib $(VIEWS_DIR)/$(1)/$(1)_$(corner).spef) \
              $(foreach mode,$(VIEW_MODES),$(VIEWS_DIR)/$(1)/$(1)_$(mode).sdc)

.PHONY: views-$(1)
views-$(1): $$($(1)_VIEWS)
	@cd $(VIEWS_DIR)/$(1) && ls -l $$(notdir $$($(1)_VIEWS)) | awk '{printf "%-34s %12d\n", $$$$9, $$$$5}'

endef

# Liberty and SPEF of a level at one corner
define views_corner_rules

$(VIEWS_DIR)/$(1)/$(1)_$(2).lib: $(BUILD)/$(1)/$(1)_$(abstract_$(2)).lib
	@mkdir -p $$(@D)
	cp -f $$< $$@

$(VIEWS_DIR)/$(1)/$(1)_$(2).spef: $(call view_spef,$(1),$(2))
	@mkdir -p $$(@D)
	cp -f $$< $$@

endef

# Constraints of a level in one mode, written on the routed design at SS
# and FF with the mode's own file read as the flow reads it.
define views_mode_rules

$(VIEWS_DIR)/$(1)/$(1)_$(2).sdc: $(VIEWS_DIR)/$(1)/$(1).v $(VIEWS_DIR)/$(1)/$(1)_SS.spef $(VIEWS_DIR)/$(1)/$(1)_FF.spef \
  $(call view_libs,$(1),SS) $(call view_libs,$(1),FF) scripts/handoff_sdc.tcl $$($(1)_SDC_FILES)
	@mkdir -p $(VIEWS_LOGS)
	@echo "write $$@"
	@LEVEL=$(1) MODE=$(2) NETLIST=$(VIEWS_DIR)/$(1)/$(1).v SDC_OUT=$$@ \
	  LIBS_SS="$(call view_libs,$(1),SS)" LIBS_FF="$(call view_libs,$(1),FF)" \
	  SPEF_SS=$(VIEWS_DIR)/$(1)/$(1)_SS.spef SPEF_FF=$(VIEWS_DIR)/$(1)/$(1)_FF.spef \
	  FIGURES=$(VIEWS_LOGS)/$(1)_$(2)_figures.txt \
	  sta -threads $(VIEW_THREADS) -no_init -no_splash -exit scripts/handoff_sdc.tcl > $(VIEWS_LOGS)/$(1)_$(2)_sdc.log 2>&1 \
	  || { grep -v '^Warning' $(VIEWS_LOGS)/$(1)_$(2)_sdc.log | tail -n 20; rm -f $$@; exit 1; }

# Check: the mode's own file gives the reference slack at SS and FF, and a
# plain session on the hand-off netlist, SPEF and SDC must repeat it.
$(VIEWS_CHECK_DIR)/$(1)_$(2)_reference.txt: $(VIEWS_DIR)/$(1)/$(1).v $(VIEWS_DIR)/$(1)/$(1)_SS.spef $(VIEWS_DIR)/$(1)/$(1)_FF.spef \
  $(call view_libs,$(1),SS) $(call view_libs,$(1),FF) scripts/handoff_sdc.tcl $$($(1)_SDC_FILES)
	@mkdir -p $(VIEWS_CHECK_DIR)
	@echo "reference $(1) $(2): constraints/$(1)/$(2).sdc read as the flow reads it"
	@LEVEL=$(1) MODE=$(2) NETLIST=$(VIEWS_DIR)/$(1)/$(1).v SDC_OUT=$(VIEWS_CHECK_DIR)/$(1)_$(2)_reference.sdc \
	  LIBS_SS="$(call view_libs,$(1),SS)" LIBS_FF="$(call view_libs,$(1),FF)" \
	  SPEF_SS=$(VIEWS_DIR)/$(1)/$(1)_SS.spef SPEF_FF=$(VIEWS_DIR)/$(1)/$(1)_FF.spef FIGURES=$$@.new \
	  $(STA_RUN) scripts/handoff_sdc.tcl > $(VIEWS_CHECK_DIR)/$(1)_$(2)_reference.log 2>&1 \
	  || { grep -v '^Warning' $(VIEWS_CHECK_DIR)/$(1)_$(2)_reference.log | tail -n 20; exit 1; }
	@mv -f $$@.new $$@

.PHONY: views-check-$(1)-$(2)
views-check-$(1)-$(2): $(VIEWS_CHECK_DIR)/$(1)_$(2)_reference.txt $(VIEWS_DIR)/$(1)/$(1)_$(2).sdc
	@status=0; \
	for corner in SS FF; do \
	  $(CHECKS_MAKE) views-check-$(1)-$(2)-$$$$corner || status=1; \
	done; \
	exit $$$$status

views-check-$(1)-$(2)-%: $(VIEWS_CHECK_DIR)/$(1)_$(2)_reference.txt $(VIEWS_DIR)/$(1)/$(1)_$(2).sdc
	$$(call run_check,$$(call handoff_env,$(1),$(2),$$*) SDC=$(VIEWS_DIR)/$(1)/$(1)_$(2).sdc \
	  REFERENCE=$(VIEWS_CHECK_DIR)/$(1)_$(2)_reference.txt \
	  $(STA_RUN) scripts/handoff_timing.tcl,$(VIEWS_CHECK_DIR)/$(1)_$(2)_$$*.log)

endef

handoff_env = LEVEL=$(1) MODE=$(2) CORNER=$(3) NETLIST=$(VIEWS_DIR)/$(1)/$(1).v \
              SPEF=$(VIEWS_DIR)/$(1)/$(1)_$(3).spef LIBS="$(call view_libs,$(1),$(3))" \
              REPORT_DIR=$(VIEWS_CHECK_DIR)

$(foreach level,$(LEVELS),$(eval $(call views_level_rules,$(level))))
$(foreach level,$(LEVELS),$(foreach corner,$(VIEW_CORNERS),$(eval $(call views_corner_rules,$(level),$(corner)))))
$(foreach level,$(LEVELS),$(foreach mode,$(VIEW_MODES),$(eval $(call views_mode_rules,$(level),$(mode)))))

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

.PHONY: views views-check views-check-cases pins

views: $(foreach level,$(LEVELS),views-$(level)) pins

pins: $(foreach level,$(LEVELS),doc/$(level)_pins.txt)

# Every level in every mode at SS and FF, one plain session each
views-check:
	@status=0; \
	for level in $(LEVELS); do \
	  for mode in $(VIEW_MODES); do \
	    $(CHECKS_MAKE) views-check-$$level-$$mode || status=1; \
	  done; \
	done; \
	cat $(VIEWS_CHECK_DIR)/*_SS.txt $(VIEWS_CHECK_DIR)/*_FF.txt 2>/dev/null | grep -E '^(PASS|FAIL) ' \
	  > $(VIEWS_CHECK_DIR)/summary.txt; \
	echo "views-check: $$(grep -c '^PASS' $(VIEWS_CHECK_DIR)/summary.txt) passed, $$(grep -c '^FAIL' $(VIEWS_CHECK_DIR)/summary.txt) failed"; \
	exit $$status

# The bank's functional SDC with the core clock 10 ps slower must fail.
views-check-cases: $(VIEWS_CHECK_DIR)/btb_bank_func_reference.txt $(VIEWS_DIR)/btb_bank/btb_bank_func.sdc
	@mkdir -p $(CASES_DIR)/changed_period
	python3 tests/cases/changed_period.py $(VIEWS_DIR)/btb_bank/btb_bank_func.sdc $(CASES_DIR)/changed_period/btb_bank_func.sdc clk 10
	$(call expect_failure,$(call handoff_env,btb_bank,func,SS) REPORT_DIR=$(CASES_DIR)/changed_period \
	  SDC=$(CASES_DIR)/changed_period/btb_bank_func.sdc REFERENCE=$(VIEWS_CHECK_DIR)/btb_bank_func_reference.txt \
	  $(STA_RUN) scripts/handoff_timing.tcl,changed_period,FAIL  views/btb_bank/func/SS)
