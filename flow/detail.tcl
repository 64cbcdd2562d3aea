# ============================================================================
# detail.tcl : legal placement and timing reports
# ============================================================================

set stage_input $::env(LEVEL_DIR)/6_repair.odb
source flow/load.tcl

detailed_placement
improve_placement
check_placement -verbose

estimate_parasitics -placement

set stage 7_detail
source flow/report.tcl

# ----------------------------------------------------------------------------
# Congestion
# ----------------------------------------------------------------------------
# A trial global route gives the use of each layer and names the crowded
# places. The database keeps no routes.
global_route -verbose -allow_congestion -congestion_report_file $reports/7_detail.congestion.rpt
