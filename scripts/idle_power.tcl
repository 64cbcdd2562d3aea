#!/bin/sh
# ============================================================================
# idle_power.tcl : idle against load standard-cell power, final netlists
# ============================================================================
# The timer passes no arguments to a script, so the shell hands them over in
# the environment and runs this file again in the timer. \
exec env CHECK_ARGUMENTS="$*" sta -no_splash -threads 4 -exit "$0"

source [file join [file dirname [info script]] checks.tcl]

set usage "idle_power.tcl \[LOAD_ACTIVITY IDLE_ACTIVITY \[TOP_NETLIST SLICE_NETLIST TOP_SPEF SLICE_SPEF\]\]"
lassign [script_arguments $usage 0] load_activity idle_activity top_netlist slice_netlist top_spef slice_spef
set power_dir [expr {[info exists ::env(POWER_DIR)] ? $::env(POWER_DIR) : [file join $::root build power]}]
foreach {name default} [list \
  load_activity [file join $power_dir activity load.saif] \
  idle_activity [file join $power_dir activity idle.saif] \
  top_netlist   [file join $power_dir netlists top final.v] \
  slice_netlist [file join $power_dir netlists slice final.v] \
  top_spef      [file join $power_dir netlists top final.spef] \
  slice_spef    [file join $power_dir netlists slice final.spef]] {
  if {[set $name] eq ""} {
    set $name $default
  }
}
set sdc_name       [expr {[info exists ::env(TOP_SDC_NAME)] ? $::env(TOP_SDC_NAME) : "tasu_top"}]
set sdc            [file join $::root constraints $sdc_name.func.sdc]
set reports        [expr {[info exists ::env(POWER_REPORTS)] ? $::env(POWER_REPORTS) : [file join $power_dir reports]}]
set slices         [package_parameter SLICES]
set ratio_limit    15.0
set idle_minimum   256
set activity_scope tasu_tb/dut

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
# Power is taken at the typical corner: the flow's cell libraries and the
# arrays' views with TT in place of SS.
set settings [flow_settings top {LIB_FILES MACRO_LIB_FILES}]
set cell_libs {}
foreach lib [dict get $settings LIB_FILES] {
  lappend cell_libs [string map {_SS_ _TT_} $lib]
}
set array_libs {}
foreach lib [lsearch -all -inline [dict get $settings MACRO_LIB_FILES] *fakeregfile*] {
  lappend array_libs [string map {.SS.lib .TT.lib} $lib]
}
if {![llength $array_libs]} {
  cannot_check "no array library among the flow's macro libraries"
}

set missing {}
foreach file [concat [list $load_activity $idle_activity $top_netlist $slice_netlist $top_spef $slice_spef $sdc] \
                $cell_libs $array_libs] {
  if {![file readable $file]} {
    lappend missing $file
  }
}
if {[llength $missing]} {
  cannot_check "missing [join $missing {, }]"
}

# The kit's Liberty draws thousands of warnings about its own tables.
suppress_msg 1111 1140 1212 198

foreach lib [concat $cell_libs $array_libs] {
  if {[catch {read_liberty $lib} message]} {
    cannot_check "Liberty $lib: $message"
  }
}

# ----------------------------------------------------------------------------
# Netlists, parasitics and constraints
# ----------------------------------------------------------------------------
read_hierarchy $top_netlist $slice_netlist $top_spef $slice_spef $slices

set ::clock_tree_built 1
if {[catch {read_sdc $sdc} message]} {
  cannot_check "constraints $sdc: $message"
}
set clock [get_clocks -quiet core_clk]
if {$clock eq ""} {
  cannot_check "$sdc defines no core_clk"
}
set period [expr {[get_property $clock period] * 1e-12}]

# ----------------------------------------------------------------------------
# Clock network
# ----------------------------------------------------------------------------
# Input pins of cells on a net. A slice port is followed to the net of the
# same name inside the slice.
proc cell_inputs {net} {
  set pins {}
  foreach pin [get_pins -quiet -of_objects $net] {
    if {[get_property $pin direction] ne "input"} continue
    if {[get_property $pin is_hierarchical]} {
      set inner [get_nets -quiet [get_full_name $pin]]
      if {$inner ne ""} {
        lappend pins {*}[cell_inputs $inner]
      }
    } else {
      lappend pins $pin
    }
  }
  return $pins
}

