# ============================================================================
# spares.tcl : spare cell clusters for metal-only changes
# ============================================================================
# Sourced by place.tcl after global placement. Every instance and net that
# it makes is named spare_*, which is how a later change and the checks find
# them. The clusters hold no flop. Every register is on a scan chain, and a
# spare flop off the chains would fail the scan flush, while one kept
# dont_touch stops the clock tree builder.

set db         [ord::get_db]
set site       [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]

# ----------------------------------------------------------------------------
# Cluster layout
# ----------------------------------------------------------------------------
# A cluster is one tie cell and the cells of SPARE_CELLS on two rows, each
# cell going to the shorter row. Offsets are in database units from the
# cluster's lower left corner.
set tie_master [$db findMaster $::env(SPARE_TIE)]
if {$tie_master eq "NULL"} {
  error "spare tie cell $::env(SPARE_TIE) is not in the libraries"
}
set cluster    {}
set row_widths {0 0}
foreach name [concat $::env(SPARE_TIE) $::env(SPARE_CELLS)] {
  set master [$db findMaster $name]
  if {$master eq "NULL"} {
    error "spare cell $name is not in the libraries"
  }
  set tier [expr {[lindex $row_widths 1] < [lindex $row_widths 0] ? 1 : 0}]
  lappend cluster [list $master $tier [lindex $row_widths $tier]]
  lset row_widths $tier [expr {[lindex $row_widths $tier] + [$master getWidth]}]
}

# ----------------------------------------------------------------------------
# Free row space
# ----------------------------------------------------------------------------
# Rows are indexed by level, counted in row heights from the lowest row.
# Placement blockages, soft ones too, and fixed cells (blocks, taps and end
# caps) are kept free. At the top the soft blockages beside the slice row
# are left to the buffers of the array nets.
set base_y [tcl::mathfunc::min {*}[lmap row [$block getRows] {lindex [$row getOrigin] 1}]]
set base_x [tcl::mathfunc::min {*}[lmap row [$block getRows] {lindex [$row getOrigin] 0}]]
array set row_pieces {}
array set taken {}

foreach row [$block getRows] {
  lassign [$row getOrigin] x y
  if {($x - $base_x) % $site_width} continue
  set level [expr {($y - $base_y) / $row_height}]
  lappend row_pieces($level) [list $x [expr {$x + [$row getSiteCount] * $site_width}] [$row getOrient]]
}

proc take_box {x0 y0 x1 y1} {
  upvar base_y base_y row_height row_height taken taken
  set first [expr {int(floor(double($y0 - $base_y) / $row_height))}]
  set last  [expr {int(ceil(double($y1 - $base_y) / $row_height)) - 1}]
  for {set level $first} {$level <= $last} {incr level} {
    lappend taken($level) [list $x0 $x1]
  }
}

foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  take_box [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
foreach inst [$block getInsts] {
  if {[$inst isFixed]} {
    set box [$inst getBBox]
    take_box [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}

# True when the span x0..x1 on a level lies in one row and touches nothing
# taken.
proc span_free {level x0 x1} {
  upvar row_pieces row_pieces taken taken
  if {![info exists row_pieces($level)]} {
    return 0
  }
  set inside 0
  foreach piece $row_pieces($level) {
    if {$x0 >= [lindex $piece 0] && $x1 <= [lindex $piece 1]} {
      set inside 1
      break
    }
  }
  if {!$inside} {
    return 0
  }
  if {[info exists taken($level)]} {
    foreach span $taken($level) {
      if {$x0 < [lindex $span 1] && $x1 > [lindex $span 0]} {
        return 0
      }
    }
  }
  return 1
}

# ----------------------------------------------------------------------------
# Grid of clusters
# ----------------------------------------------------------------------------
# Grid points stand SPARE_PITCH apart, centred on the core. Each cluster goes
# to the free place nearest its point within a quarter of the pitch, and a
# point with no room that near gets none. A wider reach crowded the top's
# clusters along the edges of the array groups.
set core        [$block getCoreArea]
set pitch       [expr {round($::env(SPARE_PITCH) * $dbu)}]
set columns     [expr {max(1, [$core dx] / $pitch)}]
set lines       [expr {max(1, [$core dy] / $pitch)}]
set first_x     [expr {[$core xMin] + ([$core dx] - ($columns - 1) * $pitch) / 2}]
set first_y     [expr {[$core yMin] + ([$core dy] - ($lines - 1) * $pitch) / 2}]
set width       [tcl::mathfunc::max {*}$row_widths]
set reach       [expr {$pitch / 4}]
set reach_rows  [expr {$reach / $row_height}]
set reach_sites [expr {$reach / $site_width}]

set places  {}
set skipped 0
for {set line 0} {$line < $lines} {incr line} {
  for {set column 0} {$column < $columns} {incr column} {
    set want_x [expr {$first_x + $column * $pitch - $width / 2}]
    set want_x [expr {$base_x + round(double($want_x - $base_x) / $site_width) * $site_width}]
    set want_level [expr {round(double($first_y + $line * $pitch - $base_y) / $row_height) - 1}]
    set best {}
    for {set step 0} {$step <= 2 * $reach_rows} {incr step} {
      set shift [expr {$step % 2 ? ($step + 1) / 2 : -$step / 2}]
      set level [expr {$want_level + $shift}]
      if {[llength $best] && abs($shift) * $row_height >= [lindex $best 2]} break
      for {set sites 0} {$sites <= 2 * $reach_sites} {incr sites} {
        set x [expr {$want_x + ($sites % 2 ? ($sites + 1) / 2 : -$sites / 2) * $site_width}]
        if {[span_free $level $x [expr {$x + [lindex $row_widths 0]}]]
            && [span_free [expr {$level + 1}] $x [expr {$x + [lindex $row_widths 1]}]]} {
          set distance [expr {hypot($x - $want_x, $shift * $row_height)}]
          if {![llength $best] || $distance < [lindex $best 2]} {
            set best [list $x $level $distance]
          }
          break
        }
      }
    }
    if {[llength $best]} {
      lappend places [list $column $line {*}[lrange $best 0 1]]
    } else {
      incr skipped
    }
  }
}

# ----------------------------------------------------------------------------
# Clusters
# ----------------------------------------------------------------------------
# Cells are fixed in place. Every input is tied to the cluster's tie cell and
# every output is left open, for the change to connect later.
proc row_orient {level x} {
  upvar row_pieces row_pieces
  foreach piece $row_pieces($level) {
    if {$x >= [lindex $piece 0] && $x < [lindex $piece 1]} {
      return [lindex $piece 2]
    }
  }
}

set spare_insts {}
foreach place $places {
  lassign $place column line x level
  set prefix spare_${column}_${line}
  set net    [odb::dbNet_create $block ${prefix}_tied]
  set counts {}
  foreach cell $cluster {
    lassign $cell master tier offset
    if {$master eq $tie_master} {
      set name ${prefix}_tie
    } else {
      regsub {_asap7_75t_\w+$} [string tolower [$master getName]] {} kind
      dict incr counts $kind
      set name ${prefix}_${kind}_[expr {[dict get $counts $kind] - 1}]
    }
    set cell_level [expr {$level + $tier}]
    set cell_x     [expr {$x + $offset}]
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient [row_orient $cell_level $cell_x]
    $inst setLocation $cell_x [expr {$base_y + $cell_level * $row_height}]
    $inst setPlacementStatus FIRM
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal] || ($master eq $tie_master && [$pin isOutputSignal])} {
        $pin connect $net
      }
    }
    lappend spare_insts $inst
  }
}
global_connect

# Without dont_touch the repairs would size the cells, split the tie nets
# and remove cells that drive nothing.
foreach inst $spare_insts {
  set_dont_touch [$inst getName]
}
foreach place $places {
  set_dont_touch spare_[lindex $place 0]_[lindex $place 1]_tied
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
# The share is of the level's other standard cells at this stage, before
# the repairs and the clock tree add theirs.
array set kind_count {}
array set kind_area {}
set spare_area 0.0
foreach inst $spare_insts {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set kind [$master getName]
  set kind_count($kind) [expr {[info exists kind_count($kind)] ? $kind_count($kind) + 1 : 1}]
  set kind_area($kind)  [expr {[info exists kind_area($kind)] ? $kind_area($kind) + $area : $area}]
  set spare_area [expr {$spare_area + $area}]
}
set other_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [string match spare_* [$inst getName]]} continue
  set other_area [expr {$other_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

set report [open $::env(LEVEL_DIR)/reports/5_place.spares.rpt w]
puts $report [format "%-24s %s"                      "level"             $::env(DESIGN_NAME)]
puts $report [format "%-24s %.2f um, %d x %d points"   "grid pitch"        $::env(SPARE_PITCH) $columns $lines]
puts $report [format "%-24s %d placed, %d without room" "clusters"         [llength $places] $skipped]
puts $report [format "%-24s %d"                      "spare cells"       [llength $spare_insts]]
puts $report [format "%-24s %.2f um2"                "spare area"        $spare_area]
puts $report [format "%-24s %.2f um2"                "other cell area"   $other_area]
puts $report [format "%-24s %.2f %%"                 "spare share"       [expr {100 * $spare_area / $other_area}]]
puts $report ""
puts $report [format "%-24s %6s %10s" cell count "area um2"]
foreach kind [lsort [array names kind_count]] {
  puts $report [format "%-24s %6d %10.3f" $kind $kind_count($kind) $kind_area($kind)]
}
puts $report ""
puts $report [format "%-14s %10s %10s" cluster "x um" "y um"]
foreach place $places {
  lassign $place column line x level
  puts $report [format "%-14s %10.3f %10.3f" spare_${column}_${line} \
    [expr {double($x) / $dbu}] [expr {double($base_y + $level * $row_height) / $dbu}]]
}
close $report
puts "spare cells: [llength $places] clusters, [llength $spare_insts] cells, [format %.1f $spare_area] um2"
