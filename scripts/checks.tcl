# ============================================================================
# checks.tcl : settings, layout reading and verdicts for the checks
# ============================================================================
# Sourced by each check in OpenROAD or the timer. A miss ends the run with
# status 1, and an input that can't be read or parsed with status 2.

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
fconfigure stdout -buffering line

set ::root    [file dirname [file dirname [file normalize [info script]]]]
set ::misses  {}
set ::figures {}

proc cannot_check {message} {
  puts "cannot check: $message"
  exit 2
}

# Arguments that the shell line at the head of each check passes on.
proc script_arguments {usage count} {
  set arguments [expr {[info exists ::env(CHECK_ARGUMENTS)] ? $::env(CHECK_ARGUMENTS) : {}}]
  if {[llength $arguments] < $count} {
    cannot_check "usage: $usage"
  }
  return $arguments
}

# Values of the flow's make variables for one level, as a dict.
proc flow_settings {level names} {
  set goals [lmap name $names {string cat show- $name}]
  if {[catch {exec make -C $::root --no-print-directory -s --eval {show-%: ; @echo "$*=$($*)"} LEVEL=$level {*}$goals} text]} {
    cannot_check "flow settings of $level: $text"
  }
  set settings {}
  foreach line [split $text \n] {
    if {[regexp {^(\w+)=(.*)$} $line -> name value]} {
      dict set settings $name [string trim $value]
    }
  }
  foreach name $names {
    if {![dict exists $settings $name]} {
      cannot_check "flow setting $name of $level not found"
    }
  }
  return $settings
}

# Integer parameters of the design's package.
proc package_parameter {name} {
  set package [file join $::root rtl tasu_pkg.sv]
  if {[catch {open $package} file]} {
    cannot_check $file
  }
  set text [read $file]
  close $file
  if {![regexp "parameter\\s+int\\s+$name\\s*=\\s*(\\d+)\\s*;" $text -> value]} {
    cannot_check "parameter $name not found in $package"
  }
  return $value
}

# The kit's and the blocks' LEFs, with the reader's notes held back so that
# the table stays readable.
proc read_lefs {lefs} {
  foreach id {94 127 128 129 130 131 132 133 134 227 394} {
    suppress_message ODB $id
  }
  foreach lef $lefs {
    if {![file readable $lef]} {
      cannot_check "$lef not found"
    }
    if {[catch {read_lef $lef} message]} {
      cannot_check "LEF $lef: $message"
    }
  }
}

proc read_layout {lefs def} {
  read_lefs $lefs
  if {![file readable $def]} {
    cannot_check "$def not found"
  }
  if {[catch {read_def $def} message]} {
    cannot_check "DEF $def: $message"
  }
  set block [ord::get_db_block]
  if {$block eq "NULL"} {
    cannot_check "DEF $def holds no design"
  }
  return $block
}

# The top and its slices from their netlists, each slice with its own copy
# of the slice's parasitics.
proc read_hierarchy {top_netlist slice_netlist top_spef slice_spef slices} {
  if {[catch {
    read_verilog $slice_netlist
    read_verilog $top_netlist
    link_design tasu_top
  } message]} {
    cannot_check "netlists: $message"
  }
  for {set n 0} {$n < $slices} {incr n} {
    if {[get_cells -quiet u_slice$n] eq ""} {
      cannot_check "$top_netlist has no u_slice$n"
    }
  }

  if {[catch {
    read_spef $top_spef
    for {set n 0} {$n < $slices} {incr n} {
      read_spef -path u_slice$n $slice_spef
    }
  } message]} {
    cannot_check "parasitics: $message"
  }
}

# Instance names and masters of a DEF's COMPONENTS section, read as text.
proc def_components {def} {
  if {[catch {open $def} file]} {
    cannot_check $file
  }
  set components {}
  set inside 0
  while {[gets $file line] >= 0} {
    if {[regexp {^\s*COMPONENTS } $line]} {
      set inside 1
    } elseif {[regexp {^\s*END COMPONENTS} $line]} {
      break
    } elseif {$inside && [regexp {^\s*- (\S+) (\S+)} $line -> name master]} {
      lappend components $name $master
    }
  }
  close $file
  if {!$inside} {
    cannot_check "$def has no COMPONENTS section"
  }
  return $components
}

# ----------------------------------------------------------------------------
# Verdicts
# ----------------------------------------------------------------------------
# One row of the table: what was measured, against what, and whether it held.
# Details of a miss go into the list printed under the table.
proc figure {item measured target held {details {}}} {
  lappend ::figures [list $item $measured $target [expr {$held ? "pass" : "MISS"}]]
  if {!$held} {
    lappend ::misses [list $item $details]
  }
}

proc finish {title} {
  puts $title
  puts [format "%-32s %-22s %-30s %s" item measured target result]
  puts [string repeat - 92]
  foreach row $::figures {
    puts [format "%-32s %-22s %-30s %s" {*}$row]
  }
  puts [string repeat - 92]
  foreach miss $::misses {
    lassign $miss item details
    foreach line [lrange $details 0 2] {
      puts "  $item: $line"
    }
    if {[llength $details] > 3} {
      puts "  $item: [expr {[llength $details] - 3}] more"
    }
  }
  if {[llength $::misses]} {
    puts "result: FAIL, [llength $::misses] of [llength $::figures] items missed"
    exit 1
  }
  puts "result: PASS, [llength $::figures] items"
  exit 0
}
