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
export CLOCK_TREE_TCL        := tools/hooks/clock_tree.tcl
export ROUTED_REPAIR_TCL     := tools/hooks/routed_repair.tcl
VIEW_TIMING_TCL              := tools/hooks/view_timing.tcl

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------
# The checks use fewer threads than the flow, because they run beside it.
EQUIV_THREADS ?= 4
EQUIV_BUDGET  ?= 3600

# $(call run_equiv,OPTIONS)
run_equiv = EQUIV_THREADS=$(EQUIV_THREADS) EQUIV_BUDGET=$(EQUIV_BUDGET) tools/equiv.sh $(1)
