# ============================================================================
# groute.tcl : global route and repair on routed estimates
# ============================================================================

set stage_input $::env(LEVEL_DIR)/8_cts.odb
set fast_corner 1
set ::clock_tree_built 1
source flow/load.tcl

set reports $::env(LEVEL_DIR)/reports

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
global_route -verbose -congestion_report_file $reports/9_groute.congestion.rpt

estimate_parasitics -global_routing
read_sdc $::env(SDC_FILE)

# ----------------------------------------------------------------------------
# Setup and hold
# ----------------------------------------------------------------------------
# Only the cells of failing paths change here, so that the routes stay.
global_route -start_incremental

# A level may first set its clock branches again on the routes.
if {[info exists ::env(POST_GLOBAL_ROUTE_TCL)]} {
  source $::env(POST_GLOBAL_ROUTE_TCL)
}
repair_design

# A level whose tree the global routes misjudge may leave hold to the repair
# on extracted wires (GROUTE_HOLD_REPAIR 0).
if {![info exists ::env(GROUTE_HOLD_REPAIR)] || $::env(GROUTE_HOLD_REPAIR)} {
  unset_dont_use $::env(HOLD_CELLS)
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
  set_dont_use $::env(HOLD_CELLS)
}

source $::env(LATE_SETUP_REPAIR_TCL)
detailed_placement
global_route -end_incremental

check_placement -verbose
estimate_parasitics -global_routing

write_guides $::env(LEVEL_DIR)/9_groute.guide

set stage 9_groute
source flow/report.tcl
