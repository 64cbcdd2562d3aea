#!/bin/sh
# ============================================================================
# flat_timing.tcl : top and slices timed flat in one session
# ============================================================================
# The timer passes no arguments to a script, so the shell hands them over in
# the environment and runs this file again in the timer. \
exec env CHECK_ARGUMENTS="$*" sta -no_splash -threads 2 -exit "$0"

source [file join [file dirname [info script]] checks.tcl]

set usage "flat_timing.tcl func|shift \[TOP_NETLIST SLICE_NETLIST TOP_SPEF SLICE_SPEF\]"
lassign [script_arguments $usage 1] mode top_netlist slice_netlist top_spef slice_spef
if {$mode ni {func shift}} {
  cannot_check "mode $mode is neither func nor shift"
}
foreach {name default} {
  top_netlist   build/top/final.v
  slice_netlist build/slice/final.v
  top_spef      build/top/final.spef
  slice_spef    build/slice/final.spef
} {
  if {[set $name] eq ""} {
    set $name $default
  }
}
# TOP_SDC_NAME selects the constraints of a grade, tasu_top_1500 for one.
set sdc_name [expr {[info exists ::env(TOP_SDC_NAME)] ? $::env(TOP_SDC_NAME) : "tasu_top"}]
set sdc     [file join $::root constraints $sdc_name.$mode.sdc]
set reports [file join $::root build flat_timing]
set slices  [package_parameter SLICES]

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
# The slices are timed from their netlists, so their own timing views stay
# out.
set settings [flow_settings top {LIB_FILES FAST_LIB_FILES MACRO_LIB_FILES}]
set slow_libs [lsearch -all -inline -not [concat [dict get $settings LIB_FILES] [dict get $settings MACRO_LIB_FILES]] *tasu_slice*]
set fast_libs [lsearch -all -inline -not [dict get $settings FAST_LIB_FILES] *tasu_slice*]
if {![llength [lsearch -all $fast_libs *fakeregfile*]]} {
  cannot_check "no fast array view among the flow's fast libraries"
}

set missing {}
foreach file [concat [list $top_netlist $slice_netlist $top_spef $slice_spef $sdc] $slow_libs $fast_libs] {
  if {![file readable $file]} {
    lappend missing $file
  }
}
if {[llength $missing]} {
  cannot_check "missing [join $missing {, }]"
}

# The kit's Liberty draws thousands of warnings about its own tables.
suppress_msg 1111 1140 1212 198

define_corners ss ff
foreach lib $slow_libs {
  read_liberty -corner ss $lib
}
foreach lib $fast_libs {
  read_liberty -corner ff $lib
}

# ----------------------------------------------------------------------------
# Netlists and parasitics
# ----------------------------------------------------------------------------
read_hierarchy $top_netlist $slice_netlist $top_spef $slice_spef $slices

# A loaded net left without parasitics would be timed as an ideal wire. The
# timer also lists drivers whose outputs are unused (a full adder's CON, for
# one), and those are passed over. The report already escapes the brackets
# inside a name (u_x.y\[3\]$_DFF_P_/QN) as get_pins takes them, so only the
# wildcards are escaped here. A listed driver that is not found stops the
# check rather than dropping out of the list.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers\.(.*)Found (\d+) partially unannotated drivers} $annotation -> \
        count listed partial]} {
  cannot_check "parasitic annotation report not understood: [string range $annotation 0 200]"
}
set bare {}
foreach name [split [string trim $listed] \n] {
  set name [string trim $name]
  set pin [get_pins -quiet [string map {* \\* ? \\?} $name]]
  if {[llength $pin] != 1} {
    cannot_check "unannotated driver $name found [llength $pin] times in the netlists"
  }
  set others [lsearch -all -inline -not -exact [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin]] $pin]
  if {[llength $others]} {
    lappend bare $name
  }
}
figure "loaded nets without parasitics" "[expr {[llength $bare] + $partial}] of [expr {$count + $partial}] listed" \
  "none" [expr {![llength $bare] && !$partial}] $bare

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# With the tree built, the constraints propagate the clock and measure the
# port budgets from its registers.
set ::clock_tree_built 1
if {[catch {read_sdc $sdc} message]} {
  cannot_check "constraints $sdc: $message"
}

