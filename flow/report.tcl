# ============================================================================
# report.tcl : database, DEF and reports at the end of a stage
# ============================================================================
# Sourced by every stage after it has set stage. OpenROAD cannot read the
# router's database, so each stage writes a DEF beside it.

set level_dir $::env(LEVEL_DIR)
set reports   $level_dir/reports

write_db  $level_dir/$stage.odb
write_def $level_dir/$stage.def

# ----------------------------------------------------------------------------
# Paths
# ----------------------------------------------------------------------------
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/$stage.setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/$stage.hold.rpt

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
# worst setup slack of each port bus
array set port_slack {}
foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
  regsub {\[[0-9]+\]$} [get_full_name $port] {} bus
  set slack [get_property $port slack_max]
  if {![info exists port_slack($bus)] || $slack < $port_slack($bus)} {
    set port_slack($bus) $slack
  }
}
set ports [open $reports/$stage.ports.rpt w]
foreach bus [lsort [array names port_slack]] {
  set slack [expr {$port_slack($bus) > 1e20 ? "untimed" : [format %.1f $port_slack($bus)]}]
  puts $ports [format "%-20s %10s" $bus $slack]
}
close $ports

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------
# Cells and their area leave out taps, endcaps and macros.
set core      [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set cell_area 0.0
set cells     0
array set flavour {L 0 R 0 SL 0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} continue
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  incr cells
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt]} {
    incr flavour($vt)
  }
}

set summary [open $reports/$stage.summary.rpt w]
puts $summary [format "%-24s %s"               "stage"                  $stage]
puts $summary [format "%-24s %.2f x %.2f um"   "core"                   [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}]]
puts $summary [format "%-24s %d"               "cells"                  $cells]
puts $summary [format "%-24s %.1f um2"         "cell area"              $cell_area]
puts $summary [format "%-24s %.1f %%"          "utilization"            [expr {100.0 * $cell_area / $core_area}]]
puts $summary [format "%-24s %d / %d / %d"     "LVT / RVT / SLVT cells" $flavour(L) $flavour(R) $flavour(SL)]
puts $summary [format "%-24s %.1f %%"          "SLVT share"             [expr {100.0 * $flavour(SL) / max(1, $cells)}]]
puts $summary [format "%-24s %.1f ps"          "worst setup slack"      [sta::worst_slack -max]]
puts $summary [format "%-24s %.1f ps"          "setup TNS"              [sta::total_negative_slack -max]]
puts $summary [format "%-24s %.1f ps"          "worst hold slack"       [sta::worst_slack -min]]
close $summary
