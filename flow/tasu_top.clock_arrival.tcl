# ============================================================================
# tasu_top.clock_arrival.tcl : clock arrivals across the top's hierarchy
# ============================================================================
# Sourced by the top's clock scripts. Times are in ps, and each arrival is
# the rising edge midway between its early and late arrival.

proc clock_arrival {pin scene} {
  with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
  if {![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no clock arrival at $pin"
  }
  expr {($early + $late) / 2}
}

proc mean_arrival {pins scene} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [clock_arrival $pin $scene]}]
  }
  expr {$sum / [llength $pins]}
}

# Delay of a slice's own tree from its clock pin to its registers, midway
# between the min and max clock tree paths of its timing view at this corner,
# at the rising slew that the pin sees. Each view is read once.
proc slice_insertion {pin scene} {
  set files [expr {$scene eq "slow" ? $::env(MACRO_LIB_FILES) : $::env(FAST_LIB_FILES)}]
  set view  [lsearch -inline -glob $files *tasu_slice*]
  if {![info exists ::clock_tree_paths($view)]} {
    set file [open $view]
    set text [read $file]
    close $file
    set clock [string range $text [string first {pin("clk")} $text] end]
    set clock [string range $clock 0 [string first {pin(} $clock 5]]
    set tables {}
    foreach type {min_clock_tree_path max_clock_tree_path} {
      regexp "timing_type : $type;\\s*cell_rise\\((\\w+)\\)\\s*.\\s*values\\(\"(\[^\"\]+)\"" $clock -> template values
      regexp "lu_table_template\\($template\\) .\[^\}\]*index_1\\(\"(\[^\"\]+)\"" $text -> index
      lappend tables [split $index ,] [split $values ,]
    }
    set ::clock_tree_paths($view) $tables
  }

  with_output_to_variable text {report_slews -scene $scene -digits 3 $pin}
  regexp {\^ ([0-9.]+):([0-9.]+)} $text -> low high
  set slew [expr {($low + $high) / 2}]

  set delays {}
  foreach {index values} $::clock_tree_paths($view) {
    set i 0
    while {$i < [llength $index] - 2 && $slew > [lindex $index $i+1]} {
      incr i
    }
    lassign [lrange $index $i $i+1] x0 x1
    lassign [lrange $values $i $i+1] y0 y1
    lappend delays [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
  }
  expr {([lindex $delays 0] + [lindex $delays 1]) / 2}
}

# Arrival at the registers of the slice whose clock pin is given.
proc slice_arrival {pin scene} {
  expr {[clock_arrival $pin $scene] + [slice_insertion $pin $scene]}
}

# Arrays of each slice as {{slice side} {array ...}}, north and south of it.
proc array_groups {block} {
  set groups {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::env(ARRAY_MASTER)} continue
    regexp {_([0-9]+)[./]u_macro$} [$inst getName] -> n
    set slice [$block findInst u_slice$n]
    set side  [expr {[[$inst getBBox] yMin] > [[$slice getBBox] yMax] ? "north" : "south"}]
    dict lappend groups [list $n $side] $inst
  }
  return $groups
}

# Lead of the arrays on pins over the registers of the slice behind
# clock_pin, at the slow and the fast corner.
proc array_leads {clock_pin pins} {
  lmap scene {slow fast} {
    expr {[slice_arrival $clock_pin $scene] - [mean_arrival $pins $scene]}
  }
}

# Takes a buffer out again, its loads back on its input net.
proc remove_buffer {inst} {
  set input  [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  foreach pin [$output getITerms] {
    if {[$pin getInst] ne $inst} {
      $pin disconnect
      $pin connect $input
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

# Sets the delay cells in front of the head buffer of an array branch so that
# both leads meet their aims by the least margin: cells next to the head go
# while a lead is short, then new cells, the slowest kind first, go in while
# both leads hold. Each new cell is made legal and fixed where it lands, and
# the wires are estimated as given. The branch's cells are kept from the
# repairs, and free only meanwhile. Both aims are raised by margin ps, which
# leaves room for what later stages take. Returns the cells in front of the
# head.
proc tune_branch {head clock_pin pins estimate {margin 0}} {
  set slow_aim [expr {$::env(ARRAY_CLOCK_LEAD) + $margin}]
  set fast_aim [expr {$::env(ARRAY_CLOCK_FAST_LEAD) + $margin}]
  set block [ord::get_db_block]
  foreach inst [concat $head [branch_delays $head]] {
    unset_dont_touch [$inst getName]
  }
  lassign [$head getLocation] x y
  set location [list [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]]

  lassign [array_leads $clock_pin $pins] slow fast
  while {$slow < $slow_aim || $fast < $fast_aim} {
    set feed [[[$head findITerm A] getNet] getFirstOutput]
    if {$feed eq "NULL" || ![string match array_clock_delay* [[$feed getInst] getName]]} break
    remove_buffer [$feed getInst]
    estimate_parasitics {*}$estimate
    lassign [array_leads $clock_pin $pins] slow fast
  }

  foreach cell $::env(ARRAY_CLOCK_DELAYS) {
    while {1} {
      set delay [insert_buffer -load_pins [list "[$head getName]/A"] -buffer_cell $cell -location $location \
                   -buffer_name array_clock_delay -net_name array_clock]
      set delay [$block findInst [$delay getName]]
      detailed_placement
      estimate_parasitics {*}$estimate
      lassign [array_leads $clock_pin $pins] slow fast
      if {$slow < $slow_aim || $fast < $fast_aim} {
        remove_buffer $delay
        estimate_parasitics {*}$estimate
        break
      }
      $delay setPlacementStatus FIRM
    }
  }

  if {[info exists ::env(ARRAY_CLOCK_LEAD_MAX)]} {
    trim_branch $head $clock_pin $pins $estimate $margin
  }

  set delays [branch_delays $head]
  foreach inst [concat $head $delays] {
    set_dont_touch [$inst getName]
  }
  return $delays
}

# Where the slow lead is still above ARRAY_CLOCK_LEAD_MAX ps less the margin,
# the head buffer takes the master of ARRAY_CLOCK_HEADS that leaves the
# largest least margin to the three bounds. A delay cell is too coarse a step
# for the narrow window of the faster grade.
proc trim_branch {head clock_pin pins estimate margin} {
  set slow_aim [expr {$::env(ARRAY_CLOCK_LEAD) + $margin}]
  set fast_aim [expr {$::env(ARRAY_CLOCK_FAST_LEAD) + $margin}]
  set slow_max [expr {$::env(ARRAY_CLOCK_LEAD_MAX) - $margin}]
  lassign [array_leads $clock_pin $pins] slow fast
  if {$slow <= $slow_max} return

  set db [ord::get_db]
  set best [[$head getMaster] getName]
  set best_margin [expr {min($slow_max - $slow, $slow - $slow_aim, $fast - $fast_aim)}]
  foreach name $::env(ARRAY_CLOCK_HEADS) {
    $head setPlacementStatus PLACED
    $head swapMaster [$db findMaster $name]
    detailed_placement
    $head setPlacementStatus FIRM
    estimate_parasitics {*}$estimate
    lassign [array_leads $clock_pin $pins] slow fast
    set least [expr {min($slow_max - $slow, $slow - $slow_aim, $fast - $fast_aim)}]
    if {$least > $best_margin} {
      set best $name
      set best_margin $least
    }
  }
  $head setPlacementStatus PLACED
  $head swapMaster [$db findMaster $best]
  detailed_placement
  $head setPlacementStatus FIRM
  estimate_parasitics {*}$estimate
}

# Delay cells in front of the head buffer of an array branch.
proc branch_delays {head} {
  set delays {}
  set feed [[[$head findITerm A] getNet] getFirstOutput]
  while {$feed ne "NULL" && [string match array_clock_delay* [[$feed getInst] getName]]} {
    lappend delays [$feed getInst]
    set feed [[[[$feed getInst] findITerm A] getNet] getFirstOutput]
  }
  return $delays
}

# Record of the leads of every branch, written to a report.
proc write_branch_record {file_name header record} {
  set file [open $file_name w]
  puts $file [format "%-8s %-6s %6s %6s %10s %10s" {*}$header]
  puts $file [join $record \n]
  close $file
}
