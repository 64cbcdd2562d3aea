# ============================================================================
# views.tcl : timing view and abstract of the routed block
# ============================================================================
# One corner a session, since a session with several corners gives every
# view the slow clock-to-output. The constraints are read without port
# drivers, which the view would otherwise count into every arc.

set ::ideal_port_drivers 1
set ::clock_tree_built   1
set stage_input $::env(LEVEL_DIR)/final.odb
source flow/load.tcl

# The port delays count from the mean clock arrival at this corner, so the
# constraints are read again once the parasitics are in.
read_spef $::env(LEVEL_DIR)/final.spef
read_sdc  $::env(SDC_FILE)

set corner $::env(VIEW_CORNER)
set views  $::env(VIEW_DIR)

# Release 1.1's views time the inputs of a gate one by one, as the sign-off
# does. The layout tool's default times inputs that carry one signal as
# switching together, which left the slice's array ports up to 16 ps
# pessimistic in release 1.0's views.
if {$::env(VIEW_TIMING_TCL) ne ""} {
  source $::env(VIEW_TIMING_TCL)
}

write_timing_model -library_name $::env(DESIGN_NAME)_$corner -cell_name $::env(DESIGN_NAME) \
  $views/$::env(DESIGN_NAME).$corner.lib

# The abstract blocks every layer that the block uses over its whole area,
# since the block fills M1 to M6.
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/$::env(DESIGN_NAME).lef
}
