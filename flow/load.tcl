# ============================================================================
# load.tcl : kit, libraries and the input of one stage
# ============================================================================
# Sourced by every stage after it has set stage_input, the netlist or the
# database that the stage starts from.

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(MACRO_LEFS)] {
  read_lef $lef
}
# Stages from the clock tree on set fast_corner, so that hold is also timed
# and repaired at the fast corner.
if {[info exists fast_corner]} {
  define_corners slow fast
  foreach lib [concat $::env(LIB_FILES) $::env(MACRO_LIB_FILES)] {
    read_liberty -corner slow $lib
  }
  foreach lib $::env(FAST_LIB_FILES) {
    read_liberty -corner fast $lib
  }
} else {
  foreach lib [concat $::env(LIB_FILES) $::env(MACRO_LIB_FILES)] {
    read_liberty $lib
  }
}

if {[file extension $stage_input] eq ".v"} {
  read_verilog $stage_input
  link_design $::env(DESIGN_NAME)
} else {
  read_db $stage_input
}

read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(PNR_DONT_USE_CELLS)

# The platform gives M8 and M9 no resistance, which stops any drop analysis of
# a grid that has straps there. These are the values of its extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

if {[llength [$block getTrackGrids]]} {
  set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(ROUTING_LAYERS)
}
