# ============================================================================
# Makefile
# Stages of the bank partition and the top level
# ============================================================================

include tools/tools.mk

SHELL        := /bin/bash
BUILD        := build
LEVELS       := btb_bank stonefish_btb
RTL_PACKAGE  := rtl/common/btb_pkg.sv

# ----------------------------------------------------------------------------
# Kit
# ----------------------------------------------------------------------------

PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR      := $(PLATFORM_DIR)/lib/NLDM
TECH_LEF     := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS    := $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
CELL_GDS     := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

# Liberty of one corner in every threshold flavor, RVT first.
corner_libs   = $(foreach vt,RVT LVT SLVT, \
                  $(filter-out %FAKE.lib,$(wildcard $(LIB_DIR)/asap7sc7p5t_*_$(vt)_$(1)_nldm_*.lib*)))
LIB_SS       := $(call corner_libs,SS)
LIB_FF       := $(call corner_libs,FF)
LIB_TT       := $(call corner_libs,TT)

SDC_HELPER_DIR := /opt/signoff

export PLATFORM_DIR TECH_LEF CELL_LEFS LIB_SS LIB_FF LIB_TT RTL_PACKAGE THREADS SDC_HELPER_DIR

# ----------------------------------------------------------------------------
# Synthesis settings
# ----------------------------------------------------------------------------

# DFFHQx4 and the asynchronous flops have no scan twin, and scan flops come
# in only by the swap after the floorplan. The fractional drives are barred
# as in the kit, to keep pins apart.
SYNTH_DONT_USE := DFFHQx4* DFFASRHQN* SDF* *x1p*_ASAP7* *xp*_ASAP7*
SYNTH_EFFORT   := medium

# ----------------------------------------------------------------------------
# Levels
# ----------------------------------------------------------------------------

include flow/btb_bank/config.mk
include flow/stonefish_btb/config.mk

PARTITIONS   := $(sort $(foreach level,$(LEVELS),$($(level)_PARTITIONS)))

# The partition views that the top reads are written from the routed and
# extracted bank. They carry the bank's insertion delay, which the top's
# tree allows for by feeding the bank's clock pin that much earlier.
ABSTRACT_STAGE := final

# The flow optimizes against the merged constraints of a level and reports
# each mode from its own file. A scratch copy in the build folder stands in
# until the constraints exist.
sdc_of   = $(firstword $(wildcard constraints/$(1)/flow.sdc constraints/$(1)/func.sdc) $(BUILD)/$(1)/scratch/func.sdc)

# Scripts that each layout stage reads, shared and of the level.
FLOW_LIB          := flow/lib/common.tcl
floorplan_SCRIPTS := flow/lib/floorplan.tcl flow/lib/scan.tcl
place_SCRIPTS     := flow/lib/place.tcl flow/lib/scan.tcl flow/lib/report.tcl
cts_SCRIPTS       := flow/lib/cts.tcl flow/lib/tree.tcl flow/lib/report.tcl
route_SCRIPTS     := flow/lib/route.tcl flow/lib/report.tcl
final_SCRIPTS     := flow/lib/final.tcl flow/lib/report.tcl
floorplan_LEVEL   := floorplan.tcl
cts_LEVEL         := clock.tcl
final_LEVEL       := eco.tcl

level_files    = flow/$(1)/config.mk flow/$(1)/setup.tcl $(if $($(2)_LEVEL),$(wildcard flow/$(1)/$($(2)_LEVEL)))

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------

# A stamp holds the settings and the SHA-256 of every input of a stage. It
# is rewritten only when that content changes, so a stage reruns on a change
# of content and never on a date alone.
define write_stamp
	@mkdir -p $(@D)
	@{ echo '$(strip $(1))'; sha256sum $(2); } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "changed: $@"; fi
endef

.PHONY: FORCE
FORCE:

# Timing of a saved stage (level, stage, mode) against the mode's own file.
define mode_timing
	$($(1)_ENV) STAGE=$(2) MODE=$(3) MODE_SDC=constraints/$(1)/$(3).sdc \
	  $(PNR_RUN) -log $(BUILD)/$(1)/logs/$(2)_$(3).log flow/lib/timing.tcl > /dev/null 2>&1 \
	  || { tail -n 30 $(BUILD)/$(1)/logs/$(2)_$(3).log; exit 1; }
	@cat $(BUILD)/$(1)/reports/$(2)_$(3)_summary.txt
endef

# ----------------------------------------------------------------------------
# Rules of one level
# ----------------------------------------------------------------------------