proc output_nets {instance} {
  set nets {}
  foreach pin [get_pins -quiet -of_objects $instance -filter "direction == output"] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne ""} {
      lappend nets $net
    }
  }
  return $nets
}

# The tree is walked from the clock port through buffers, inverters and clock
# gates. A register is gated when a clock gate lies between it and the port.
# A buffer from which no register or clock gate is reached clocks arrays
# alone.
array set role {}
array set driver {}
set clock_net [get_nets -quiet clk]
if {$clock_net eq ""} {
  cannot_check "$top_netlist has no net clk"
}
set clock_sink [lindex [cell_inputs $clock_net] 0]
if {$clock_sink eq ""} {
  cannot_check "the clock port drives no cell"
}
set frontier [list [list $clock_net 0 ""]]
while {[llength $frontier]} {
  set next {}
  foreach item $frontier {
    lassign $item net gated parent
    foreach pin [cell_inputs $net] {
      set instance [get_cells -of_objects $pin]
      set name [get_full_name $instance]
      if {[info exists role($name)]} continue
      set driver($name) $parent
      set cell [get_property $instance ref_name]
      if {[string match ICG* $cell]} {
        set role($name) clock_gate
        foreach out [output_nets $instance] {
          lappend next [list $out 1 $name]
        }
      } elseif {[regexp {^(BUF|INV|HB|CKINV)} $cell]} {
        set role($name) [expr {$gated ? "gated_clock_buffer" : "clock_buffer"}]
        foreach out [output_nets $instance] {
          lappend next [list $out $gated $name]
        }
      } elseif {[regexp {^(DFF|SDF)} $cell]} {
        set role($name) [expr {$gated ? "gated_register" : "ungated_register"}]
      }
    }
  }
  set frontier $next
}

array set feeds_registers {}
foreach name [array names role] {
  if {$role($name) ni {clock_gate ungated_register gated_register}} continue
  set above $driver($name)
  while {$above ne "" && ![info exists feeds_registers($above)]} {
    set feeds_registers($above) 1
    set above $driver($above)
  }
}
foreach name [array names role] {
  if {$role($name) eq "clock_buffer" && ![info exists feeds_registers($name)]} {
    set role($name) array_clock_buffer
  }
}

# ----------------------------------------------------------------------------
# Power of each window
# ----------------------------------------------------------------------------
# Every leaf cell other than an array adds into the figure. Power is split
# by the cell's role, and a register whose clock pin toggles in at least 95%
# of the cycles counts as clocked in every cycle.
set categories {clock_buffer array_clock_buffer clock_gate gated_clock_buffer ungated_register gated_register logic}
set scene [sta::cmd_scene]
set leaves {}
foreach instance [get_cells -hierarchical *] {
  if {![get_property $instance is_hierarchical]} {
    lappend leaves $instance
  }
}
set arrays 0
set unreached 0
foreach instance $leaves {
  set cell [get_property $instance ref_name]
  if {$cell eq "fakeregfile_128x64"} {
    incr arrays
  } elseif {[regexp {^(DFF|SDF)} $cell] && ![info exists role([get_full_name $instance])]} {
    incr unreached
  }
}
if {$unreached} {
  cannot_check "the walk of the clock tree reached $unreached registers fewer than the netlists hold"
}

proc saif_duration {file} {
  if {[catch {open $file} channel]} {
    cannot_check $channel
  }
  set head [read $channel 4096]
  close $channel
  if {![regexp {\(TIMESCALE\s+(\d+)\s*(ps|ns)\)} $head -> scale unit]
      || ![regexp {\(DURATION\s+(\d+)\)} $head -> duration]} {
    cannot_check "$file has no SAIF header with TIMESCALE and DURATION"
  }
  return [expr {$duration * $scale * ($unit eq "ns" ? 1e-9 : 1e-12)}]
}

