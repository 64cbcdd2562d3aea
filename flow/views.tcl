# ============================================================================
# views.tcl : timing view of the placed block at one corner
# ============================================================================
# One corner a session, since a session with several corners gives every
# view the slow clock-to-output. The constraints are read without port
# drivers, which the view would otherwise count into every arc.

set ::ideal_port_drivers 1
set stage_input $::env(LEVEL_DIR)/7_detail.odb
source flow/load.tcl

estimate_parasitics -placement

set corner $::env(VIEW_CORNER)
set views  $::env(LEVEL_DIR)/views
write_timing_model -library_name $::env(DESIGN_NAME)_$corner -cell_name $::env(DESIGN_NAME) \
  $views/$::env(DESIGN_NAME).$corner.lib

if {$corner eq "SS"} {
  write_abstract_lef $views/$::env(DESIGN_NAME).lef
}
