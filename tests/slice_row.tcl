#!/bin/sh
# ============================================================================
# slice_row.tcl : eight slices at the planned pitch, for pin checks
# ============================================================================
# OpenROAD passes no arguments to a script, so the shell hands them over in
# the environment and runs this file again in OpenROAD. \
exec env CHECK_ARGUMENTS="$*" openroad -no_splash -threads 2 -exit "$0"

source [file join [file dirname [info script]] .. scripts checks.tcl]

lassign [script_arguments "slice_row.tcl SLICE_LEF OUT_DEF \[SHIFTED_SLICE\]" 2] slice_lef out shifted

# ----------------------------------------------------------------------------
# Plan
# ----------------------------------------------------------------------------
# Slice origins on the common 0.192 um grid of the M4 to M7 tracks, 303
# steps apart. The shifted slice, if named, moves up by one M4 track.
set pitch       58.176
set row_x       34.560
set row_y       39.744
set east_column 21.600
set margin      2.160
set shift       0.048

set settings [flow_settings top {TECH_LEF SC_LEF}]
read_lefs [concat [dict get $settings TECH_LEF] [dict get $settings SC_LEF] $slice_lef]
set master [[ord::get_db] findMaster tasu_slice]
if {$master eq "NULL"} {
  cannot_check "$slice_lef holds no tasu_slice"
}
set dbu          [[ord::get_db_tech] getDbUnitsPerMicron]
set slice_width  [expr {double([$master getWidth]) / $dbu}]
set slice_height [expr {double([$master getHeight]) / $dbu}]
set slice_count  [package_parameter SLICES]

# ----------------------------------------------------------------------------
# Netlist, outline and tracks
# ----------------------------------------------------------------------------
set netlist [file rootname $out].v
set file [open $netlist w]
puts $file "module tasu_top ();"
for {set n 0} {$n < $slice_count} {incr n} {
  puts $file "  tasu_slice u_slice$n ();"
}
puts $file "endmodule"
close $file

read_verilog $netlist
link_design tasu_top

set die_width  [expr {$row_x + ($slice_count - 1) * $pitch + $slice_width + $east_column}]
set die_height [expr {2 * $row_y + $slice_height}]
initialize_floorplan -site asap7sc7p5t \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $::env(FLOW_HOME)/platforms/asap7/openRoad/make_tracks.tcl

# ----------------------------------------------------------------------------
# Slices
# ----------------------------------------------------------------------------
for {set n 0} {$n < $slice_count} {incr n} {
  set y [expr {$n eq $shifted ? $row_y + $shift : $row_y}]
  place_macro -macro_name u_slice$n -location [list [expr {$row_x + $n * $pitch}] $y] -orientation R0 -exact
}

write_def $out
puts "slice row: $slice_count slices, pitch $pitch um, [expr {$shifted eq "" ? "none" : "u_slice$shifted"}] shifted, in $out"