file mkdir $reports
foreach window {load idle} {
  set file [set ${window}_activity]
  set cycles($window) [expr {round([saif_duration $file] / $period)}]

  if {[catch {read_saif -scope $activity_scope $file} message]} {
    cannot_check "activity $file: $message"
  }
  with_output_to_variable annotation { report_activity_annotation }
  if {![regexp {saif\s+(\d+)} $annotation -> annotated]} {
    set annotated 0
  }
  if {![regexp {unannotated\s+(\d+)} $annotation -> unannotated]} {
    set unannotated 0
  }
  # A pin with no net has no activity to read: the outputs that spare cells
  # (spare_*) leave open for a later change, and an output that synthesis
  # left unused, such as the inverted carry (CON) of a half adder. Such pins
  # are left out of the count; every other pin without activity is listed.
  set open_pins 0
  set missing {}
  with_output_to_variable listing { report_activity_annotation -report_unannotated }
  foreach line [split $listing "\n"] {
    if {![regexp {^\s*(\S+/\S+)\s*$} $line -> name]} continue
    set pin [get_pins -quiet $name]
    if {$pin ne "" && [get_nets -quiet -of_objects $pin] in {"" NULL}} {
      incr open_pins
      continue
    }
    lappend missing "no activity: $name"
  }
  set unannotated [expr {$unannotated - $open_pins}]
  set annotated_pins($window) $annotated
  figure "$window pins with activity" "$annotated of [expr {$annotated + $unannotated}]" "all" \
    [expr {$annotated > 0 && $unannotated == 0}] $missing

  # A window whose clock does not run at the constraint's period is not the
  # window that the run meant.
  set clock_activity [lindex [get_property $clock_sink activity] 0]
  set clock_edges [expr {$clock_activity * $period}]
  if {abs($clock_edges - 2.0) > 0.01} {
    cannot_check "the clock makes [format %.3f $clock_edges] transitions a cycle in $file"
  }

  report_power -digits 4 > [file join $reports $window.power.rpt]

  foreach category $categories {
    set total($window,$category) {0.0 0.0 0.0 0.0}
    set count($window,$category) 0
  }
  set running($window) 0
  set registers($window) 0
  array unset group_power
  set instance_rows {}
  foreach instance $leaves {
    set cell [get_property $instance ref_name]
    if {$cell eq "fakeregfile_128x64"} continue
    set name [get_full_name $instance]
    set category [expr {[info exists role($name)] ? $role($name) : "logic"}]
    set power [sta::instance_power $instance $scene]
    set total($window,$category) [lmap sum $total($window,$category) part $power {expr {$sum + $part}}]
    incr count($window,$category)
    lappend instance_rows [list [lindex $power 3] $name $cell $category]
    if {[string match *register $category]} {
      incr registers($window)
      set clock_pin [get_pins -quiet -of_objects $instance -filter "name == CLK"]
      if {$clock_pin ne "" && [lindex [get_property $clock_pin activity] 0] * $period > 1.9} {
        incr running($window)
        regsub -all {u_slice\d+/} $name {u_slice*/} register
        regsub {(\[\d+\])?\$.*$} $register {} register
        regsub {\[\d+\]$} $register {} register
        if {![info exists group_power($register)]} {
          set group_power($register) {0 0.0}
        }
        lassign $group_power($register) members sum
        set group_power($register) [list [incr members] [expr {$sum + [lindex $power 3]}]]
      }
    }
  }

  set cells_power($window) 0.0
  foreach category $categories {
    set cells_power($window) [expr {$cells_power($window) + [lindex $total($window,$category) 3]}]
  }
  set groups [sta::design_power $scene]
  set macro_power($window) [lindex $groups 19]

  # The sum over the cells must agree with the timer's sequential,
  # combinational, clock and pad groups, or a cell was missed. The timer's
  # design total is not used: on the 1.50 GHz grade it came out 0.15 mW below
  # the sum of its own groups, in internal power alone.
  set others [expr {[lindex $groups 7] + [lindex $groups 11] + [lindex $groups 15] + [lindex $groups 23]}]
  if {abs($others - $cells_power($window)) > 1e-3 * $others} {
    cannot_check [format "$window: cells sum to %.4f mW, the timer's groups less macros to %.4f mW" \
                    [expr {$cells_power($window) * 1e3}] [expr {$others * 1e3}]]
  }

  # per-instance and register group reports
  set channel [open [file join $reports $window.instances.rpt] w]
  puts $channel [format "%-12s %-26s %-20s %s" "power (uW)" cell role instance]
  foreach row [lrange [lsort -real -decreasing -index 0 $instance_rows] 0 199] {
    lassign $row power name cell category
    puts $channel [format "%-12.3f %-26s %-20s %s" [expr {$power * 1e6}] $cell $category $name]
  }
  close $channel

  set rows {}
  foreach register [array names group_power] {
    lassign $group_power($register) members sum
    lappend rows [list $sum $members $register]
  }
  set channel [open [file join $reports $window.clocked_registers.rpt] w]
  puts $channel [format "%-12s %-9s %s" "power (uW)" registers "register group clocked in every cycle of the window"]
  foreach row [lsort -real -decreasing -index 0 $rows] {
    lassign $row sum members register
    puts $channel [format "%-12.3f %-9d %s" [expr {$sum * 1e6}] $members $register]
  }
  close $channel
  set clocked_groups($window) [lrange [lsort -real -decreasing -index 0 $rows] 0 4]
}

