#!/bin/sh
# ============================================================================
# cell_mix.tcl : hold buffer area and SLVT share by level
# ============================================================================
# OpenROAD passes no arguments to a script, so the shell hands them over in
# the environment and runs this file again in OpenROAD. \
exec env CHECK_ARGUMENTS="$*" openroad -no_splash -threads 2 -exit "$0"

source [file join [file dirname [info script]] checks.tcl]

set arguments [script_arguments "cell_mix.tcl slice|top DEF \[slice|top DEF\]" 2]
if {[llength $arguments] % 2} {
  cannot_check "usage: cell_mix.tcl slice|top DEF \[slice|top DEF\]"
}

# ----------------------------------------------------------------------------
# Limits
# ----------------------------------------------------------------------------
set hold_limit 7.0
set slvt_limit 25.0

# ----------------------------------------------------------------------------
# Count each level
# ----------------------------------------------------------------------------
# Cells are the standard cells less taps, fill and decap. Hold cells are the
# buffers that hold repair names hold<N>, and the kit's delay cells, which the
# flow frees for hold repair alone, whatever their name.
set counts {}
set lefs_read {}
foreach {level def} $arguments {
  if {$level ni {slice top}} {
    cannot_check "level $level is neither slice nor top"
  }
  set settings [flow_settings $level {TECH_LEF SC_LEF MACRO_LEFS HOLD_CELLS}]
  set lefs {}
  foreach lef [concat [dict get $settings TECH_LEF] [dict get $settings SC_LEF] [dict get $settings MACRO_LEFS]] {
    if {$lef ni $lefs_read} {
      lappend lefs $lef
      lappend lefs_read $lef
    }
  }
  read_lefs $lefs
  set db [ord::get_db]

  set cells      0
  set cell_area  0.0
  set hold_cells 0
  set hold_area  0.0
  set slvt_cells 0
  foreach {name master_name} [def_components $def] {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      cannot_check "$def uses $master_name, which no LEF holds"
    }
    if {![string match CORE* [$master getType]] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
    # Spare cells (spare_*) are left out of both counts. They carry no logic
    # until a change connects them, and in the base they would lower both
    # shares.
    if {[string match spare_* $name]} continue
    set area [expr {double([$master getWidth]) * [$master getHeight] / [$db getDbuPerMicron] ** 2}]
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {^hold\d+$} $name] || $master_name in [dict get $settings HOLD_CELLS]} {
      incr hold_cells
      set hold_area [expr {$hold_area + $area}]
    }
    if {[string match *_SL $master_name]} {
      incr slvt_cells
    }
  }
  if {!$cells} {
    cannot_check "$def holds no standard cells"
  }
  dict set counts $level [list $cells $cell_area $hold_cells $hold_area $slvt_cells]
}

# ----------------------------------------------------------------------------
# Verdicts
# ----------------------------------------------------------------------------
# The whole unit holds eight slices and the top, so it is counted only when
# both levels are given.
if {[dict exists $counts slice] && [dict exists $counts top]} {
  set slices [package_parameter SLICES]
  set all {}
  foreach slice_value [dict get $counts slice] top_value [dict get $counts top] {
    lappend all [expr {$slices * $slice_value + $top_value}]
  }
  dict set counts all $all
}

dict for {level values} $counts {
  lassign $values cells cell_area hold_cells hold_area slvt_cells
  set hold_share [expr {100 * $hold_area / $cell_area}]
  set slvt_share [expr {100.0 * $slvt_cells / $cells}]
  figure "$level hold buffer area" [format "%.2f %% of %.0f um2" $hold_share $cell_area] "under $hold_limit %" \
    [expr {$hold_share < $hold_limit}] [list [format "%d hold cells, %.1f um2" [expr {round($hold_cells)}] $hold_area]]
  figure "$level SLVT cells" [format "%.2f %% of %d" $slvt_share [expr {round($cells)}]] "at most $slvt_limit %" \
    [expr {$slvt_share <= $slvt_limit}] [list "[expr {round($slvt_cells)}] SLVT cells"]
}

finish "cell_mix $arguments"
