# ============================================================================
# tools.mk : synthesis and layout tool commands
# ============================================================================
# The Makefile runs every stage through the variables below, so that a change
# of tools touches this file alone.

THREADS ?= 8

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
SYNTH        := gatesyn
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_EFFORT ?= high

# $(call run_synth,LOG)
run_synth = $(SYNTH) $(SYNTH_SCRIPT) > $(1) 2>&1

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------
PNR := laypnr -threads $(THREADS) -no_splash

# $(call run_pnr,SCRIPT,LOG)
run_pnr = $(PNR) -log $(2) -exit $(1) > /dev/null

# Options that only laypnr has, which the layout scripts take from these files.
export ELECTRICAL_REPAIR_TCL := tools/hooks/electrical_repair.tcl
export LATE_SETUP_REPAIR_TCL := tools/hooks/late_setup_repair.tcl