# ----------------------------------------------------------------------------
# Breakdown and verdict
# ----------------------------------------------------------------------------
set channel [open [file join $reports idle_power.rpt] w]
foreach output [list stdout $channel] {
  puts $output "netlists $top_netlist, $slice_netlist"
  puts $output "activity $load_activity ($cycles(load) cycles), $idle_activity ($cycles(idle) cycles)"
  puts $output "power in mW; idle is split into internal, switching and leakage power"
  puts $output [format "%-20s %7s %9s %9s %9s %9s %9s %7s" role cells load idle internal switching leakage "idle %"]
  foreach category $categories {
    lassign $total(idle,$category) internal switching leakage sum
    set load_sum [lindex $total(load,$category) 3]
    puts $output [format "%-20s %7d %9.3f %9.3f %9.3f %9.3f %9.4f %7.1f" $category $count(idle,$category) \
                    [expr {$load_sum * 1e3}] [expr {$sum * 1e3}] [expr {$internal * 1e3}] \
                    [expr {$switching * 1e3}] [expr {$leakage * 1e3}] \
                    [expr {$load_sum > 0 ? 100.0 * $sum / $load_sum : 0.0}]]
  }
  puts $output [format "%-20s %7s %9.3f %9.3f" "standard cells" "" [expr {$cells_power(load) * 1e3}] \
                  [expr {$cells_power(idle) * 1e3}]]
  puts $output [format "%-20s %7d %9.3f %9.3f   (left out of the figure)" arrays $arrays \
                  [expr {$macro_power(load) * 1e3}] [expr {$macro_power(idle) * 1e3}]]
  puts $output "registers clocked in every cycle: $running(load) of $registers(load) in load, $running(idle) of $registers(idle) in idle"
  foreach row $clocked_groups(idle) {
    lassign $row sum members register
    puts $output [format "  idle %8.3f uW  %5d registers  %s" [expr {$sum * 1e6}] $members $register]
  }
}
close $channel

figure "pins alike in both windows" "$annotated_pins(idle) and $annotated_pins(load)" "equal" \
  [expr {$annotated_pins(idle) == $annotated_pins(load)}]
figure "idle window" "$cycles(idle) cycles" "at least $idle_minimum cycles" [expr {$cycles(idle) >= $idle_minimum}]
figure "load standard-cell power" [format "%.3f mW" [expr {$cells_power(load) * 1e3}]] "measured" 1
figure "idle standard-cell power" [format "%.3f mW" [expr {$cells_power(idle) * 1e3}]] "measured" 1
if {$cells_power(load) <= 0.0} {
  cannot_check "no standard-cell power in the load window"
}
set ratio [expr {100.0 * $cells_power(idle) / $cells_power(load)}]
figure "idle to load ratio" [format "%.1f%%" $ratio] "at most [format %.0f $ratio_limit]%" [expr {$ratio <= $ratio_limit}]

puts "reports in $reports"
finish "idle_power $load_activity $idle_activity"
