# ============================================================================
# tasu_top.pins.tcl : top pin plan on the die edges
# ============================================================================
# Sourced by the floorplan stage once the slices and arrays are placed. Each
# port group stands level with the slice pins that its logic drives or reads.

set die       [$block getDieArea]
set die_top   [microns [$die yMax]]
set die_right [microns [$die xMax]]
set corner    2.0

# Every step-th track of a layer between low and high, as {place layer}.
proc edge_slots {layer_name step low high} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid  [[ord::get_db_block] findTrackGrid $layer]
  set lines [expr {[$layer getDirection] eq "HORIZONTAL" ? [$grid getGridY] : [$grid getGridX]}]
  set slots {}
  set index 0
  foreach line $lines {
    set at [expr {double($line) / $::dbu}]
    if {$at >= $low && $at <= $high && [incr index] % $step == 0} {
      lappend slots [list $at $layer_name]
    }
  }
  return $slots
}

# Slots on M4 and M6 from the top of a band down, every second track where
# that gives enough.
proc side_slots {low high count} {
  foreach step {2 1} {
    set slots [concat [edge_slots M4 $step $low $high] [edge_slots M6 $step $low $high]]
    if {[llength $slots] >= $count} break
  }
  lsort -real -decreasing -index 0 $slots
}

# Spreads the pins evenly over the slots, in order, on the edge at edge.
proc spread_pins {names slots axis edge} {
  set count [llength $names]
  if {$count > [llength $slots]} {
    error "[llength $slots] slots for $count pins"
  }
  set step [expr {double([llength $slots]) / $count}]
  for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $slots [expr {int(($i + 0.5) * $step)}]] at layer
    set location [expr {$axis eq "y" ? [list $edge $at] : [list $at $edge]}]
    place_pin -pin_name [lindex $names $i] -layer $layer -location $location -force_to_die_boundary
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

# Lowest and highest pin of a slice port, in microns.
proc port_span {slice port} {
  set places {}
  foreach iterm [$slice getITerms] {
    if {[string match "$port\\\[*" [[$iterm getMTerm] getName]]} {
      set box [$iterm getBBox]
      lappend places [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
    }
  }
  list [tcl::mathfunc::min {*}$places] [tcl::mathfunc::max {*}$places]
}

set first_slice [dict get $slices 0]
set last_slice  [dict get $slices [expr {$slice_count - 1}]]

# ----------------------------------------------------------------------------
# West edge
# ----------------------------------------------------------------------------
# Fragment, tag and shaded ports in three bands, each level with the chain
# pins of slice 0 that its logic feeds or reads, in the chain word's order
# from the top down.
set fragment [concat frag_ready frag_pass_valid frag_pass_again frag_valid frag_cfg frag_last \
                     [bus_bits frag_quad] [bus_bits frag_cov] [bus_bits frag_tag] [bus_bits frag_depth]]
set tag      [concat tag_credit tag_valid tag_tile tag_last \
                     [bus_bits tag_quad] [bus_bits tag_mask] [bus_bits tag_id]]
set shaded   [concat shd_credit shd_valid shd_tile \
                     [bus_bits shd_quad] [bus_bits shd_mask] [bus_bits shd_rgba]]

set fragment_low [lindex [port_span $first_slice frag_in_word] 0]
set tag_low      [lindex [port_span $first_slice tag_out_word] 0]

spread_pins $fragment [side_slots $fragment_low [expr {$die_top - $corner}] [llength $fragment]] y 0
spread_pins $tag      [side_slots $tag_low [expr {$fragment_low - 0.5}] [llength $tag]] y 0
spread_pins $shaded   [side_slots $corner [expr {$tag_low - 0.5}] [llength $shaded]] y 0

# ----------------------------------------------------------------------------
# East edge
# ----------------------------------------------------------------------------
# The drain output level with the last slice's drain chain pins.
set drain [concat drn_valid drn_last [bus_bits drn_pixel] [bus_bits drn_rgba]]
lassign [port_span $last_slice drn_out_word] drain_low drain_high
spread_pins $drain [side_slots $drain_low $drain_high [llength $drain]] y $die_right

# ----------------------------------------------------------------------------
# North edge
# ----------------------------------------------------------------------------
# Each slice's scan ports come down the free column between its kd1 and kt
# arrays, over the slice's own scan pins. The clock takes the middle of the
# column nearest the die's centre. Reset, scan enable and the top's own chains
# stand over the west column but for one port.
set centre  [expr {$die_right / 2}]
set nearest {}
dict for {n slice} $slices {
  set left  [microns [[[dict get $arrays $n kd1] getBBox] xMax]]
  set right [microns [[[dict get $arrays $n kt] getBBox] xMin]]
  dict set columns $n [list [expr {$left + 0.5}] [expr {$right - 0.5}]]
  set distance [expr {abs(($left + $right) / 2 - $centre)}]
  if {$nearest eq "" || $distance < [lindex $nearest 1]} {
    set nearest [list $n $distance]
  }
}

# Scan ports by the slice whose chains they carry, found through their nets,
# in the order of the slice's own scan pins from west to east. Ports that
# reach no slice carry the top's own chains.
proc scan_owner {port slices} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      dict for {n slice} $slices {
        if {[$iterm getInst] eq $slice} {
          return $n
        }
      }
    }
  }
  return top
}

set scan_ports {}
foreach port [concat [lreverse [bus_bits scan_in]] [lreverse [bus_bits scan_out]]] {
  dict lappend scan_ports [scan_owner $port $slices] $port
}

dict for {n column} $columns {
  set names [dict get $scan_ports $n]
  if {$n == [lindex $nearest 0]} {
    set half  [expr {[llength $names] / 2}]
    set names [concat [lrange $names 0 $half-1] clk [lrange $names $half end]]
  }
  spread_pins $names [edge_slots M5 1 {*}$column] x $die_top
}

# The top's chains are stitched in bands from west to east, so the last one
# ends in the east column, and its scan_out stands over that column.
set top_ports [dict get $scan_ports top]
set east_out  [lindex [lsearch -all -inline $top_ports {scan_out*}] end]
set west_end  [expr {[microns [[[dict get $arrays 0 kd0] getBBox] xMin]] - 1.0}]
set east_end  [expr {[microns [[[dict get $arrays [expr {$slice_count - 1}] kt] getBBox] xMax]] + 1.0}]
set control   [concat rst_n scan_en [lsearch -all -inline -exact -not $top_ports $east_out]]
spread_pins $control [edge_slots M5 1 $corner $west_end] x $die_top
spread_pins [list $east_out] [edge_slots M5 1 $east_end [expr {$die_right - $corner}]] x $die_top

puts "pins: [llength $fragment] fragment, [llength $tag] tag, [llength $shaded] shaded, [llength $drain] drain"
