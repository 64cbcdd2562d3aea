# ============================================================================
# droute.tcl : detailed route
# ============================================================================

set stage_input $::env(LEVEL_DIR)/9_groute.odb
set fast_corner 1
set ::clock_tree_built 1
source flow/load.tcl

set reports $::env(LEVEL_DIR)/reports
lassign [split $::env(ROUTING_LAYERS) -] bottom_layer top_layer

read_guides $::env(LEVEL_DIR)/9_groute.guide
detailed_route -output_drc $reports/10_droute.drc.rpt -verbose 1 \
  -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer

drt::check_drc -output_file $reports/10_droute.check.rpt

# ----------------------------------------------------------------------------
# Extracted timing
# ----------------------------------------------------------------------------
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(LEVEL_DIR)/10_droute.spef
read_spef  $::env(LEVEL_DIR)/10_droute.spef
read_sdc   $::env(SDC_FILE)

set stage 10_droute
source flow/report.tcl
