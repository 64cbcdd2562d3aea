# ============================================================================
# eco.tcl : repairs on the routed block, fill and hand-off files
# ============================================================================

set stage_input $::env(LEVEL_DIR)/10_droute.odb
set fast_corner 1
set ::clock_tree_built 1
source flow/load.tcl

set level_dir $::env(LEVEL_DIR)
set rules     $::env(PLATFORM_DIR)/rcx_patterns.rules
set reports   $level_dir/reports
lassign [split $::env(ROUTING_LAYERS) -] bottom_layer top_layer

# ----------------------------------------------------------------------------
# Router violations
# ----------------------------------------------------------------------------
# Detailed routing can leave a knot where many nets cross one spot, such as
# the top's write-data nets over an array beside its pin channel. Each round
# takes the wires of every net whose wiring comes within ECO_MARKER_WINDOW um
# of a marker and routes those nets again around the others. After
# ECO_MARKER_ROUNDS rounds the stage goes on, and the check at its end
# reports what is left.

# Markers of a check report, as {x0 y0 x1 y1} in database units
proc drc_markers {path} {
  set markers {}
  set file [open $path]
  foreach line [split [read $file] "\n"] {
    if {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x0 y0 x1 y1]} {
      lappend markers [lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $::dbu)}}]
    }
  }
  close $file
  return $markers
}

# Signal and clock nets whose wiring box comes within window um of a marker
proc nets_near {markers window} {
  set margin [expr {round($window * $::dbu)}]
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set box [$wire getBBox]
    foreach marker $markers {
      lassign $marker x0 y0 x1 y1
      if {[$box xMax] >= $x0 - $margin && [$box xMin] <= $x1 + $margin &&
          [$box yMax] >= $y0 - $margin && [$box yMin] <= $y1 + $margin} {
        lappend nets $net
        break
      }
    }
  }
  return $nets
}

read_guides $level_dir/9_groute.guide
for {set round 1} {$round <= $::env(ECO_MARKER_ROUNDS)} {incr round} {
  drt::check_drc -output_file $level_dir/11_eco.markers.rpt
  set markers [drc_markers $level_dir/11_eco.markers.rpt]
  if {![llength $markers]} break
  set nets [nets_near $markers $::env(ECO_MARKER_WINDOW)]
  puts "router violations, round $round: [llength $markers] markers, [llength $nets] nets routed again"
  global_route -start_incremental
  foreach net $nets {
    odb::dbWire_destroy [$net getWire]
  }
  global_route -end_incremental
  detailed_route -output_drc $level_dir/11_eco.route.rpt -verbose 1 \
    -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer
}

# ----------------------------------------------------------------------------
# Extracted timing
# ----------------------------------------------------------------------------
# The port budgets count from the mean clock arrival on extracted wires, so
# the constraints are read again once the parasitics are in.
extract_parasitics -ext_model_file $rules
write_spef $level_dir/11_eco.spef
read_spef $level_dir/11_eco.spef
read_sdc $::env(SDC_FILE)

# ----------------------------------------------------------------------------
# Routed repair
# ----------------------------------------------------------------------------
# Only a block that misses setup, hold or an electrical limit is changed.
set misses [expr {[sta::worst_slack -max] < 0 || [sta::worst_slack -min] < 0
                  || [sta::max_slew_violation_count] || [sta::max_capacitance_violation_count]
                  || [sta::max_fanout_violation_count]}]
if {$misses} {
  unset_dont_use $::env(HOLD_CELLS)
  source $::env(ROUTED_REPAIR_TCL)
  set_dont_use $::env(HOLD_CELLS)
  extract_parasitics -ext_model_file $rules
  write_spef $level_dir/11_eco.spef
  read_spef $level_dir/11_eco.spef
  read_sdc $::env(SDC_FILE)
}

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
# Plain fillers only, because decaps placed after routing can break spacing
# to the wires.
filler_placement $::env(FILL_CELLS)
check_placement -verbose

drt::check_drc -output_file $reports/11_eco.check.rpt

set stage 11_eco
source flow/report.tcl

report_check_types -max_slew -max_capacitance -max_fanout > $reports/11_eco.electrical.rpt

# ----------------------------------------------------------------------------
# Hand-off
# ----------------------------------------------------------------------------
write_db      $level_dir/final.odb
write_def     $level_dir/final.def
write_verilog -remove_cells $::env(PHYSICAL_CELLS) $level_dir/final.v
file copy -force $level_dir/11_eco.spef $level_dir/final.spef
