# ============================================================================
# tasu_top.clock_report.tcl : clock arrivals at top, slices and arrays
# ============================================================================
# Sourced by the stage report once the tree is built. The slices' registers
# are timed as the arrival at the slice's clock pin and its own tree from the
# timing view. Each slice is set against the one to its west, slice 0 against
# the top's registers.

if {![info exists ::clock_tree_built]} return

source flow/tasu_top.clock_arrival.tcl

set file   [open $reports/$stage.hierarchy.rpt w]
set groups [array_groups $block]

foreach scene {slow fast} {
  # Top registers
  set arrivals {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set cell [get_property [get_property $pin instance] ref_name]
    if {[string match ICG* $cell] || [[[ord::get_db] findMaster $cell] isBlock]} continue
    lappend arrivals [clock_arrival [get_full_name $pin] $scene]
  }
  set top [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  puts $file [format "%-24s %s" corner $scene]
  puts $file [format "%-24s %d, mean %.1f ps, %.1f / +%.1f ps" "top registers" [llength $arrivals] $top \
    [expr {[tcl::mathfunc::min {*}$arrivals] - $top}] [expr {[tcl::mathfunc::max {*}$arrivals] - $top}]]
  puts $file ""

  # Slices and their neighbours
  puts $file [format "%-10s %10s %10s %10s %12s" slice "clock pin" registers "to top" "to west"]
  set west $top
  for {set n 0} {[$block findInst u_slice$n] ne "NULL"} {incr n} {
    set pin       u_slice$n/clk
    set registers [slice_arrival $pin $scene]
    dict set slice_registers $n $registers
    puts $file [format "%-10s %10.1f %10.1f %+10.1f %+12.1f" u_slice$n [clock_arrival $pin $scene] $registers \
      [expr {$registers - $top}] [expr {$registers - $west}]]
    set west $registers
  }
  puts $file ""

  # Arrays against the registers of their slice
  puts $file [format "%-10s %-6s %10s %10s" slice side arrays lead]
  foreach key [lsort [dict keys $groups]] {
    lassign $key n side
    set pins [lmap array [dict get $groups $key] {string cat [$array getName] /rclk}]
    set arrival [mean_arrival $pins $scene]
    puts $file [format "%-10s %-6s %10.1f %10.1f" u_slice$n $side $arrival [expr {[dict get $slice_registers $n] - $arrival}]]
  }
  puts $file ""
}
close $file
