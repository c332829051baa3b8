# ============================================================================
# tools.mk
# Tool commands for synthesis, layout and simulation
# ============================================================================

# ----------------------------------------------------------------------------
# Threads
# ----------------------------------------------------------------------------

# Every run gets the same thread count, so that a stage repeats exactly.
THREADS        ?= 8

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

SYNTH          := gatesyn
SYNTH_SCRIPT   := tools/synth.tcl
SYNTH_RUN       = $(SYNTH) $(SYNTH_SCRIPT)

# ----------------------------------------------------------------------------
# Place and route
# ----------------------------------------------------------------------------

# The router takes OpenROAD's Tcl. It cannot draw, so pictures come from
# OpenROAD itself, on the DEF of a stage.
PNR            := laypnr
PNR_RUN         = $(PNR) -no_init -no_splash -threads $(THREADS) -exit

# Steps that only this router has run as hooks at the end of a stage.
PNR_HOOKS      := tools/hooks
export PNR_HOOKS

# ----------------------------------------------------------------------------
# Simulation and equivalence
# ----------------------------------------------------------------------------

SIM            := poppy
EQUIV          := eqcheck

# ----------------------------------------------------------------------------
# Versions, part of every stage stamp
# ----------------------------------------------------------------------------

TOOL_VERSIONS  := $(shell $(SYNTH) --version 2>/dev/null | head -n 1) \
                  $(shell $(PNR) -version 2>/dev/null | head -n 1)
