# ============================================================================
# cts.tcl : clock tree, setup and hold repair
# ============================================================================

set stage_input $::env(LEVEL_DIR)/7_detail.odb
set fast_corner 1
source flow/load.tcl

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# The platform prices clock wires at about 51 ohm/um, but the tree is routed
# mostly on M5 and M6, so clock wires are estimated as M5.
set_dont_use *_ASAP7_75t_SL
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# A level with macros that the tree must not balance takes them off the clock
# before the tree and hangs them on it after.
if {[info exists ::env(PRE_CTS_TCL)]} {
  source $::env(PRE_CTS_TCL)
}
source $::env(CLOCK_TREE_TCL)
if {[info exists ::env(POST_CTS_TCL)]} {
  source $::env(POST_CTS_TCL)
}

# ----------------------------------------------------------------------------
# Port budgets on the built tree
# ----------------------------------------------------------------------------
# The port delays count from the mean clock arrival at the registers, which
# exists only now, so the constraints are read again.
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# ----------------------------------------------------------------------------
# Setup and hold
# ----------------------------------------------------------------------------
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)

# The kit's delay cells are barred with the other thin cells, but give the
# delay of a buffer at about half its area, so they are freed for hold repair
# alone, at both corners.
unset_dont_use $::env(HOLD_CELLS)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
set_dont_use $::env(HOLD_CELLS)

# Freeing the SLVT cells frees the base list too, so that is set again.
unset_dont_use *_ASAP7_75t_SL
set_dont_use $::env(PNR_DONT_USE_CELLS)
source $::env(LATE_SETUP_REPAIR_TCL)

detailed_placement
check_placement -verbose

estimate_parasitics -placement

set stage 8_cts
source flow/report.tcl
