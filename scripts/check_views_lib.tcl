#!/bin/sh
# ============================================================================
# check_views_lib.tcl : timing views against the routed level, one corner
# ============================================================================
# The timer passes no arguments to a script, so the shell hands them over in
# the environment and runs this file again in the timer. \
exec env CHECK_ARGUMENTS="$*" sta -no_splash -threads 2 -exit "$0"

source [file join [file dirname [info script]] checks.tcl]

set arguments [script_arguments "check_views_lib.tcl LEVEL CORNER \[VIEW\]" 2]

# With ECO=NAME in the environment, the make settings, and so the routed
# top, are those of the metal-only change in build/NAME, and with GRADE=NAME
# those of the grade in build/LEVEL_NAME, with its constraints and slice.
# VIEW_CHECKS_DIR names the folder of the sessions, build/view_checks by
# default.

# Slew in ps at every input and load in fF at every output. The first is the
# constraints' load, the second four times the load and slew.
set points {{20 4} {80 16}}

# ----------------------------------------------------------------------------
# Sessions
# ----------------------------------------------------------------------------
# Each side and point is timed in a session of its own, since a second
# set_load on ports with parasitics left the timer's delays stale. Ports take
# port delays of 0 from the clock's edge. With no output delays an input's
# slack holds only its register checks, so its setup and hold come as the
# period less the setup slack and the negated hold slack. Outputs take the
# latest and earliest arrival.

# The clock, the mode and the derates come from the constraints, and from
# the common part that a mode's file sources from its own folder. Variables
# set to a plain value (period, mode) are set too. Port delays, drivers and
# loads are left out, and the helper that sets port delays from the clock
# tree is not sourced.
proc constraint_lines {sdc} {
  if {[catch {open $sdc} file]} {
    cannot_check $file
  }
  set lines {}
  while {[gets $file line] >= 0} {
    if {[regexp {^\s*source \[file join \[file dirname \[info script\]\] (\S+)\]\s*$} $line -> part]} {
      lappend lines {*}[constraint_lines [file join [file dirname $sdc] $part]]
    } else {
      lappend lines $line
    }
  }
  close $file
  return $lines
}

proc mode_constraints {sdc} {
  set held {}
  set clocks 0
  foreach line [constraint_lines $sdc] {
    if {[regexp {^\s*set \w+ +[\w.-]+\s*$} $line] || [regexp {^\s*set_timing_derate } $line]} {
      uplevel #0 $line
    } elseif {[regexp {^\s*create_clock } $line]} {
      uplevel #0 $line
      incr clocks
    } elseif {[regexp {^\s*set_case_analysis .+ \[get_ports ([^\]]+)\]\s*$} $line -> ports]} {
      uplevel #0 $line
      foreach port [uplevel #0 [list get_ports {*}$ports]] {
        lappend held [get_full_name $port]
      }
    }
  }
  if {$clocks != 1} {
    cannot_check "$sdc creates $clocks clocks, the check reads one"
  }
  set_propagated_clock [all_clocks]
  return $held
}

proc read_libraries {libs} {
  # The kit's Liberty draws thousands of warnings about its own tables.
  suppress_msg 1111 1140 1212 198
  foreach lib $libs {
    if {![file readable $lib]} {
      cannot_check "$lib not found"
    }
    if {[catch {read_liberty $lib} message]} {
      cannot_check "Liberty $lib: $message"
    }
  }
}

proc slack_value {port property} {
  set slack [get_property $port $property]
  if {![string is double -strict $slack] || abs($slack) > 1e20} {
    return untimed
  }
  return $slack
}

# Wrapper with the view's ports, as the view's pins list them.
proc write_wrapper {view design path} {
  set file [open $view]
  set text [read $file]
  close $file
  set ports {}
  foreach {-> name direction} [regexp -all -inline {pin\("([^"]+)"\)\s*\{\s*direction : (\w+)} $text] {
    if {[regexp {^(.+)\[(\d+)\]$} $name -> bus bit]} {
      dict lappend ports $bus [list $direction $bit]
    } else {
      dict set ports $name [list [list $direction]]
    }
  }
  if {![dict size $ports]} {
    cannot_check "$view has no pins"
  }
  set file [open $path w]
  puts $file "module view_wrapper ([join [dict keys $ports] {, }]);"
  dict for {name bits} $ports {
    set direction [lindex $bits 0 0]
    if {[llength [lindex $bits 0]] == 1} {
      puts $file "  $direction $name;"
    } else {
      set indices [lmap bit $bits {lindex $bit 1}]
      puts $file "  $direction \[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\] $name;"
    }
  }
  puts $file "  $design view ([join [lmap name [dict keys $ports] {string cat . $name ( $name )}] {, }]);"
  puts $file "endmodule"
  close $file
}

