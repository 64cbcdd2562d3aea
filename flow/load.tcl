# ============================================================================
# load.tcl : kit, libraries and the input of one stage
# ============================================================================
# Sourced by every stage after it has set stage_input, the netlist or the
# database that the stage starts from.

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(MACRO_LEFS)] {
  read_lef $lef
}
foreach lib [concat $::env(LIB_FILES) $::env(MACRO_LIB_FILES)] {
  read_liberty $lib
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

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

if {[llength [$block getTrackGrids]]} {
  set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(ROUTING_LAYERS)
}
