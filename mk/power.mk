# ============================================================================
# power.mk
# Clock gate power budget of the bank
# ============================================================================

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

POWER_ROOT            = $(BUILD)/power_budget
POWER_TEST           := merge
POWER_THREADS        ?= 3
POWER_DESIGN         := designs/btb_bank.json
POWER_MONITOR        := tests/power/gate_monitor.sv
POWER_SRAM_MODELS    := sim/sram_access.sv sim/fakeram_256x128.sv sim/fakeram7_64x256.sv
POWER_CELL_MODELS     = $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_*.v)
POWER_BENCH           = $(POWER_ROOT)/obj/bench

# Bank sources and bench files as the design file lists them
POWER_SOURCES        := $(shell python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); \
                          print(*design["files"], *design["bench"]["files"])' $(POWER_DESIGN))

# The bench draws its stimulus from $urandom, whose sequence for a given
# seed belongs to each simulator. The run is built with Verilator and the
# options of the sign-off activity run, so that every gate sees the enables
# behind the sign-off power figures. The simulator of the other runs passes
# the same bench, but its counts differ from the sign-off run's at four gates.
VERILATOR            ?= verilator
POWER_OPTIONS        := --binary --timing --timescale 1ns/1ps --top-module btb_bank_tb \
                        --x-initial unique --x-assign unique -Wno-fatal -Wno-lint -Wno-style

# The C++ is compiled without optimization. The run still takes under a
# second, and the build takes half a minute in place of four.
POWER_CXX_OPTIONS    := $(foreach part,FAST SLOW GLOBAL,-MAKEFLAGS OPT_$(part)=-O0)

# The gated netlist gives each gate its cell and sinks. The measured part
# needs both sign-off runs and the ungated netlist as well.
POWER_AFTER_NETLIST  ?= $(firstword $(wildcard $(BUILD)/btb_bank/final.v $(BUILD)/btb_bank/synth.v))
POWER_AFTER          ?= $(wildcard $(BUILD)/signoff/btb_bank)
POWER_BEFORE         ?=
POWER_BEFORE_NETLIST ?=

# ----------------------------------------------------------------------------
# Bench with the gate monitor
# ----------------------------------------------------------------------------

$(POWER_BENCH): $(POWER_SOURCES) $(POWER_SRAM_MODELS) $(POWER_MONITOR) $(POWER_CELL_MODELS) mk/power.mk
	@[ -n "$(POWER_CELL_MODELS)" ] || { echo "power-budget: FAIL, no cell models in $(PLATFORM_DIR)"; exit 1; }
	@mkdir -p $(POWER_ROOT)
	@printf '%s\n' $(abspath $(POWER_SOURCES) $(POWER_SRAM_MODELS) $(POWER_MONITOR)) \
	  $(foreach file,$(POWER_CELL_MODELS),-v $(abspath $(file))) > $(POWER_ROOT)/files.f
	$(VERILATOR) $(POWER_OPTIONS) $(POWER_CXX_OPTIONS) -j $(POWER_THREADS) --Mdir $(POWER_ROOT)/obj -o bench \
	  -f $(POWER_ROOT)/files.f > $(POWER_ROOT)/build.log 2>&1 \
	  || { tail -n 20 $(POWER_ROOT)/build.log; exit 1; }

# ----------------------------------------------------------------------------
# Budget
# ----------------------------------------------------------------------------

.PHONY: power-budget

power-budget: $(POWER_BENCH)
	@[ -f "$(POWER_AFTER_NETLIST)" ] \
	  || { echo "power-budget: FAIL, no gated bank netlist '$(POWER_AFTER_NETLIST)'"; exit 1; }
	@if [ -n "$(POWER_BEFORE)" ]; then for run in "$(POWER_BEFORE)" "$(POWER_AFTER)"; do \
	  [ -f $$run/report.json ] && [ -f $$run/power/instances.tsv ] \
	    || { echo "power-budget: FAIL, no sign-off power run in '$$run'"; exit 1; }; done; \
	  [ -f "$(POWER_BEFORE_NETLIST)" ] \
	    || { echo "power-budget: FAIL, no ungated bank netlist '$(POWER_BEFORE_NETLIST)'"; exit 1; }; fi
	@cd $(POWER_ROOT) && ./obj/bench +test=$(POWER_TEST) > run.log 2>&1; status=$$?; \
	  grep -h '^FIGURE\|^BENCH' run.log; \
	  grep -q '^BENCH PASS' run.log && [ $$status -eq 0 ] \
	    || { echo "power-budget: FAIL, the bench exited $$status without its pass line"; exit 1; }
	@python3 scripts/power_groups.py --counts $(POWER_ROOT)/run.log --design $(POWER_DESIGN) --liberty $(LIB_DIR) \
	  --netlist $(POWER_AFTER_NETLIST) --out $(POWER_ROOT)/budget.txt \
	  $(if $(POWER_BEFORE),--before $(POWER_BEFORE) --before-netlist $(POWER_BEFORE_NETLIST) --after $(POWER_AFTER)) \
	  > $(POWER_ROOT)/power_groups.log 2>&1 || { cat $(POWER_ROOT)/power_groups.log; exit 1; }
	@sed -n '/^Budget by group\|^Budget against/,/^total/p' $(POWER_ROOT)/budget.txt
	@echo "power-budget: $(POWER_ROOT)/budget.txt"
