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
# Cells and their area leave out taps, endcaps, fill and macros. Hold cells
# are the buffers that hold repair adds and every delay cell.
set core      [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set cell_area 0.0
set hold_area 0.0
set cells     0
array set flavour {L 0 R 0 SL 0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} continue
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^hold[0-9]+$} [$inst getName]] || [$master getName] in $::env(HOLD_CELLS)} {
    set hold_area [expr {$hold_area + $area}]
  }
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
puts $summary [format "%-24s %.1f %%"          "hold buffer area"       [expr {100.0 * $hold_area / $cell_area}]]
if {[info exists fast_corner]} {
  puts $summary [format "%-24s %.1f ps"        "fast setup slack"       [sta::worst_slack -max -scene fast]]
  puts $summary [format "%-24s %.1f ps"        "fast hold slack"        [sta::worst_slack -min -scene fast]]
  puts $summary [format "%-24s %.1f ps"        "slow hold slack"        [sta::worst_slack -min -scene slow]]
}
close $summary

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# The arrival at each register is taken midway between its early and late
# arrival, as the port budgets take it. Clock gates are left out.
if {[info exists ::clock_tree_built]} {
  set clocks [open $reports/$stage.clock.rpt w]
  foreach scene [expr {[info exists fast_corner] ? {slow fast} : {{}}}] {
    set scenes [expr {$scene eq "" ? {} : [list -scenes $scene]}]
    set arrivals {}
    foreach pin [all_registers -edge_triggered -clock_pins] {
      if {[string match ICG* [get_property [get_property $pin instance] ref_name]]} continue
      with_output_to_variable text {report_arrival {*}[expr {$scene eq "" ? {} : [list -scene $scene]}] -digits 3 $pin}
      if {[regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        lappend arrivals [expr {($early + $late) / 2}]
      }
    }
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    puts $clocks [format "%-24s %s"           "corner"               $scene]
    puts $clocks [format "%-24s %d"           "registers"            [llength $arrivals]]
    puts $clocks [format "%-24s %.1f ps"      "mean clock arrival"   $mean]
    puts $clocks [format "%-24s %.1f / %.1f ps" "earliest / latest"  [expr {[tcl::mathfunc::min {*}$arrivals] - $mean}] [expr {[tcl::mathfunc::max {*}$arrivals] - $mean}]]
    foreach command {report_clock_latency report_clock_skew {report_clock_skew -hold}} {
      with_output_to_variable text [concat $command $scenes -digits 1]
      puts $clocks $text
    }
  }
  close $clocks
}

# ----------------------------------------------------------------------------
# Level reports
# ----------------------------------------------------------------------------
if {[info exists ::env(LEVEL_REPORT_TCL)]} {
  source $::env(LEVEL_REPORT_TCL)
}
