#!/bin/sh
# ============================================================================
# export_placed.tcl : netlist and estimated parasitics of a placed DEF
# ============================================================================
# OpenROAD passes no arguments to a script, so the shell hands them over in
# the environment and runs this file again in OpenROAD. \
exec env CHECK_ARGUMENTS="$*" openroad -no_splash -threads 2 -exit "$0"

source [file join [file dirname [info script]] .. scripts checks.tcl]

lassign [script_arguments "export_placed.tcl slice|top DEF OUT_PREFIX" 3] level def prefix

set settings [flow_settings $level {TECH_LEF SC_LEF MACRO_LEFS LIB_FILES MACRO_LIB_FILES PLATFORM_DIR}]
read_layout [concat [dict get $settings TECH_LEF] [dict get $settings SC_LEF] [dict get $settings MACRO_LEFS]] $def
foreach id {1111 1140 1212} {
  suppress_message STA $id
}
foreach lib [concat [dict get $settings LIB_FILES] [dict get $settings MACRO_LIB_FILES]] {
  read_liberty $lib
}

# The clock wires are estimated as M5, where the tree is routed.
source [dict get $settings PLATFORM_DIR]/setRC.tcl
set_wire_rc -clock -layer M5

file mkdir [file dirname $prefix]
estimate_parasitics -placement -spef_file $prefix.spef
write_verilog $prefix.v
puts "placed $level: $prefix.v and $prefix.spef"