# With scan_en held at 1 the timer passes no clock edge through the clock
# gates, which left 46,298 of 47,173 registers untimed in shift mode. The case
# is lifted so that every register is clocked, and the flops' data and scan
# inputs are then both timed at the shift period.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
}

# ----------------------------------------------------------------------------
# Registers without a clock
# ----------------------------------------------------------------------------
set unclocked 0
set registers 0
foreach pin [all_registers -edge_triggered -clock_pins] {
  incr registers
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e9} {
    incr unclocked
  }
}
figure "registers without a clock" "$unclocked of $registers" "none" [expr {$unclocked == 0}]

# ----------------------------------------------------------------------------
# Setup at the slow corner, hold at the fast corner
# ----------------------------------------------------------------------------
# The port budgets count from the mean clock arrival of all registers in the
# session, and flat that mean takes in the slices' registers too. Port paths
# are therefore judged at the top level, and only reported here. Each
# endpoint counts by its worst path, which is a port path when it starts at
# an input or ends at an output. Path groups for the ports crashed the timer
# in this session, so the paths are sorted here.
proc port_path {path_end} {
  expr {[$path_end is_output_delay] || [[get_property $path_end startpoint] is_top_level_port]}
}

file mkdir $reports
foreach {check delay scene} {setup max ss hold min ff} {
  set worst      {}
  set port_worst {}
  set total      0.0
  foreach path_end [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 10000000 \
                      -endpoint_path_count 1 -slack_max 0] {
    set slack [get_property $path_end slack]
    if {[port_path $path_end]} {
      set port_worst [expr {$port_worst eq "" ? $slack : min($port_worst, $slack)}]
    } else {
      set worst [expr {$worst eq "" ? $slack : min($worst, $slack)}]
      set total [expr {$total + $slack}]
    }
  }

  # Without a violation, the worst slack is the first of the sorted ends.
  set bound {}
  if {$worst eq "" || $port_worst eq ""} {
    foreach path_end [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 5000 \
                        -endpoint_path_count 1 -sort_by_slack] {
      set slack [get_property $path_end slack]
      set bound $slack
      if {[port_path $path_end]} {
        if {$port_worst eq ""} {
          set port_worst $slack
        }
      } elseif {$worst eq ""} {
        set worst $slack
      }
      if {$worst ne "" && $port_worst ne ""} break
    }
  }
  if {$worst eq "" && $bound eq ""} {
    cannot_check "no $check paths at $scene"
  }
  set measured [expr {$worst eq "" ? [format "above %.1f ps" $bound] : [format "%.1f ps" $worst]}]
  set worst    [expr {$worst eq "" ? $bound : $worst}]
  figure "$mode $check WNS at $scene" $measured "at least 0" [expr {$worst >= 0}]
  figure "$mode $check TNS at $scene" [format "%.1f ps" $total] "0" [expr {$total >= 0}]
  if {$port_worst ne ""} {
    puts [format "%s %s at %s: worst port path %.1f ps, judged at the top level" $mode $check $scene $port_worst]
  }
  report_checks -path_delay $delay -scenes $scene -group_path_count 20 -digits 1 > $reports/$mode.$check.rpt
}

# ----------------------------------------------------------------------------
# Skew between neighbours
# ----------------------------------------------------------------------------
if {$mode eq "func"} {
  source [file join [file dirname [info script]] neighbour_skew.tcl]
}

puts "paths in $reports/$mode.setup.rpt and $mode.hold.rpt"
finish "flat_timing $mode $top_netlist $slice_netlist $top_spef $slice_spef"
