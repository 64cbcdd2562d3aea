# ============================================================================
# tasu_slice.pins.tcl : slice pin plan on the edges
# ============================================================================
# Sourced by the floorplan stage once the tracks exist.

set die        [$block getDieArea]
set die_width  [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]
set core       [$block getCoreArea]
set core_x     [expr {double([$core xMin]) / $dbu}]
set core_y     [expr {double([$core yMin]) / $dbu}]
set corner     2.0

# ----------------------------------------------------------------------------
# Free tracks
# ----------------------------------------------------------------------------
# Returns every step-th track of a layer between low and high, leaving out the
# bands of that layer's supply straps, if any. A strap offset counts from
# origin to the middle of the first strap, as in the grid.
proc free_tracks {layer_name direction step low high straps origin} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid  [[ord::get_db_block] findTrackGrid $layer]
  set dbu   [[ord::get_db_block] getDefUnits]
  set lines [expr {$direction eq "x" ? [$grid getGridX] : [$grid getGridY]}]

  if {[llength $straps]} {
    lassign $straps width spacing strap_pitch offset
    set clearance [expr {double(2 * [$layer getSpacing] + [$layer getWidth]) / $dbu}]
    set band_low  [expr {$origin + $offset - $width / 2 - $clearance}]
    set band      [expr {2 * $width + $spacing + 2 * $clearance}]
  }

  set tracks {}
  foreach line $lines {
    set at [expr {double($line) / $dbu}]
    if {$at < $low || $at > $high} continue
    if {[llength $straps] && fmod($at - $band_low + 100 * $strap_pitch, $strap_pitch) <= $band} continue
    lappend tracks [list $at $layer_name]
  }

  set chosen {}
  for {set i 0} {$i < [llength $tracks]} {incr i $step} {
    lappend chosen [lindex $tracks $i]
  }
  return $chosen
}

# Spreads the pins evenly over the slots, in order, along the edge at edge
# (an x for axis y, a y for axis x). Each partner goes to the opposite edge on
# the same track and layer.
proc spread_pins {names slots axis edge {partners {}} {partner_edge 0}} {
  set count [llength $names]
  if {$count > [llength $slots]} {
    error "[llength $slots] slots for $count pins"
  }
  set step [expr {double([llength $slots]) / $count}]
  for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $slots [expr {int(($i + 0.5) * $step)}]] at layer
    set location [expr {$axis eq "y" ? [list $edge $at] : [list $at $edge]}]
    place_pin -pin_name [lindex $names $i] -layer $layer -location $location -force_to_die_boundary
    if {[llength $partners]} {
      set location [expr {$axis eq "y" ? [list $partner_edge $at] : [list $at $partner_edge]}]
      place_pin -pin_name [lindex $partners $i] -layer $layer -location $location -force_to_die_boundary
    }
  }
}

# Bits of a bus port, most significant first.
proc bus_bits {name} {
  set width [llength [get_ports -quiet "$name\[*\]"]]
  set bits {}
  for {set i [expr {$width - 1}]} {$i >= 0} {incr i -1} {
    lappend bits "$name\[$i\]"
  }
  return $bits
}

# Pins of one array port set in the order of the array's pins, from its
# bottom edge up.
proc array_pins {prefix} {
  set pins {}
  foreach field {rdata wdata raddr waddr wmask} {
    lappend pins {*}[lreverse [bus_bits ${prefix}_$field]]
  }
  lappend pins ${prefix}_wen ${prefix}_ren
  return $pins
}

# ----------------------------------------------------------------------------
# Chains on the west and east edges
# ----------------------------------------------------------------------------
# Pin i of a chain's west port and pin i of its east port share a track and a
# layer, so that each faces its neighbour's across the channel. The fragment
# and tag chains take the upper half, the shaded and drain chains the lower,
# on every second track of M4 and M6, or on every track where that is too few.
set m6_straps $::env(PDN_M6_STRAPS)
set middle    [expr {$die_height / 2}]

proc chain_slots {low high origin m6_straps count} {
  foreach step {2 1} {
    set slots [concat [free_tracks M4 y $step $low $high {} $origin] [free_tracks M6 y $step $low $high $m6_straps $origin]]
    if {[llength $slots] >= $count} break
  }
  return [lsort -real -decreasing -index 0 $slots]
}

set upper_west [concat [bus_bits frag_in_word]  [bus_bits tag_out_word]]
set upper_east [concat [bus_bits frag_out_word] [bus_bits tag_in_word]]
set lower_west [concat [bus_bits shd_in_word]   [bus_bits drn_in_word]]
set lower_east [concat [bus_bits shd_out_word]  [bus_bits drn_out_word]]

set upper [chain_slots [expr {$middle + 0.5}] [expr {$die_height - $corner}] $core_y $m6_straps [llength $upper_west]]
set lower [chain_slots $corner [expr {$middle - 0.5}] $core_y $m6_straps [llength $lower_west]]

spread_pins $upper_west $upper y 0 $upper_east $die_width
spread_pins $lower_west $lower y 0 $lower_east $die_width

# ----------------------------------------------------------------------------
# Arrays, clock, reset, pass and scan on the north and south edges
# ----------------------------------------------------------------------------
# The arrays stand upright above and below the slice, kd0 and kd1 facing a
# shared channel, kt to the east of kd1 facing west, col0 and col1 facing a
# shared channel at the middle of the south edge. Each group starts at the
# channel that its array faces and follows the array's pins outward. The
# control pins sit between kd1 and kt, with the clock in their middle.
set m5_straps $::env(PDN_M5_STRAPS)
set columns   [free_tracks M5 x 1 $corner [expr {$die_width - $corner}] $m5_straps $core_x]

set control [concat [lreverse [bus_bits scan_in]] scan_en rst_n clk [lreverse [bus_bits slice_id]] pass_found \
                    [lreverse [bus_bits scan_out]]]
set north   [concat [lreverse [array_pins kd0]] [array_pins kd1] $control [array_pins kt]]
set south   [concat [lreverse [array_pins col0]] [array_pins col1]]

spread_pins $north $columns x $die_height
spread_pins $south $columns x 0

puts "pins: [llength $upper] upper and [llength $lower] lower chain slots, [llength $columns] columns"
