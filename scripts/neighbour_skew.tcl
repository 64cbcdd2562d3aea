# ============================================================================
# neighbour_skew.tcl : clock skew between registers across slice edges
# ============================================================================
# Sourced by flat_timing.tcl in its flat session, with the design linked,
# annotated and constrained.

# The limit is 120 ps at 714 ps and scales with the period of the
# constraints, to 112 ps at 666 ps. The plan stays 40 ps at every period.
set core_clock [get_clocks -quiet core_clk]
if {$core_clock eq ""} {
  cannot_check "the constraints define no core_clk"
}
set skew_limit [expr {double(round(120.0 * [get_property $core_clock period] / 714.0))}]
set skew_plan  40.0

# ----------------------------------------------------------------------------
# Register pairs across slice edges
# ----------------------------------------------------------------------------
# Every pin of a slice but its clock is traced to the registers that launch
# through it and those that capture from it. The arrays are left out, because
# the plan clocks them early on purpose. Clock gates are timed by their own
# gating checks and are left out too.
set registers {}
foreach inst [all_registers -edge_triggered -cells] {
  if {![get_property $inst is_macro] && ![get_property $inst is_memory]} {
    dict set registers [get_full_name $inst] 1
  }
}

proc owner {name} {
  expr {[regexp {^(u_slice\d+)/} $name -> slice] ? $slice : "top"}
}

# The clock pin of a register, found once.
proc clock_pin {inst} {
  set name [get_full_name $inst]
  if {![dict exists $::clock_pins $name]} {
    dict set ::clock_pins $name [lindex [get_pins -of_objects $inst -filter "is_register_clock == 1"] 0]
  }
  dict get $::clock_pins $name
}

set ::clock_pins {}
set pairs {}
for {set n 0} {$n < $slices} {incr n} {
  foreach pin [get_pins u_slice$n/*] {
    if {[get_full_name $pin] eq "u_slice$n/clk"} continue
    set launches {}
    foreach start [get_fanin -to $pin -startpoints_only -flat] {
      set inst [$start instance]
      if {$inst ne "NULL" && [dict exists $registers [get_full_name $inst]]} {
        lappend launches $start
      }
    }
    if {![llength $launches]} continue
    set captures {}
    foreach end [get_fanout -from $pin -endpoints_only -flat] {
      set inst [$end instance]
      if {$inst ne "NULL" && [dict exists $registers [get_full_name $inst]]} {
        lappend captures [clock_pin $inst]
      }
    }
    foreach launch $launches {
      foreach capture $captures {
        if {[owner [get_full_name $launch]] ne [owner [get_full_name $capture]]} {
          dict set pairs "[get_full_name $launch] [get_full_name $capture]" [list $launch $capture]
        }
      }
    }
  }
}
if {![dict size $pairs]} {
  cannot_check "no register pairs found across the slice edges"
}

# ----------------------------------------------------------------------------
# Skew by edge and corner
# ----------------------------------------------------------------------------
# Skew is the capture register's clock arrival less the launch register's:
# late arrivals at the slow corner, early ones at the fast corner. The
# timer's worst arrivals over both corners are those two.
set edges      {}
set edge_pairs {}
set unclocked  {}
set over_plan  0
dict for {key ends} $pairs {
  lassign $ends launch capture
  set skews {}
  foreach property {arrival_max_rise arrival_min_rise} {
    set launch_time  [get_property $launch $property]
    set capture_time [get_property $capture $property]
    if {![string is double -strict $launch_time] || ![string is double -strict $capture_time]
        || abs($launch_time) > 1e9 || abs($capture_time) > 1e9} {
      lappend unclocked $key
      break
    }
    lappend skews [expr {$capture_time - $launch_time}]
  }
  if {[llength $skews] != 2} continue

  set edge [lsort [list [owner [get_full_name $launch]] [owner [get_full_name $capture]]]]
  foreach corner {ss ff} skew $skews {
    if {abs($skew) > $skew_plan} {
      incr over_plan
    }
    if {![dict exists $edges $edge $corner] || abs($skew) > abs([lindex [dict get $edges $edge $corner] 0])} {
      dict set edges $edge $corner [list $skew $key]
    }
  }
  dict incr edge_pairs $edge
}

figure "registers paired across edges" "[dict size $pairs] pairs" "every pair clocked" [expr {![llength $unclocked]}] \
  [lmap key $unclocked {string cat "$key: no clock arrival"}]

set worst {0.0 {}}
foreach edge [lsort -dictionary [dict keys $edges]] {
  set worst_here 0.0
  set details {}
  foreach corner {ss ff} {
    lassign [dict get $edges $edge $corner] skew key
    set worst_here [expr {max($worst_here, abs($skew))}]
    lappend details [format "%s %+.1f ps, %s" $corner $skew $key]
    if {abs($skew) > abs([lindex $worst 0])} {
      set worst [list $skew "$corner $key"]
    }
  }
  figure "skew $edge ([dict get $edge_pairs $edge])" \
    [format "ss %+.0f ff %+.0f ps" [lindex [dict get $edges $edge ss] 0] [lindex [dict get $edges $edge ff] 0]] \
    "at most $skew_limit ps" [expr {$worst_here <= $skew_limit}] $details
}
figure "worst neighbour skew" [format "%.1f ps" [expr {abs([lindex $worst 0])}]] \
  "at most $skew_limit (plan $skew_plan) ps" [expr {abs([lindex $worst 0]) <= $skew_limit}] [list [lindex $worst 1]]
puts "neighbour skew: $over_plan of [expr {2 * [dict size $pairs]}] pair corners beyond the plan of $skew_plan ps"
