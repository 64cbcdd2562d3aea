# ============================================================================
# handoff_pins.tcl : chain pins of neighbouring slices, pin by pin
# ============================================================================

set stage_input $::env(LEVEL_DIR)/final.odb
source flow/load.tcl

set out $::env(HANDOFF_PINS)

set slices {}
for {set n 0} {[set inst [$block findInst u_slice$n]] ne "NULL"} {incr n} {
  lappend slices $inst
}
if {[llength $slices] < 2} {
  error "[llength $slices] slices found, the report needs two or more"
}

# ----------------------------------------------------------------------------
# Tracks
# ----------------------------------------------------------------------------
# Track numbers count from the lowest track of each horizontal layer of the
# top.
set tracks  {}
set heights {}
foreach grid [$block getTrackGrids] {
  set layer [$grid getTechLayer]
  if {[$layer getDirection] ne "HORIZONTAL"} continue
  foreach y [$grid getGridY] {
    dict lappend heights [$layer getName] $y
  }
}
if {![dict size $heights]} {
  error "the top has no tracks on a horizontal layer"
}
dict for {layer ys} $heights {
  set number 0
  foreach y [lsort -integer -unique $ys] {
    dict set tracks $layer $y $number
    incr number
  }
}

proc microns {value} {
  format %.3f [expr {double($value) / $::dbu}]
}

# Layer, track, height and east or west edge of an instance pin.
proc pin_place {iterm} {
  set layer [[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
  set box   [$iterm getBBox]
  set y     [expr {([$box yMin] + [$box yMax]) / 2}]
  set name  [$layer getName]
  set track [expr {[dict exists $::tracks $name $y] ? [dict get $::tracks $name $y] : "off"}]
  list $name $track $y [$box xMin] [$box xMax]
}

# ----------------------------------------------------------------------------
# Pairs
# ----------------------------------------------------------------------------
# East pin of slice n, and the west pin of slice n+1 that faces it.
set chains {
  frag frag_out_word frag_in_word
  shd  shd_out_word  shd_in_word
  drn  drn_out_word  drn_in_word
  tag  tag_in_word   tag_out_word
}

set rows {}
set summary {}
set facing_all 0
set count_all 0
for {set n 0} {$n < [llength $slices] - 1} {incr n} {
  set west_slice [lindex $slices $n]
  set east_slice [lindex $slices $n+1]
  foreach {chain east west} $chains {
    set facing 0
    set count  0
    for {set bit 0} {[set pin [$west_slice findITerm "$east\[$bit\]"]] ne "NULL"} {incr bit} {
      incr count
      lassign [pin_place $pin] layer track y x_min x_max
      set partner [$east_slice findITerm "$west\[$bit\]"]
      if {$partner eq "NULL"} {
        lappend rows [list u_slice$n $chain $bit $layer $track [microns $y] - - - - "no partner"]
        continue
      }
      lassign [pin_place $partner] partner_layer partner_track partner_y partner_x_min partner_x_max
      set result "facing"
      if {$layer ne $partner_layer} {
        set result "other layer"
      } elseif {$y != $partner_y} {
        set result "offset"
      } elseif {$track eq "off"} {
        set result "off track"
      } else {
        incr facing
      }
      lappend rows [list u_slice$n $chain $bit $layer $track [microns $y] $partner_layer $partner_track \
                      [microns [expr {$partner_y - $y}]] [microns [expr {$partner_x_min - $x_max}]] $result]
    }
    lappend summary [list "u_slice$n to u_slice[expr {$n + 1}]" $chain $facing $count]
    incr facing_all $facing
    incr count_all  $count
  }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
set file [open $out w]
puts $file "Chain pins of $::env(DESIGN_NAME): each east pin of slice n against the west pin of slice n+1"
puts $file ""
puts $file "Heights and offsets are in um. Track numbers count from the lowest track of the"
puts $file "layer in the top. The offset is the partner's height less the pin's, and the gap"
puts $file "is the distance from the pin's east edge to the partner's west edge."
puts $file ""
puts $file [format "%-10s %-5s %5s  %-5s %6s %9s  %-5s %6s %8s %8s  %s" \
  west chain bit layer track y partner track offset gap result]
puts $file [string repeat - 92]
foreach row $rows {
  puts $file [format "%-10s %-5s %5s  %-5s %6s %9s  %-5s %6s %8s %8s  %s" {*}$row]
}
puts $file [string repeat - 92]
puts $file ""
puts $file [format "%-22s %-5s %s" pair chain facing]
foreach row $summary {
  lassign $row pair chain facing count
  puts $file [format "%-22s %-5s %d of %d" $pair $chain $facing $count]
}
puts $file ""
puts $file "$facing_all of $count_all chain pins face their partner on one track and layer"
close $file

puts "handoff pins $out: $facing_all of $count_all facing"
