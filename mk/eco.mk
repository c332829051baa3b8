# ============================================================================
# eco.mk
# Functional ECO of the released top: micro-BTB disable
# ============================================================================

# The ECO's RTL and bench are a patch on a copy of the release 1.0
# sources, and its layout is a stage on that top's final database. The
# sources now hold the change, and the Makefile no longer includes this
# file: it runs at commit 7685d09, the last that includes it.
ECO_NAME      := stonefish_btb_eco1
ECO_PATCH     := eco/micro_disable.patch
ECO_DIR       := $(BUILD)/$(ECO_NAME)
ECO_SRC       := $(ECO_DIR)/src
ECO_START     := $(BUILD)/stonefish_btb/final.odb
ECO_SOURCES   := design.json $(wildcard rtl/*/*.sv tb/*.sv sim/*.sv)
ECO_FILES      = $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(stonefish_btb_FILES))

# New ring registers join the scan chain of the ring node; the two
# synchronizer stages stay outside the chains.
ECO_SCAN       := u_ring_node.*
ECO_SCAN_CHAIN := u_ring_node.*

# Settings under the ECO's name for the equivalence rules
stonefish_btb_eco1_TOP        := $(stonefish_btb_TOP)
stonefish_btb_eco1_FILES       = $(ECO_FILES)
stonefish_btb_eco1_MACRO_LIBS := $(stonefish_btb_MACRO_LIBS)

ECO_ENV = $(subst BUILD_DIR=$(BUILD)/stonefish_btb,BUILD_DIR=$(ECO_DIR),$(stonefish_btb_ENV))

.PHONY: eco eco-src eco-synth eco-patch
eco:       $(ECO_DIR)/final.gds
eco-src:   $(ECO_SRC)/design.json
eco-synth: $(ECO_DIR)/synth.v
eco-patch: $(ECO_DIR)/patch.tcl

# Patched copy of the sources

$(ECO_DIR)/src.stamp: FORCE
	$(call write_stamp,patch -p1,$(ECO_PATCH) $(ECO_SOURCES))

$(ECO_SRC)/design.json: $(ECO_DIR)/src.stamp
	@rm -rf $(ECO_SRC); mkdir -p $(ECO_SRC)
	cp -r --parents $(ECO_SOURCES) $(ECO_SRC)/
	patch -d $(ECO_SRC) -p1 --quiet --no-backup-if-mismatch < $(ECO_PATCH)
	python3 -c 'import json, sys; \
	  prefix = lambda v: [prefix(x) for x in v] if isinstance(v, list) else \
	    {k: prefix(x) for k, x in v.items()} if isinstance(v, dict) else \
	    sys.argv[1] + "/" + v if isinstance(v, str) and v.split("/")[0] in ("rtl", "tb", "sim") else v; \
	  path = sys.argv[1] + "/design.json"; \
	  json.dump(prefix(json.load(open(path))), open(path, "w"), indent=2)' $(ECO_SRC)

# Synthesis of the patched RTL, with the released top's settings

$(ECO_DIR)/synth.stamp: $(ECO_SRC)/design.json FORCE
	$(call write_stamp,$(TOOL_VERSIONS) threads $(THREADS) $(SYNTH_DONT_USE) $(SYNTH_EFFORT) \
	  $(stonefish_btb_TOP) $(stonefish_btb_BLACKBOXES) units $(stonefish_btb_UNIT_SIZE), \
	  $(SYNTH_SCRIPT) tools/tools.mk flow/stonefish_btb/config.mk $(ECO_FILES) $(stonefish_btb_SDC_FILES) $(LIB_SS))

$(ECO_DIR)/synth.v: $(ECO_DIR)/synth.stamp
	@mkdir -p $(ECO_DIR)/logs $(ECO_DIR)/reports
	$(ECO_ENV) RTL_PACKAGE=$(ECO_SRC)/$(RTL_PACKAGE) SYNTH_TOP=stonefish_btb SYNTH_OUT=$@.tmp \
	  SYNTH_REPORTS=$(ECO_DIR)/reports SYNTH_FILES="$(ECO_FILES)" SYNTH_SDC=$(stonefish_btb_SDC) \
	  SYNTH_BLACKBOXES="$(stonefish_btb_BLACKBOXES)" SYNTH_MACRO_LIBS="" SYNTH_MACRO_LEFS="" \
	  SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_EFFORT=$(SYNTH_EFFORT) SYNTH_UNIT_SIZE=$(stonefish_btb_UNIT_SIZE) \
	  SYNTH_STAGES=$(ECO_DIR)/synth_stages \
	  $(SYNTH_RUN) > $(ECO_DIR)/logs/synth.log 2>&1 || { tail -n 30 $(ECO_DIR)/logs/synth.log; exit 1; }
	@mv -f $@.tmp $@
	@cat $(ECO_DIR)/reports/synth_results.rpt

# Patch: the cones of changed and new registers, as a script

$(ECO_DIR)/start.txt: $(ECO_START) scripts/netlist_dump.tcl
	@mkdir -p $(ECO_DIR)/logs
	DUMP_DB=$< DUMP_OUT=$@.tmp $(PNR) -no_init -no_splash -exit -log $(ECO_DIR)/logs/dump_start.log \
	  scripts/netlist_dump.tcl > /dev/null 2>&1 || { tail -n 20 $(ECO_DIR)/logs/dump_start.log; exit 1; }
	@mv -f $@.tmp $@

$(ECO_DIR)/synth.txt: $(ECO_DIR)/synth.v scripts/netlist_dump.tcl
	DUMP_NETLIST=$< DUMP_TOP=stonefish_btb DUMP_OUT=$@.tmp PARTITION_LEFS="$(stonefish_btb_PART_LEFS)" \
	  $(PNR) -no_init -no_splash -exit -log $(ECO_DIR)/logs/dump_synth.log \
	  scripts/netlist_dump.tcl > /dev/null 2>&1 || { tail -n 20 $(ECO_DIR)/logs/dump_synth.log; exit 1; }
	@mv -f $@.tmp $@

$(ECO_DIR)/patch.tcl: $(ECO_DIR)/start.txt $(ECO_DIR)/synth.txt scripts/eco_cones.py
	python3 scripts/eco_cones.py --database $(ECO_DIR)/start.txt --netlist $(ECO_DIR)/synth.txt \
	  --liberty $(LIB_SS) --prefix eco1 --patch $@.tmp --report $(ECO_DIR)/reports/patch.txt
	@mv -f $@.tmp $@

# Layout stage on the released database

$(ECO_DIR)/final.stamp: $(ECO_DIR)/patch.tcl $(ECO_START) FORCE
	$(call write_stamp,$(TOOL_VERSIONS) threads $(THREADS) scan $(ECO_SCAN) chain $(ECO_SCAN_CHAIN), \
	  tools/tools.mk $(FLOW_LIB) flow/lib/eco.tcl flow/lib/scan.tcl flow/lib/report.tcl flow/stonefish_btb/setup.tcl \
	  $(wildcard $(PNR_HOOKS)/final.tcl) $(ECO_DIR)/patch.tcl $(ECO_START) $(stonefish_btb_SDC_FILES) \
	  $(stonefish_btb_PART_LEFS) $(stonefish_btb_PART_LIBS) $(stonefish_btb_PART_CLOCKS))

$(ECO_DIR)/final.odb: $(ECO_DIR)/final.stamp
	@mkdir -p $(ECO_DIR)/logs
	$(ECO_ENV) ECO_START=$(ECO_START) ECO_PATCH=$(ECO_DIR)/patch.tcl ECO_SCAN="$(ECO_SCAN)" \
	  ECO_SCAN_CHAIN="$(ECO_SCAN_CHAIN)" $(PNR_RUN) -log $(ECO_DIR)/logs/final.log flow/lib/eco.tcl > /dev/null 2>&1 \
	  || { tail -n 30 $(ECO_DIR)/logs/final.log; exit 1; }
	@cat $(ECO_DIR)/reports/final_summary.txt

$(ECO_DIR)/final.gds: $(ECO_DIR)/final.odb scripts/gds_merge.py $(stonefish_btb_PART_GDS)
	QT_QPA_PLATFORM=offscreen klayout -zz -r scripts/gds_merge.py \
	  -rd def=$(ECO_DIR)/final.def -rd out=$(ECO_DIR)/final.part.gds -rd top=stonefish_btb \
	  -rd lyt=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  -rd lefs="$(abspath $(TECH_LEF) $(CELL_LEFS) $(stonefish_btb_PART_LEFS))" \
	  -rd gds="$(abspath $(CELL_GDS) $(stonefish_btb_PART_GDS))" -rd empty="fakeram*" \
	  > $(ECO_DIR)/logs/gds.log 2>&1 || { tail -n 20 $(ECO_DIR)/logs/gds.log; exit 1; }
	@mv -f $(ECO_DIR)/final.part.gds $@
	@tail -n 1 $(ECO_DIR)/logs/gds.log

# ----------------------------------------------------------------------------
# Own checks of the ECO'd top
# ----------------------------------------------------------------------------

# Flat timing, SRAM paths, bank port budgets, port registers and layout, then
# the scan shift and the memory test record, on the ECO'd top beside the
# released bank, each into the ECO's own folders.
ECO_CHECK_ARGS = TOP_DIR=$(ECO_DIR) CHECKS_DIR=$(ECO_DIR)/checks SIMNET_ROOT=$(ECO_DIR)/simnet \
                 TOP_RTL_FILES="$(ECO_FILES)"

.PHONY: eco-checks eco-scan-shift eco-mbist-record
eco-checks:
	$(MAKE) --no-print-directory checks $(ECO_CHECK_ARGS)

eco-scan-shift:
	$(MAKE) --no-print-directory scan-shift-top $(ECO_CHECK_ARGS)

eco-mbist-record:
	$(MAKE) --no-print-directory mbist-record $(ECO_CHECK_ARGS)

# ----------------------------------------------------------------------------
# Hand-off views of the ECO'd top
# ----------------------------------------------------------------------------

# The same views as the released top's, under the top's own module name, in
# a folder of their own. Each corner's Liberty comes from a session of its
# own.
ECO_VIEWS_DIR   := $(VIEWS_DIR)/$(ECO_NAME)
ECO_VIEWS_CHECK := $(VIEWS_CHECK_DIR)/$(ECO_NAME)
ECO_ABSTRACT    := $(ECO_DIR)/stonefish_btb.lef $(foreach view,slow typical fast,$(ECO_DIR)/stonefish_btb_$(view).lib)
eco_view_libs    = $(LIB_$(1)) $(BUILD)/btb_bank/btb_bank_$(abstract_$(1)).lib

$(ECO_ABSTRACT) &: $(ECO_DIR)/final.odb flow/lib/abstract.tcl $(stonefish_btb_PART_VIEWS)
	@for corner in SS TT FF; do \
	  $(ECO_ENV) PARTITION_LIBS="$(stonefish_btb_PART_VIEWS)" BUDGET_VIEW=0 STAGE=final CORNER=$$corner \
	    $(PNR_RUN) -log $(ECO_DIR)/logs/abstract_$$corner.log flow/lib/abstract.tcl > /dev/null 2>&1 \
	    || { tail -n 30 $(ECO_DIR)/logs/abstract_$$corner.log; exit 1; }; \
	done

ECO_VIEWS := $(foreach suffix,.odb .def .gds .lef .v _physical.v,$(ECO_VIEWS_DIR)/stonefish_btb$(suffix)) \
             $(foreach corner,$(VIEW_CORNERS),$(ECO_VIEWS_DIR)/stonefish_btb_$(corner).lib $(ECO_VIEWS_DIR)/stonefish_btb_$(corner).spef) \
             $(foreach mode,$(VIEW_MODES),$(ECO_VIEWS_DIR)/stonefish_btb_$(mode).sdc)

$(ECO_VIEWS_DIR)/stonefish_btb.odb: $(ECO_DIR)/final.odb
	@mkdir -p $(@D)
	cp -f $< $@

$(ECO_VIEWS_DIR)/stonefish_btb.def: $(ECO_DIR)/final.odb
	@mkdir -p $(@D)
	cp -f $(ECO_DIR)/final.def $@

$(ECO_VIEWS_DIR)/stonefish_btb.gds: $(ECO_DIR)/final.gds
	@mkdir -p $(@D)
	cp -f $< $@

$(ECO_VIEWS_DIR)/stonefish_btb.lef: $(ECO_DIR)/stonefish_btb.lef
	@mkdir -p $(@D)
	cp -f $< $@

$(ECO_VIEWS_DIR)/stonefish_btb_physical.v: $(ECO_DIR)/final.odb
	@mkdir -p $(@D)
	cp -f $(ECO_DIR)/final.v $@

$(ECO_VIEWS_DIR)/stonefish_btb.v: $(ECO_DIR)/final.odb scripts/write_netlist.tcl
	@mkdir -p $(@D) $(VIEWS_LOGS)
	NETLIST_DB=$< NETLIST_OUT=$@ \
	  $(PNR) -no_init -no_splash -threads $(VIEW_THREADS) -exit -log $(VIEWS_LOGS)/$(ECO_NAME)_netlist.log \
	  scripts/write_netlist.tcl > /dev/null 2>&1 || { tail -n 20 $(VIEWS_LOGS)/$(ECO_NAME)_netlist.log; exit 1; }

$(ECO_VIEWS_DIR)/stonefish_btb_%.lib: $(ECO_ABSTRACT)
	@mkdir -p $(@D)
	cp -f $(ECO_DIR)/stonefish_btb_$(abstract_$*).lib $@

$(ECO_VIEWS_DIR)/stonefish_btb_%.spef: $(ECO_DIR)/final.odb
	@mkdir -p $(@D)
	cp -f $(firstword $(wildcard $(ECO_DIR)/final_$(spef_corner_$*).spef) $(ECO_DIR)/final.spef) $@

eco_sdc_env = LEVEL=stonefish_btb MODE=$(1) NETLIST=$(ECO_VIEWS_DIR)/stonefish_btb.v \
              LIBS_SS="$(call eco_view_libs,SS)" LIBS_FF="$(call eco_view_libs,FF)" \
              SPEF_SS=$(ECO_VIEWS_DIR)/stonefish_btb_SS.spef SPEF_FF=$(ECO_VIEWS_DIR)/stonefish_btb_FF.spef

$(ECO_VIEWS_DIR)/stonefish_btb_%.sdc: $(ECO_VIEWS_DIR)/stonefish_btb.v $(ECO_VIEWS_DIR)/stonefish_btb_SS.spef \
  $(ECO_VIEWS_DIR)/stonefish_btb_FF.spef scripts/handoff_sdc.tcl $(stonefish_btb_SDC_FILES)
	@mkdir -p $(VIEWS_LOGS)
	@echo "write $@"
	@$(call eco_sdc_env,$*) SDC_OUT=$@ FIGURES=$(VIEWS_LOGS)/$(ECO_NAME)_$*_figures.txt \
	  sta -threads $(VIEW_THREADS) -no_init -no_splash -exit scripts/handoff_sdc.tcl > $(VIEWS_LOGS)/$(ECO_NAME)_$*_sdc.log 2>&1 \
	  || { grep -v '^Warning' $(VIEWS_LOGS)/$(ECO_NAME)_$*_sdc.log | tail -n 20; rm -f $@; exit 1; }

$(ECO_VIEWS_CHECK)/stonefish_btb_%_reference.txt: $(ECO_VIEWS_DIR)/stonefish_btb.v $(ECO_VIEWS_DIR)/stonefish_btb_SS.spef \
  $(ECO_VIEWS_DIR)/stonefish_btb_FF.spef scripts/handoff_sdc.tcl $(stonefish_btb_SDC_FILES)
	@mkdir -p $(@D)
	@echo "reference $(ECO_NAME) $*: constraints/stonefish_btb/$*.sdc read as the flow reads it"
	@$(call eco_sdc_env,$*) SDC_OUT=$(@D)/stonefish_btb_$*_reference.sdc FIGURES=$@.new \
	  $(STA_RUN) scripts/handoff_sdc.tcl > $(@D)/stonefish_btb_$*_reference.log 2>&1 \
	  || { grep -v '^Warning' $(@D)/stonefish_btb_$*_reference.log | tail -n 20; exit 1; }
	@mv -f $@.new $@

.PHONY: eco-views eco-views-check
eco-views: $(ECO_VIEWS)
	@cd $(ECO_VIEWS_DIR) && ls -l $(notdir $(ECO_VIEWS)) | awk '{printf "%-34s %12d\n", $$9, $$5}'

# Every mode at SS and FF from the hand-off views alone, against the mode's
# own file read as the flow reads it
eco-views-check: $(ECO_VIEWS) $(foreach mode,$(VIEW_MODES),$(ECO_VIEWS_CHECK)/stonefish_btb_$(mode)_reference.txt)
	@status=0; \
	for mode in $(VIEW_MODES); do \
	  for corner in SS FF; do \
	    libs="$(call eco_view_libs,SS)"; [ $$corner = SS ] || libs="$(call eco_view_libs,FF)"; \
	    LEVEL=stonefish_btb MODE=$$mode CORNER=$$corner NETLIST=$(ECO_VIEWS_DIR)/stonefish_btb.v \
	      SPEF=$(ECO_VIEWS_DIR)/stonefish_btb_$$corner.spef LIBS="$$libs" \
	      REPORT_DIR=$(ECO_VIEWS_CHECK) SDC=$(ECO_VIEWS_DIR)/stonefish_btb_$$mode.sdc \
	      REFERENCE=$(ECO_VIEWS_CHECK)/stonefish_btb_$${mode}_reference.txt \
	      $(STA_RUN) scripts/handoff_timing.tcl > $(ECO_VIEWS_CHECK)/stonefish_btb_$${mode}_$$corner.log 2>&1 || status=1; \
	    grep -E '^(PASS|FAIL) ' $(ECO_VIEWS_CHECK)/stonefish_btb_$${mode}_$$corner.log \
	      || { echo "FAIL  no verdict for $$mode $$corner"; status=1; }; \
	  done; \
	done; \
	exit $$status

# Picture of the ECO'd top with the added cells marked, committed with its
# generator
doc/images/$(ECO_NAME)_final.png: $(ECO_DIR)/final.odb scripts/eco_picture.py
	python3 scripts/eco_picture.py --start $(BUILD)/stonefish_btb/final.def --eco $(ECO_DIR)/final.def \
	  --width 600 --lef $(CELL_LEFS) $(stonefish_btb_PART_LEFS) -- $@

.PHONY: eco-picture
eco-picture: doc/images/$(ECO_NAME)_final.png
