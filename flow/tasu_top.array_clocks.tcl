# ============================================================================
# tasu_top.array_clocks.tcl : array clock branches on the built tree
# ============================================================================
# Sourced by the clock tree stage once the tree is built. The arrays on each
# side of a slice get a branch of their own: a head buffer at the slice's
# clock pin and a driver at each array. The arrays must be clocked ahead of
# the slice's registers by at least ARRAY_CLOCK_LEAD ps at the slow corner and
# ARRAY_CLOCK_FAST_LEAD ps at the fast one, and by little more, since the
# slice's paths into the arrays lose what the arrays gain. The head takes its
# clock from the slice's clock net, or from a net further up the tree where
# the lead is short, and delay cells in front of it then take up what is over.
# The slice's own tree is taken from its timing views.

set buffer_cell $::env(ARRAY_CLOCK_BUFFER)

source flow/tasu_top.clock_arrival.tcl

proc centre {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

# ----------------------------------------------------------------------------
# Branches
# ----------------------------------------------------------------------------
set groups    [array_groups $block]
set new_cells {}
set record    {}

foreach key [lsort [dict keys $groups]] {
  lassign $key n side
  set arrays    [dict get $groups $key]
  set slice     [$block findInst u_slice$n]
  set clock_pin "[$slice getName]/clk"
  set source    [[$slice findITerm clk] getNet]
  lassign [centre [[$slice findITerm clk] getBBox]] pin_x pin_y

  # Rows between the slice and the arrays.
  set slice_box [$slice getBBox]
  set array_box [[lindex $arrays 0] getBBox]
  if {$side eq "north"} {
    set gap_y [expr {([$slice_box yMax] + [$array_box yMin]) / 2.0 / $dbu}]
  } else {
    set gap_y [expr {([$slice_box yMin] + [$array_box yMax]) / 2.0 / $dbu}]
  }

  set pins {}
  foreach array $arrays {
    foreach name {rclk wclk} {
      [$array findITerm $name] connect $source
      lappend pins "[$array getName]/$name"
    }
  }

  set head [insert_buffer -load_pins $pins -buffer_cell $buffer_cell -location [list $pin_x [expr {$pin_y + 1.0}]] \
              -buffer_name array_clock_head -net_name array_clock]
  set head [$block findInst [$head getName]]
  lappend new_cells $head
  foreach array $arrays {
    set array_x [lindex [centre [[$array findITerm rclk] getBBox]] 0]
    set driver [insert_buffer -load_pins [list "[$array getName]/rclk" "[$array getName]/wclk"] \
                  -buffer_cell $buffer_cell -location [list $array_x $gap_y] \
                  -buffer_name array_clock_driver -net_name array_clock]
    lappend new_cells [$block findInst [$driver getName]]
  }

  # The new cells are made legal at once and kept there, so that the leads
  # are measured where the cells will stay.
  detailed_placement
  foreach inst $new_cells {
    $inst setPlacementStatus FIRM
  }
  estimate_parasitics -placement

  # The head moves up the tree, one buffer at a time, while a lead is short.
  set levels 0
  while {1} {
    lassign [array_leads $clock_pin $pins] slow fast
    if {$slow >= $::env(ARRAY_CLOCK_LEAD) && $fast >= $::env(ARRAY_CLOCK_FAST_LEAD)} break
    set feed [[[$head findITerm A] getNet] getFirstOutput]
    if {$feed eq "NULL" || [[$feed getInst] findITerm A] eq "NULL"} break
    set input [[[$feed getInst] findITerm A] getNet]
    [$head findITerm A] disconnect
    [$head findITerm A] connect $input
    estimate_parasitics -placement
    incr levels
  }

  set delays [tune_branch $head $clock_pin $pins -placement]
  lappend record [format "%-8s %-6s %6d %6d %10.1f %10.1f" [$slice getName] $side $levels [llength $delays] \
    {*}[array_leads $clock_pin $pins]]
}

foreach inst $new_cells {
  set_dont_touch [$inst getName]
}
write_branch_record $::env(LEVEL_DIR)/reports/8_cts.arrays.rpt {slice side up delays {slow lead} {fast lead}} $record
puts "array clock branches: [dict size $groups]"