define level_rules

$(1)_SDC          = $$(call sdc_of,$(1))
$(1)_SDC_FILES   := $$(sort $$($(1)_SDC) $$(wildcard constraints/$(1)/*.sdc))
$(1)_MACRO_LEFS  := $$(foreach macro,$$($(1)_MACROS),$(PLATFORM_DIR)/lef/$$(macro).lef)
$(1)_MACRO_LIBS  := $$(foreach macro,$$($(1)_MACROS),$(LIB_DIR)/$$(macro).lib)
$(1)_PART_LEFS   := $$(foreach part,$$($(1)_PARTITIONS),$(BUILD)/$$(part)/$$(part).lef)
$(1)_PART_LIBS   := $$(foreach part,$$($(1)_PARTITIONS),$$(foreach view,budget_slow typical budget_fast,$(BUILD)/$$(part)/$$(part)_$$(view).lib))
$(1)_PART_CLOCKS := $$(foreach part,$$($(1)_PARTITIONS),$(BUILD)/$$(part)/$$(part)_clock.tcl)
$(1)_PART_GDS    := $$(foreach part,$$($(1)_PARTITIONS),$(BUILD)/$$(part)/final.gds)
$(1)_PART_VIEWS  := $$(foreach part,$$($(1)_PARTITIONS),$$(foreach view,slow typical fast,$(BUILD)/$$(part)/$$(part)_$$(view).lib))
$(1)_BUDGET_VIEW := $$(if $$(filter $(1),$(PARTITIONS)),1,0)
$(1)_ABSTRACT    := $(BUILD)/$(1)/$(1).lef $$(foreach view,slow typical fast,$(BUILD)/$(1)/$(1)_$$(view).lib) \
                    $(BUILD)/$(1)/$(1)_clock.tcl $$(if $$(filter 1,$$($(1)_BUDGET_VIEW)),$(BUILD)/$(1)/$(1)_budget_slow.lib $(BUILD)/$(1)/$(1)_budget_fast.lib)

$(1)_ENV = LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) FLOW_DIR=flow \
           SDC_FILE=$$($(1)_SDC) \
           MACRO_LEFS="$$($(1)_MACRO_LEFS)" MACRO_LIBS="$$($(1)_MACRO_LIBS)" \
           PARTITION_LEFS="$$($(1)_PART_LEFS)" PARTITION_LIBS="$$($(1)_PART_LIBS)" \
           PARTITION_CLOCKS="$$($(1)_PART_CLOCKS)"

# Synthesis

$(BUILD)/$(1)/synth.stamp: FORCE
	$$(call write_stamp,$(TOOL_VERSIONS) threads $(THREADS) $(SYNTH_DONT_USE) $(SYNTH_EFFORT) \
	  $$($(1)_TOP) $$($(1)_BLACKBOXES) units $$($(1)_UNIT_SIZE), \
	  $(SYNTH_SCRIPT) tools/tools.mk flow/$(1)/config.mk $$($(1)_FILES) $$($(1)_SDC_FILES) \
	  $(LIB_SS) $$($(1)_MACRO_LIBS))

$(BUILD)/$(1)/synth.v: $(BUILD)/$(1)/synth.stamp
	@mkdir -p $(BUILD)/$(1)/logs
	$$($(1)_ENV) SYNTH_TOP=$$($(1)_TOP) SYNTH_OUT=$$@.tmp SYNTH_REPORTS=$(BUILD)/$(1)/reports \
	  SYNTH_FILES="$$($(1)_FILES)" SYNTH_SDC=$$($(1)_SDC) SYNTH_BLACKBOXES="$$($(1)_BLACKBOXES)" \
	  SYNTH_MACRO_LIBS="$$($(1)_MACRO_LIBS)" SYNTH_MACRO_LEFS="$$($(1)_MACRO_LEFS)" \
	  SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_EFFORT=$(SYNTH_EFFORT) SYNTH_UNIT_SIZE=$$($(1)_UNIT_SIZE) \
	  SYNTH_STAGES=$(BUILD)/$(1)/synth_stages \
	  $(SYNTH_RUN) > $(BUILD)/$(1)/logs/synth.log 2>&1 || { tail -n 30 $(BUILD)/$(1)/logs/synth.log; exit 1; }
	@mv -f $$@.tmp $$@
	@cat $(BUILD)/$(1)/reports/synth_results.rpt

# Layout stages; each reads the database of the one before.

$(BUILD)/$(1)/floorplan.stamp: $(BUILD)/$(1)/synth.v $$($(1)_PART_LEFS) $$($(1)_PART_LIBS) FORCE
	$$(call write_stamp,$(TOOL_VERSIONS) threads $(THREADS), \
	  tools/tools.mk $(FLOW_LIB) $(floorplan_SCRIPTS) $$(call level_files,$(1),floorplan) \
	  $$(wildcard $(PNR_HOOKS)/floorplan.tcl) \
	  $(BUILD)/$(1)/synth.v $$($(1)_SDC_FILES) $(RTL_PACKAGE) $$($(1)_PART_LEFS) $$($(1)_PART_LIBS))

$(BUILD)/$(1)/place.stamp:     $(BUILD)/$(1)/floorplan.odb FORCE
$(BUILD)/$(1)/cts.stamp:       $(BUILD)/$(1)/place.odb FORCE
$(BUILD)/$(1)/route.stamp:     $(BUILD)/$(1)/cts.odb FORCE
$(BUILD)/$(1)/final.stamp:     $(BUILD)/$(1)/route.odb FORCE

$(BUILD)/$(1)/place.stamp $(BUILD)/$(1)/cts.stamp $(BUILD)/$(1)/route.stamp $(BUILD)/$(1)/final.stamp:
	$$(call write_stamp,$(TOOL_VERSIONS) threads $(THREADS), \
	  tools/tools.mk $(FLOW_LIB) $$($$(basename $$(@F))_SCRIPTS) $$(call level_files,$(1),$$(basename $$(@F))) \
	  $$(wildcard $(PNR_HOOKS)/$$(basename $$(@F)).tcl $(PNR_HOOKS)/repair.tcl) \
	  $$(filter %.odb,$$^) $$($(1)_SDC_FILES) $(RTL_PACKAGE) $$($(1)_PART_LEFS) $$($(1)_PART_LIBS) $$($(1)_PART_CLOCKS))

$(BUILD)/$(1)/floorplan.odb $(BUILD)/$(1)/place.odb $(BUILD)/$(1)/cts.odb $(BUILD)/$(1)/route.odb $(BUILD)/$(1)/final.odb: \
  $(BUILD)/$(1)/%.odb: $(BUILD)/$(1)/%.stamp
	@mkdir -p $(BUILD)/$(1)/logs
	$$($(1)_ENV) $(PNR_RUN) -log $(BUILD)/$(1)/logs/$$*.log flow/lib/$$*.tcl > /dev/null 2>&1 \
	  || { tail -n 30 $(BUILD)/$(1)/logs/$$*.log; exit 1; }
	@cat $(BUILD)/$(1)/reports/$$*_summary.txt 2>/dev/null || true

# Timing of a stage in each sign-off mode

$(BUILD)/$(1)/reports/%_func_summary.txt: $(BUILD)/$(1)/%.odb flow/lib/timing.tcl flow/lib/report.tcl $$(wildcard constraints/$(1)/*.sdc)
	$$(call mode_timing,$(1),$$*,func)

$(BUILD)/$(1)/reports/%_mbist_summary.txt: $(BUILD)/$(1)/%.odb flow/lib/timing.tcl flow/lib/report.tcl $$(wildcard constraints/$(1)/*.sdc)
	$$(call mode_timing,$(1),$$*,mbist)

# Pictures from the DEF of a stage

$(BUILD)/$(1)/%.png: $(BUILD)/$(1)/%.odb scripts/picture.tcl
	$$($(1)_ENV) STAGE=$$* PICTURE=$$@ QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -exit scripts/picture.tcl > $(BUILD)/$(1)/logs/picture_$$*.log 2>&1 \
	  || { tail -n 20 $(BUILD)/$(1)/logs/picture_$$*.log; exit 1; }

# Abstract (LEF and Liberty of each corner) for the level above and for
# the hand-off. A level's abstract reads the measured views of its
# partitions, and only a partition gets the budget copy of its slow view.

$(BUILD)/$(1)/abstract.stamp: $(BUILD)/$(1)/$(ABSTRACT_STAGE).odb $$($(1)_PART_VIEWS) FORCE
	$$(call write_stamp,$(TOOL_VERSIONS) threads $(THREADS) $(ABSTRACT_STAGE) budget $$($(1)_BUDGET_VIEW), \
	  tools/tools.mk $(FLOW_LIB) flow/lib/abstract.tcl flow/lib/tree.tcl $(BUILD)/$(1)/$(ABSTRACT_STAGE).odb \
	  $$($(1)_SDC_FILES) $$($(1)_PART_VIEWS))

$$($(1)_ABSTRACT) &: $(BUILD)/$(1)/abstract.stamp
	@mkdir -p $(BUILD)/$(1)/logs
	@for corner in SS TT FF; do \
	  $$($(1)_ENV) PARTITION_LIBS="$$($(1)_PART_VIEWS)" BUDGET_VIEW=$$($(1)_BUDGET_VIEW) \
	    STAGE=$(ABSTRACT_STAGE) CORNER=$$$$corner $(PNR_RUN) -log $(BUILD)/$(1)/logs/abstract_$$$$corner.log \
	    flow/lib/abstract.tcl > /dev/null 2>&1 || { tail -n 30 $(BUILD)/$(1)/logs/abstract_$$$$corner.log; exit 1; }; \
	done

# GDS of the final stage, with the cells' and partitions' layouts merged

$(BUILD)/$(1)/final.gds: $(BUILD)/$(1)/final.odb scripts/gds_merge.py $$($(1)_PART_GDS)
	QT_QPA_PLATFORM=offscreen klayout -zz -r scripts/gds_merge.py \
	  -rd def=$(BUILD)/$(1)/final.def -rd out=$(BUILD)/$(1)/final.part.gds -rd top=$$($(1)_TOP) \
	  -rd lyt=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  -rd lefs="$$(abspath $(TECH_LEF) $(CELL_LEFS) $$($(1)_MACRO_LEFS) $$($(1)_PART_LEFS))" \
	  -rd gds="$$(abspath $(CELL_GDS) $$($(1)_PART_GDS))" -rd empty="fakeram*" \
	  > $(BUILD)/$(1)/logs/gds.log 2>&1 || { tail -n 20 $(BUILD)/$(1)/logs/gds.log; exit 1; }
	@mv -f $(BUILD)/$(1)/final.part.gds $$@
	@tail -n 1 $(BUILD)/$(1)/logs/gds.log

$(1)_PLACE_REPORTS = $$(foreach mode,func mbist,$$(if $$(wildcard constraints/$(1)/$$(mode).sdc),$(BUILD)/$(1)/reports/place_$$(mode)_summary.txt))

.PHONY: synth-$(1) floorplan-$(1) place-$(1) cts-$(1) route-$(1) final-$(1) gds-$(1) abstract-$(1) picture-$(1)
synth-$(1):     $(BUILD)/$(1)/synth.v
floorplan-$(1): $(BUILD)/$(1)/floorplan.odb
place-$(1):     $(BUILD)/$(1)/place.odb $$($(1)_PLACE_REPORTS) $(BUILD)/$(1)/place.png
cts-$(1):       $(BUILD)/$(1)/cts.odb
route-$(1):     $(BUILD)/$(1)/route.odb
final-$(1):     $(BUILD)/$(1)/final.odb
gds-$(1):       $(BUILD)/$(1)/final.gds
abstract-$(1):  $(BUILD)/$(1)/$(1).lef
picture-$(1):   $(BUILD)/$(1)/place.png

endef

$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

# ----------------------------------------------------------------------------
# Whole flow
# ----------------------------------------------------------------------------

.PHONY: place gds ci signoff
place: place-btb_bank place-stonefish_btb
gds:   gds-btb_bank abstract-btb_bank gds-stonefish_btb

# Pin order of each level for integration, committed with its generator
doc/%_pins.txt: $(BUILD)/%/final.odb scripts/pin_order.tcl
	BUILD_DIR=$(BUILD)/$* PINS=$@ $(PNR) -no_init -no_splash -exit -log $(BUILD)/$*/logs/pins.log \
	  scripts/pin_order.tcl > /dev/null 2>&1 || { tail -n 20 $(BUILD)/$*/logs/pins.log; exit 1; }

# Picture of the bank with its clock gates marked, committed with its
# generator
doc/images/btb_bank_gates.png: $(BUILD)/btb_bank/final.odb scripts/gate_picture.py scripts/eco_picture.py
	python3 scripts/gate_picture.py --def $(BUILD)/btb_bank/final.def --width 600 \
	  --lef $(CELL_LEFS) $(btb_bank_MACRO_LEFS) -- $@

.PHONY: gate-picture
gate-picture: doc/images/btb_bank_gates.png

# Enable checks of the bank's clock gates in each mode, for the runs record
.PHONY: gate-checks
gate-checks: $(BUILD)/btb_bank/final.odb
	@mkdir -p $(BUILD)/checks/gates
	@for mode in func mbist scan_shift; do \
	  $(btb_bank_ENV) MODE=$$mode MODE_SDC=constraints/btb_bank/$$mode.sdc \
	    $(PNR_RUN) -log $(BUILD)/checks/gates/$$mode.log scripts/gate_checks.tcl > /dev/null 2>&1 \
	    || { tail -n 20 $(BUILD)/checks/gates/$$mode.log; exit 1; }; \
	  grep -E '^(mode|SRAM|register) ' $(BUILD)/checks/gates/$$mode.log; \
	done

# Partition budgets of the bank, written from their table into its
# constraints, its sign-off configuration and the integration notes
.PHONY: budget-files
budget-files:
	python3 scripts/budget_files.py

# Every check of a landing, ending in a pass count
ci:
	scripts/ci.sh

# Both levels to GDS, then two chains side by side: the
# whole sign-off run of each, bank first, and the project's own checks of
# the layouts, each with its bad cases. No step of either chain writes what
# the other reads. Every step runs, each into its own log, and the failures
# are listed at the end. Equivalence comes before the reset run, which
# simulates the netlists that it writes. The release 1.1 bank is rebuilt
# first, as the start of the bank's frozen check, and the gated bank is
# proved against its RTL at the end of the own chain.
SIGNOFF_LEVEL_STEPS := signoff-btb_bank signoff-stonefish_btb
SIGNOFF_CHECK_STEPS := checks checks-cases equiv-btb_bank equiv-stonefish_btb reset-x \
                       scan-shift scan-shift-bad mbist-record mbist-record-sweep mbist-record-bad \
                       views-check equiv-release-btb_bank equiv-release-bad-btb_bank
SIGNOFF_LOGS        := $(BUILD)/signoff_steps

define signoff_chain
	for step in $(1); do \
	  if $(MAKE) --no-print-directory $$step > $(SIGNOFF_LOGS)/$$step.log 2>&1; then \
	    echo "=== $$step: passed"; else echo "=== $$step: FAILED"; echo $$step >> $(SIGNOFF_LOGS)/failed; fi; \
	  tail -n 3 $(SIGNOFF_LOGS)/$$step.log; \
	done
endef

signoff: gds release11-bank
	@rm -rf $(SIGNOFF_LOGS); mkdir -p $(SIGNOFF_LOGS); \
	( $(call signoff_chain,$(SIGNOFF_LEVEL_STEPS)) ) & \
	( $(call signoff_chain,$(SIGNOFF_CHECK_STEPS)) ); \
	wait; \
	if [ -s $(SIGNOFF_LOGS)/failed ]; then echo "signoff: failed: $$(tr '\n' ' ' < $(SIGNOFF_LOGS)/failed)"; exit 1; fi; \
	echo "signoff: every step passed"

# Other draws of sign-off's sampled checks, outside CI: mutants and DRC at
# further seeds for each configuration, one run after another, each in a
# folder of its own
DRAW_SEEDS   ?= 2 3 5
DRAW_CONFIGS ?= btb_bank stonefish_btb
DRAW_JOBS    ?= 4

.PHONY: draws
draws: gds
	@mkdir -p $(BUILD)/draws; status=0; \
	for config in $(DRAW_CONFIGS); do \
	  for seed in $(DRAW_SEEDS); do \
	    signoff run signoff/$$config.toml --only mutants,drc --seed $$seed -j $(DRAW_JOBS) \
	      --out $(BUILD)/draws/$$config-seed$$seed > $(BUILD)/draws/$$config-seed$$seed.log 2>&1 || status=1; \
	    echo "$$config seed $$seed: $$(tail -n 1 $(BUILD)/draws/$$config-seed$$seed.log)"; \
	  done; \
	done; \
	exit $$status

# SIGNOFF_ARGS=--release runs each level against the release bars.
SIGNOFF_ARGS ?=

signoff-%:
	signoff run signoff/$*.toml $(SIGNOFF_ARGS)

clean-%:
	rm -rf $(BUILD)/$*

# ----------------------------------------------------------------------------
# Own scripts in the setting of a level
# ----------------------------------------------------------------------------

# make tcl-btb_bank SCRIPT=file.tcl runs a script with the level's views and
# settings in its environment, for inspecting a database.
tcl-%:
	$($*_ENV) $(PNR_RUN) $(SCRIPT)

# ----------------------------------------------------------------------------
# Equivalence and four-state simulation
# ----------------------------------------------------------------------------

include tools/equiv.mk
include tools/sim.mk
include mk/checks.mk
include mk/views.mk
include mk/release.mk
include mk/power.mk
