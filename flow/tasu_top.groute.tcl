# ============================================================================
# tasu_top.groute.tcl : array clocks and electrical repair on global routes
# ============================================================================
# Sourced by the global route stage before its own repairs.

source flow/tasu_top.clock_arrival.tcl

# ----------------------------------------------------------------------------
# Array clock branches
# ----------------------------------------------------------------------------
# On placement estimates the arrays came out 20 to 25 ps later against the
# slices' registers than on the global routes and the extracted wires, so the
# delay cells in front of each branch's head are set again on the routes,
# with ARRAY_CLOCK_ROUTE_MARGIN ps more lead than the aims: the stage's later
# repairs and the extracted wires took up to 2.4 ps of it at FF (slice 0).
set record {}
set groups [array_groups $block]
foreach key [lsort [dict keys $groups]] {
  lassign $key n side
  set arrays    [dict get $groups $key]
  set clock_pin u_slice$n/clk
  set pins      [concat {*}[lmap array $arrays {list [$array getName]/rclk [$array getName]/wclk}]]
  set driver    [[[[[lindex $arrays 0] findITerm rclk] getNet] getFirstOutput] getInst]
  set head      [[[[$driver findITerm A] getNet] getFirstOutput] getInst]
  set delays    [tune_branch $head $clock_pin $pins -global_routing $::env(ARRAY_CLOCK_ROUTE_MARGIN)]
  lappend record [format "%-8s %-6s %6s %6d %10.1f %10.1f" u_slice$n $side - [llength $delays] \
    {*}[array_leads $clock_pin $pins]]
}
write_branch_record $::env(LEVEL_DIR)/reports/9_groute.arrays.rpt {slice side up delays {slow lead} {fast lead}} $record

# ----------------------------------------------------------------------------
# Electrical repair
# ----------------------------------------------------------------------------
# The repair stage's electrical repair runs again on the routes, with its
# slew margin. It alone buffers the scan enable, which case analysis holds in
# both modes, so that the timer gives its nets no slew. The stage's own repair
# sized those buffers down until the sign-off found 325 ps at SS on 37 scan
# flops (limit 320 ps). The buffers at the ports and the port nets are kept
# from this repair, which once took the buffer off an input, and the scan
# enable's buffers are kept from the stage's later repairs.
set port_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getSigType] ne "SIGNAL" || [$bterm getName] eq "scan_en"} continue
  set_dont_touch [$net getName]
  foreach pin [$net getITerms] {
    if {[regexp {^(BUF|HB)} [[[$pin getInst] getMaster] getName]]} {
      set_dont_touch [[$pin getInst] getName]
      incr port_buffers
    }
  }
}

source $::env(ELECTRICAL_REPAIR_TCL)

set scan_buffers 0
set nets [list [[$block findBTerm scan_en] getNet]]
while {[llength $nets]} {
  set nets [lassign $nets net]
  foreach pin [$net getITerms] {
    set inst [$pin getInst]
    if {[$pin isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      set_dont_touch [$inst getName]
      lappend nets [[$inst findITerm Y] getNet]
      incr scan_buffers
    }
  }
}
puts "buffers kept: $port_buffers at ports, $scan_buffers of the scan enable"
