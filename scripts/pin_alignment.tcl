#!/bin/sh
# ============================================================================
# pin_alignment.tcl : chain pins of neighbouring slices on one track
# ============================================================================
# OpenROAD passes no arguments to a script, so the shell hands them over in
# the environment and runs this file again in OpenROAD. \
exec env CHECK_ARGUMENTS="$*" openroad -no_splash -threads 2 -exit "$0"

source [file join [file dirname [info script]] checks.tcl]

lassign [script_arguments "pin_alignment.tcl TOP_DEF SLICE_LEF" 2] def slice_lef

# The slice's view from the flow gives way to the one named here.
set settings [flow_settings top {TECH_LEF SC_LEF MACRO_LEFS}]
set lefs [concat [dict get $settings TECH_LEF] [dict get $settings SC_LEF] \
                 [lsearch -all -inline -not [dict get $settings MACRO_LEFS] *tasu_slice.lef] $slice_lef]
set block [read_layout $lefs $def]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

set slice_count [package_parameter SLICES]
set slices {}
for {set n 0} {$n < $slice_count} {incr n} {
  set inst [$block findInst u_slice$n]
  if {$inst eq "NULL"} {
    cannot_check "$def has no u_slice$n"
  }
  lappend slices $inst
}

# ----------------------------------------------------------------------------
# Tracks
# ----------------------------------------------------------------------------
# Heights of the top's tracks on each horizontal layer.
set tracks {}
foreach grid [$block getTrackGrids] {
  set layer [$grid getTechLayer]
  if {[$layer getDirection] ne "HORIZONTAL"} continue
  foreach y [$grid getGridY] {
    dict set tracks [$layer getName] $y 1
  }
}
if {![dict size $tracks]} {
  cannot_check "$def has no tracks on a horizontal layer"
}

# Layer and height of an instance pin.
proc instance_pin_place {iterm} {
  set layer [[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
  set box   [$iterm getBBox]
  list [$layer getName] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Compares one pin with the pin that faces it, and returns the reason for a
# miss, or nothing.
proc facing_miss {label place partner_label partner_place} {
  lassign $place layer y
  lassign $partner_place partner_layer partner_y
  set at [format "%.3f" [expr {double($y) / $::dbu}]]
  if {$layer ne $partner_layer} {
    return "$label on $layer, $partner_label on $partner_layer"
  }
  if {$y != $partner_y} {
    return [format "%s at y %s, %s at y %.3f" $label $at $partner_label [expr {double($partner_y) / $::dbu}]]
  }
  if {![dict exists $::tracks $layer $y]} {
    return "$label and $partner_label at y $at, off the top's $layer tracks"
  }
  return {}
}

# ----------------------------------------------------------------------------
# Neighbouring slices
# ----------------------------------------------------------------------------
# East pin of slice n and the west pin of slice n+1 that it faces.
set chains {
  frag frag_out_word frag_in_word
  shd  shd_out_word  shd_in_word
  drn  drn_out_word  drn_in_word
  tag  tag_in_word   tag_out_word
}
set bit_counts {}
foreach {chain east west} $chains {
  set count 0
  foreach mterm [[[lindex $slices 0] getMaster] getMTerms] {
    if {[string match "$east\\\[*" [$mterm getName]]} {
      incr count
    }
  }
  if {!$count} {
    cannot_check "$slice_lef has no $east pins"
  }
  dict set bit_counts $chain $count
}

for {set n 0} {$n < $slice_count - 1} {incr n} {
  set west_slice [lindex $slices $n]
  set east_slice [lindex $slices $n+1]
  foreach {chain east west} $chains {
    set bits   [dict get $bit_counts $chain]
    set facing 0
    set apart  {}
    for {set i 0} {$i < $bits} {incr i} {
      set pin     [$west_slice findITerm "$east\[$i\]"]
      set partner [$east_slice findITerm "$west\[$i\]"]
      if {$pin eq "NULL" || $partner eq "NULL"} {
        lappend apart "u_slice$n/$east\[$i\] or u_slice[expr {$n + 1}]/$west\[$i\] is missing"
        continue
      }
      set miss [facing_miss "u_slice$n/$east\[$i\]" [instance_pin_place $pin] \
                            "u_slice[expr {$n + 1}]/$west\[$i\]" [instance_pin_place $partner]]
      if {$miss eq ""} {
        incr facing
      } else {
        lappend apart $miss
      }
    }
    figure "u_slice$n to u_slice[expr {$n + 1}] $chain" "$facing of $bits" "same layer and y, on track" \
      [expr {![llength $apart]}] $apart
  }
}

# ----------------------------------------------------------------------------
# Row ends
# ----------------------------------------------------------------------------
# The top's logic stands between the ports and the row ends, so a slice pin
# is held to a top port only where the two share a net.
foreach {n edge buses} [list 0 west {frag_in_word shd_in_word drn_in_word tag_out_word} \
                             [expr {$slice_count - 1}] east {frag_out_word shd_out_word drn_out_word tag_in_word}] {
  set slice  [lindex $slices $n]
  set facing 0
  set apart  {}
  foreach iterm [$slice getITerms] {
    regsub {\[\d+\]$} [[$iterm getMTerm] getName] {} bus
    if {$bus ni $buses || [$iterm getNet] eq "NULL"} continue
    foreach bterm [[$iterm getNet] getBTerms] {
      set box   [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
      set place [list [[$box getTechLayer] getName] [expr {([$box yMin] + [$box yMax]) / 2}]]
      set label "u_slice$n/[[$iterm getMTerm] getName]"
      set miss  [facing_miss $label [instance_pin_place $iterm] "port [$bterm getName]" $place]
      if {$miss eq ""} {
        incr facing
      } else {
        lappend apart $miss
      }
    }
  }
  figure "u_slice$n $edge pins to top ports" "$facing of [expr {$facing + [llength $apart]}]" \
    "same layer and y, on track" [expr {![llength $apart]}] $apart
}

finish "pin_alignment $def $slice_lef"