if {[lindex $arguments 0] in {layout view}} {
  set file [open [lindex $arguments 1]]
  set session [read $file]
  close $file
  dict with session {}

  read_libraries $libs
  if {[lindex $arguments 0] eq "view"} {
    read_libraries [list $view]
    write_wrapper $view $design $wrapper
    set netlist $wrapper
    set design  view_wrapper
  }
  if {[catch {read_verilog $netlist; link_design $design} message]} {
    cannot_check "netlist $netlist: $message"
  }

  set held [mode_constraints $sdc]
  set period [get_property [lindex [all_clocks] 0] period]
  set clock  [get_name [lindex [all_clocks] 0]]
  set inputs {}
  foreach port [all_inputs -no_clocks] {
    if {[get_full_name $port] ni $held} {
      lappend inputs $port
    }
  }
  set_input_transition $slew [all_inputs]
  set_load $load [all_outputs]
  set_input_delay 0 -clock $clock $inputs
  if {[lindex $arguments 0] eq "layout" && [catch {read_spef $spef} message]} {
    cannot_check "parasitics $spef: $message"
  }

  set values {}
  foreach port $inputs {
    foreach rf {rise fall} {
      set setup [slack_value $port slack_max_$rf]
      set hold  [slack_value $port slack_min_$rf]
      dict set values [list [get_full_name $port] $rf setup] [expr {$setup eq "untimed" ? $setup : $period - $setup}]
      dict set values [list [get_full_name $port] $rf hold]  [expr {$hold eq "untimed" ? $hold : -$hold}]
    }
  }
  set_output_delay 0 -clock $clock [all_outputs]
  foreach port [all_outputs] {
    foreach rf {rise fall} {
      set late  [slack_value $port slack_max_$rf]
      set early [slack_value $port slack_min_$rf]
      dict set values [list [get_full_name $port] $rf late]  [expr {$late eq "untimed" ? $late : $period - $late}]
      dict set values [list [get_full_name $port] $rf early] $early
    }
  }
  set file [open $out w]
  puts $file $values
  close $file
  exit 0
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
lassign $arguments level corner view
if {$level ni {slice top}} {
  cannot_check "level $level is neither slice nor top"
}
set settings  [flow_settings $level [list LEVEL_DIR DESIGN_NAME SDC_FILE VIEW_LIBS_$corner]]
set design    [dict get $settings DESIGN_NAME]
set level_dir [file join $::root [dict get $settings LEVEL_DIR]]
set libs      [lmap lib [dict get $settings VIEW_LIBS_$corner] {file join $::root $lib}]
set sdc       [file join $::root [dict get $settings SDC_FILE]]
set netlist   $level_dir/final.v
set spef      $level_dir/final.spef
if {$view eq ""} {
  set view $level_dir/views/$design.$corner.lib
}
set view [file normalize $view]
foreach file [concat [list $netlist $spef $sdc $view] $libs] {
  if {![file readable $file]} {
    cannot_check "$file not found"
  }
}
set checks_dir [expr {[info exists ::env(VIEW_CHECKS_DIR)] ? [file normalize $::env(VIEW_CHECKS_DIR)] : [file join $::root build view_checks]}]
set work [file join $checks_dir [file tail $level_dir].$corner]
file mkdir $work

# ----------------------------------------------------------------------------
# Timing of both sides
# ----------------------------------------------------------------------------
set values {}
set count 0
foreach point $points {
  lassign $point slew load
  incr count
  foreach side {layout view} {
    set out $work/$side.$count.values
    file delete $out
    set file [open $work/$side.$count.session w]
    puts $file [list libs $libs netlist $netlist spef $spef design $design view $view sdc $sdc \
                  wrapper $work/view_wrapper.v slew $slew load $load out $out]
    close $file
    if {[catch {exec [info script] $side $work/$side.$count.session > $work/$side.$count.log 2>@1}] ||
        ![file readable $out]} {
      cannot_check "$side session at slew $slew ps and load $load fF failed, log in $work/$side.$count.log"
    }
    set file [open $out]
    dict set values $side $point [read $file]
    close $file
  }
}

# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------
# A value holds if the view is within 1% or 0.5 ps of the layout, whichever
# is larger. A port timed on one side only is a miss.
foreach {kind label} {setup "input setup" hold "input hold" late "output delay, late" early "output delay, early"} {
  set count 0
  set within 0
  set worst 0.0
  set worst_item ""
  set apart {}
  foreach point $points {
    set layout   [dict get $values layout $point]
    set modelled [dict get $values view $point]
    lassign $point slew load
    set at "at $slew ps and $load fF"
    dict for {key value} $layout {
      lassign $key name rf key_kind
      if {$key_kind ne $kind} continue
      incr count
      set other [expr {[dict exists $modelled $key] ? [dict get $modelled $key] : "missing"}]
      if {$value eq "untimed" || $other in {untimed missing}} {
        if {$value eq $other} {
          incr within
        } else {
          lappend apart "$name $rf $at: layout $value, view $other"
        }
        continue
      }
      set off [expr {abs($other - $value)}]
      if {$off > $worst} {
        set worst $off
        set worst_item [format "%s %s %s, layout %.2f ps, view %.2f ps" $name $rf $at $value $other]
      }
      if {$off <= max(0.5, 0.01 * abs($value))} {
        incr within
      } else {
        lappend apart [format "%s %s %s: layout %.2f ps, view %.2f ps" $name $rf $at $value $other]
      }
    }
    dict for {key value} $modelled {
      if {[lindex $key 2] eq $kind && ![dict exists $layout $key]} {
        incr count
        lappend apart "[lrange $key 0 1] $at: not a port of the layout"
      }
    }
  }
  if {!$count} {
    cannot_check "no $label values measured on $netlist"
  }
  figure "$corner $label" "$within of $count" "within 1% or 0.5 ps" [expr {![llength $apart]}] $apart
  puts [format "worst %-26s %.2f ps %s" "$corner $label" $worst $worst_item]
}

finish "check_views_lib $level $corner $view"
