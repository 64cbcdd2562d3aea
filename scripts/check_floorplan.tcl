#!/bin/sh
# ============================================================================
# check_floorplan.tcl : placed level against floorplan and scan targets
# ============================================================================
# OpenROAD passes no arguments to a script, so the shell hands them over in
# the environment and runs this file again in OpenROAD. \
exec env CHECK_ARGUMENTS="$*" openroad -no_splash -threads 2 -exit "$0"

source [file join [file dirname [info script]] checks.tcl]

lassign [script_arguments "check_floorplan.tcl slice|top DEF" 2] level def
if {$level ni {slice top}} {
  cannot_check "level $level is neither slice nor top"
}

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
set aspect_target       2.5
set aspect_tolerance    0.02
set utilization_target  62.0
set utilization_band    1.0
set slice_channel_limit 10.0
set chain_flop_limit    600
set slice_top_layer     6
set top_top_layer       7

set settings [flow_settings $level {TECH_LEF SC_LEF MACRO_LEFS ROUTING_LAYERS PLACE_DENSITY BLOCK_HALO}]
set lefs     [concat [dict get $settings TECH_LEF] [dict get $settings SC_LEF] [dict get $settings MACRO_LEFS]]
set block    [read_layout $lefs $def]
set dbu      [[ord::get_db_tech] getDbUnitsPerMicron]
set die      [$block getDieArea]
set core     [$block getCoreArea]

proc microns {value} {
  expr {double($value) / $::dbu}
}

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------
# Masters sorted once: flops have a clock input and a Q or QN output, scan
# flops also SI and SE, and repeaters one signal input and one output.
set flop_masters     {}
set scan_masters     {}
set repeater_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {![string match CORE* [$master getType]]} continue
    set inputs  {}
    set outputs {}
    set clocked 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND}} continue
      if {[$mterm getIoType] eq "INPUT"} {
        lappend inputs [$mterm getName]
        if {[$mterm getSigType] eq "CLOCK"} {
          set clocked 1
        }
      } elseif {[$mterm getIoType] eq "OUTPUT"} {
        lappend outputs [$mterm getName]
      }
    }
    set name [$master getName]
    if {$clocked && ([lsearch $outputs Q] >= 0 || [lsearch $outputs QN] >= 0)} {
      dict set flop_masters $name 1
      if {"SI" in $inputs && "SE" in $inputs} {
        dict set scan_masters $name 1
      }
    } elseif {[llength $inputs] == 1 && [llength $outputs] == 1} {
      dict set repeater_masters $name 1
    }
  }
}

set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# Layer, centre and die edge of a port's first shape.
proc pin_place {bterm} {
  set die [[ord::get_db_block] getDieArea]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set edge inside
      if {[$box xMin] <= [$die xMin]} {
        set edge west
      } elseif {[$box xMax] >= [$die xMax]} {
        set edge east
      } elseif {[$box yMax] >= [$die yMax]} {
        set edge north
      } elseif {[$box yMin] <= [$die yMin]} {
        set edge south
      }
      return [list [[$box getTechLayer] getName] [expr {([$box xMin] + [$box xMax]) / 2}] \
                   [expr {([$box yMin] + [$box yMax]) / 2}] $edge]
    }
  }
  return {none 0 0 unplaced}
}

set ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  dict set ports [$bterm getName] $bterm
}

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
# Chain stops reached from a net through repeaters only: the SI pin of a scan
# flop, a scan_out port or the scan_in pin of a block. Functional loads on the
# way are passed over.
proc scan_stops {net {seen {}}} {
  set stops {}
  if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
    return $stops
  }
  dict set seen [$net getName] 1
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [string match {scan_out\[*} [$bterm getName]]} {
      lappend stops [list port [$bterm getName] $bterm]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst   [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin    [[$iterm getMTerm] getName]
    if {[[$inst getMaster] isBlock]} {
      if {[string match {scan_in\[*} $pin]} {
        lappend stops [list block "[$inst getName]/$pin" $iterm]
      }
    } elseif {[dict exists $::scan_masters $master]} {
      if {$pin eq "SI"} {
        lappend stops [list flop [$inst getName] $inst]
      }
    } elseif {[dict exists $::repeater_masters $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {
          lappend stops {*}[scan_stops [$output getNet] $seen]
        }
      }
    }
  }
  return $stops
}

# Follows chain i from scan_in[i]. Returns the stops in order; a block's
# scan_in pin is followed by its scan_out pin of the same bit.
proc trace_chain {block index} {
  set bterm [$block findBTerm "scan_in\[$index\]"]
  set net   [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
  set path  {}
  while {1} {
    set stops [scan_stops $net]
    if {[llength $stops] != 1} {
      lappend path [list [expr {[llength $stops] ? "fork" : "open"}] [lmap stop $stops {lindex $stop 1}]]
      return $path
    }
    lassign [lindex $stops 0] kind name object
    lappend path [list $kind $name]
    if {$kind eq "port"} {
      return $path
    }
    if {[dict exists $::chained $name]} {
      lappend path [list twice $name]
      return $path
    }
    dict set ::chained $name $index
    if {$kind eq "flop"} {
      set net NULL
      foreach iterm [$object getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          set net [$iterm getNet]
        }
      }
    } else {
      regexp {\[(\d+)\]$} $name -> bit
      set net [[[$object getInst] findITerm "scan_out\[$bit\]"] getNet]
    }
  }
}

# Whether the scan enable pin of a flop is driven from the scan_en port
# through repeaters.
proc on_scan_enable {inst} {
  set net [[$inst findITerm SE] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq "scan_en"} {
        return 1
      }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![dict exists $::repeater_masters [[$driver getMaster] getName]]} {
      return 0
    }
    set net NULL
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
  return 0
}

# Flops and their scan enable
set flops        {}
set plain_flops  {}
set scan_flops   {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $flop_masters $master]} {
    lappend flops $inst
    if {[dict exists $scan_masters $master]} {
      lappend scan_flops $inst
    } else {
      lappend plain_flops [$inst getName]
    }
  }
}
figure "scan flops" "[llength $scan_flops] of [llength $flops]" "every flop" \
  [expr {[llength $flops] && ![llength $plain_flops]}] [lmap name $plain_flops {string cat "$name is no scan flop"}]

set unreached {}
foreach inst $scan_flops {
  if {![on_scan_enable $inst]} {
    lappend unreached [$inst getName]
  }
}
figure "scan enable" "[expr {[llength $scan_flops] - [llength $unreached]}] of [llength $scan_flops]" \
  "every SE on scan_en" [expr {![llength $unreached]}] [lmap name $unreached {string cat "$name SE is not driven from scan_en"}]

# Chains
set slices            [package_parameter SLICES]
set slice_chain_count [package_parameter SLICE_SCAN_CHAINS]
set top_chain_count   [package_parameter TOP_SCAN_CHAINS]
set chain_count [expr {$level eq "slice" ? $slice_chain_count : $slices * $slice_chain_count + $top_chain_count}]
set scan_ports [llength [lsearch -all [dict keys $ports] {scan_in\[*}]]

set ::chained  {}
set broken     {}
set longest    0
set through    0
for {set index 0} {$index < $chain_count} {incr index} {
  set path [trace_chain $block $index]
  set kinds [lmap stop $path {lindex $stop 0}]
  set last  [lindex $path end]
  set flop_count [llength [lsearch -all $kinds flop]]
  set longest    [expr {max($longest, $flop_count)}]

  if {$level eq "top" && $index < $slices * $slice_chain_count} {
    # A slice chain runs from its port straight into its slice and out again.
    set slice [expr {$index / $slice_chain_count}]
    set bit   [expr {$index % $slice_chain_count}]
    set expected [list [list block "u_slice$slice/scan_in\[$bit\]"] [list port "scan_out\[$index\]"]]
    if {$path eq $expected} {
      incr through
    } else {
      lappend broken "scan_in\[$index\]: [join [lmap stop [lrange $path 0 3] {join $stop " "}] {, }] instead of u_slice$slice"
    }
    continue
  }

  lassign $last kind name
  if {$kind eq "open"} {
    lappend broken "scan_in\[$index\] breaks after $flop_count flops"
  } elseif {$kind eq "fork"} {
    lappend broken "scan_in\[$index\] forks to [join $name {, }] after $flop_count flops"
  } elseif {$kind eq "twice"} {
    lappend broken "scan_in\[$index\] meets $name, which is on an earlier chain"
  } elseif {$kind ne "port" || $name ne "scan_out\[$index\]"} {
    lappend broken "scan_in\[$index\] ends at $name after $flop_count flops"
  } elseif {"block" in $kinds} {
    lappend broken "scan_in\[$index\] enters [lindex $path [lsearch $kinds block] 1]"
  } elseif {$flop_count > $chain_flop_limit} {
    lappend broken "scan_in\[$index\] holds $flop_count flops"
  }
}

set loose {}
foreach inst $scan_flops {
  if {![dict exists $::chained [$inst getName]]} {
    lappend loose [$inst getName]
  }
}

figure "scan ports" "$scan_ports" "$chain_count chains" [expr {$scan_ports == $chain_count}]
figure "scan chains" "[expr {$chain_count - [llength $broken]}] of $chain_count" "scan_in\[i\] to scan_out\[i\]" \
  [expr {![llength $broken]}] $broken
figure "longest chain" "$longest flops" "at most $chain_flop_limit" [expr {$longest <= $chain_flop_limit}]
figure "flops on chains" "[expr {[llength $scan_flops] - [llength $loose]}] of [llength $scan_flops]" "every scan flop once" \
  [expr {![llength $loose]}] [lmap name $loose {string cat "$name is on no chain"}]
if {$level eq "top"} {
  figure "slice chains at the top" "$through of [expr {$slices * $slice_chain_count}]" "port to own slice only" \
    [expr {$through == $slices * $slice_chain_count}]
}

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------
set top_layer_limit [expr {$level eq "slice" ? $slice_top_layer : $top_top_layer}]
set layers [dict get $settings ROUTING_LAYERS]
if {![regexp {^M(\d+)(?:-M(\d+))?$} $layers -> lowest highest]} {
  cannot_check "ROUTING_LAYERS '$layers' is not of the form Mi-Mj"
}
if {$highest eq ""} {
  set highest $lowest
}
figure "routing layers (setting)" $layers "up to M$top_layer_limit" [expr {$highest <= $top_layer_limit}]

# ----------------------------------------------------------------------------
# Slice
# ----------------------------------------------------------------------------
if {$level eq "slice"} {
  set aspect [expr {double([$core dy]) / [$core dx]}]
  figure "core aspect ratio" [format %.3f $aspect] "$aspect_target within [expr {100 * $aspect_tolerance}]%" \
    [expr {abs($aspect / $aspect_target - 1) <= $aspect_tolerance}]

  # The core is frozen. The flops are swapped for their scan twins after the
  # floorplan, so the starting utilization counts each at its twin's area, as
  # the core was sized. The floorplan DEF is read as text, because a second design in the
  # session would print all its reader's notes.
  set floorplan_def [file join [file dirname $def] 2_floorplan.def]
  set db   [ord::get_db]
  set area 0.0
  foreach {name master_name} [def_components $floorplan_def] {
    if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_(\w+)$} $master_name -> size vt]} {
      set master_name SDFHx${size}_ASAP7_75t_$vt
    }
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      cannot_check "$floorplan_def uses $master_name, which no LEF holds"
    }
    if {[string match CORE* [$master getType]] && [$master getType] ni {CORE_WELLTAP CORE_SPACER}} {
      set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    }
  }

  # The core of the floorplan is the extent of its rows.
  set file  [open $floorplan_def]
  set rows  {}
  set scale 0
  set site_heights {}
  while {[gets $file line] >= 0} {
    regexp {^\s*UNITS DISTANCE MICRONS (\d+)} $line -> scale
    if {[regexp {^\s*ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)} $line -> site x y columns count step_x step_y]} {
      if {![dict exists $site_heights $site]} {
        foreach lib [$db getLibs] {
          if {[$lib findSite $site] ne "NULL"} {
            dict set site_heights $site [[$lib findSite $site] getHeight]
          }
        }
      }
      lappend rows [list $x $y [expr {$x + $columns * $step_x}] [expr {$y + [dict get $site_heights $site] * $scale / $dbu + ($count - 1) * $step_y}]]
    }
  }
  close $file
  if {!$scale || ![llength $rows]} {
    cannot_check "$floorplan_def has no units or rows"
  }
  set left   [tcl::mathfunc::min {*}[lmap row $rows {lindex $row 0}]]
  set bottom [tcl::mathfunc::min {*}[lmap row $rows {lindex $row 1}]]
  set right  [tcl::mathfunc::max {*}[lmap row $rows {lindex $row 2}]]
  set top    [tcl::mathfunc::max {*}[lmap row $rows {lindex $row 3}]]
  set starting [expr {100 * $area / ($right - $left) / ($top - $bottom) * $scale * $scale / $dbu / $dbu}]
  figure "starting utilization" [format "%.1f %%" $starting] "$utilization_target +- $utilization_band %" \
    [expr {abs($starting - $utilization_target) <= $utilization_band}]

  # A placement denser than the placer's target density can't be spread
  # again by the flow's own settings.
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match CORE* [$master getType]] && [$master getType] ni {CORE_WELLTAP CORE_SPACER}} {
      set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    }
  }
  set placed  [expr {100 * $area / $dbu / $dbu / $core_area}]
  set density [expr {100 * [dict get $settings PLACE_DENSITY]}]
  figure "placed utilization" [format "%.1f %%" $placed] [format "at most %.0f %% (density)" $density] \
    [expr {$placed <= $density}]

  # Chain ports: edge, half of the edge, partner on the other edge
  set middle [expr {([$die yMin] + [$die yMax]) / 2}]
  set chain_plan {
    frag_in_word  west upper frag_out_word
    tag_out_word  west upper tag_in_word
    shd_in_word   west lower shd_out_word
    drn_in_word   west lower drn_out_word
    frag_out_word east upper {}
    tag_in_word   east upper {}
    shd_out_word  east lower {}
    drn_out_word  east lower {}
  }
  set chain_pins  0
  set chain_wrong {}
  set pairs       0
  set pairs_apart {}
  set planned     {}
  foreach {bus edge half partner} $chain_plan {
    foreach name [lsort -dictionary [dict keys $ports "$bus\\\[*"]] {
      dict set planned $name 1
      incr chain_pins
      lassign [pin_place [dict get $ports $name]] layer x y at
      set at_half [expr {$y > $middle ? "upper" : "lower"}]
      if {$at ne $edge || $layer ni {M4 M6} || $at_half ne $half} {
        lappend chain_wrong "$name on $layer at the $at edge, $at_half half"
      }
      if {$partner eq ""} continue
      incr pairs
      regexp {\[\d+\]$} $name bit
      set partner_name $partner$bit
      if {![dict exists $ports $partner_name]} {
        lappend pairs_apart "$name has no $partner_name"
        continue
      }
      lassign [pin_place [dict get $ports $partner_name]] partner_layer partner_x partner_y
      if {$partner_layer ne $layer || $partner_y != $y} {
        lappend pairs_apart [format "%s %s y %.3f, %s %s y %.3f" $name $layer [microns $y] $partner_name \
                                    $partner_layer [microns $partner_y]]
      }
    }
  }
  figure "chain pins on their edge" "[expr {$chain_pins - [llength $chain_wrong]}] of $chain_pins" \
    "M4/M6, planned edge and half" [expr {$chain_pins && ![llength $chain_wrong]}] $chain_wrong
  figure "chain pin pairs" "[expr {$pairs - [llength $pairs_apart]}] of $pairs" "same layer and y" \
    [expr {$pairs && ![llength $pairs_apart]}] $pairs_apart

  # Array and control ports
  set edge_plan {
    north {kd0_* kd1_* kt_* clk rst_n slice_id* pass_found scan_en scan_in* scan_out*}
    south {col0_* col1_*}
  }
  set edge_pins  0
  set edge_wrong {}
  foreach {edge patterns} $edge_plan {
    foreach name [lsort -dictionary [dict keys $ports]] {
      if {[dict exists $planned $name]} continue
      regsub {\[\d+\]$} $name {} bus
      set matched 0
      foreach pattern $patterns {
        if {[string match $pattern $bus]} {
          set matched 1
        }
      }
      if {!$matched} continue
      dict set planned $name 1
      incr edge_pins
      lassign [pin_place [dict get $ports $name]] layer x y at
      if {$at ne $edge || $layer ni {M5 M3}} {
        lappend edge_wrong "$name on $layer at the $at edge, planned $edge"
      }
    }
  }
  figure "array and control pins" "[expr {$edge_pins - [llength $edge_wrong]}] of $edge_pins" \
    "M5/M3 on north or south" [expr {$edge_pins && ![llength $edge_wrong]}] $edge_wrong

  set unplanned {}
  foreach name [dict keys $ports] {
    if {![dict exists $planned $name]} {
      lappend unplanned $name
    }
  }
  figure "pins outside the plan" [llength $unplanned] "none" [expr {![llength $unplanned]}] $unplanned
}

# ----------------------------------------------------------------------------
# Top
# ----------------------------------------------------------------------------
if {$level eq "top"} {
  set slice_insts {}
  set arrays      {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    if {[regexp {^u_slice(\d+)$} $name -> n]} {
      dict set slice_insts $n $inst
    } else {
      lappend arrays $inst
    }
  }

  # Slice row
  set row_wrong     {}
  set channel_wrong {}
  set widest        0.0
  set row_y         {}
  for {set n 0} {$n < $slices} {incr n} {
    if {![dict exists $slice_insts $n]} {
      lappend row_wrong "u_slice$n is missing"
      continue
    }
    set inst [dict get $slice_insts $n]
    set box  [$inst getBBox]
    lappend row_y [$box yMin]
    if {[$inst getOrient] ne "R0"} {
      lappend row_wrong "u_slice$n is [$inst getOrient], not R0"
    }
    if {$n > 0 && [dict exists $slice_insts [expr {$n - 1}]]} {
      set channel [microns [expr {[$box xMin] - [[[dict get $slice_insts [expr {$n - 1}]] getBBox] xMax]}]]
      set widest  [expr {max($widest, $channel)}]
      if {$channel < 0 || $channel > $slice_channel_limit} {
        lappend channel_wrong [format "channel west of u_slice%d is %.3f um" $n $channel]
      }
    }
  }
  if {[llength [lsort -unique $row_y]] > 1} {
    lappend row_wrong "slices stand at [llength [lsort -unique $row_y]] heights"
  }
  figure "slice row" "[dict size $slice_insts] slices" "$slices in one row, R0" [expr {![llength $row_wrong]}] $row_wrong
  figure "widest slice channel" [format "%.3f um" $widest] "at most $slice_channel_limit um" \
    [expr {![llength $channel_wrong]}] $channel_wrong

  # Arrays: upright, flush with the core edge, over or under their slice
  set array_wrong {}
  foreach inst $arrays {
    set name [$inst getName]
    set box  [$inst getBBox]
    if {![regexp {^u_(kd0|kd1|kt|col0|col1)_(\d+)[./]u_macro$} $name -> kind n] || ![dict exists $slice_insts $n]} {
      lappend array_wrong "$name belongs to no slice"
      continue
    }
    set slice_box [[dict get $slice_insts $n] getBBox]
    set centre    [expr {([$box xMin] + [$box xMax]) / 2}]
    set north     [expr {$kind in {kd0 kd1 kt}}]
    if {[$inst getOrient] ni {R0 MY}} {
      lappend array_wrong "$name is [$inst getOrient]"
    }
    if {$north && ([$box yMax] != [$core yMax] || [$box yMin] < [$slice_box yMax])} {
      lappend array_wrong "$name is not flush with the north core edge above u_slice$n"
    }
    if {!$north && ([$box yMin] != [$core yMin] || [$box yMax] > [$slice_box yMin])} {
      lappend array_wrong "$name is not flush with the south core edge below u_slice$n"
    }
    if {$centre < [$slice_box xMin] || $centre > [$slice_box xMax]} {
      lappend array_wrong "$name stands beside u_slice$n"
    }
  }
  figure "arrays" "[expr {[llength $arrays] - [llength $array_wrong]}] of [llength $arrays]" \
    "R0/MY, flush, by own slice" [expr {[llength $arrays] == 5 * $slices && ![llength $array_wrong]}] $array_wrong

  # Keep-outs: every block grown by the halo, within the core, lies under
  # placement blockages or its own halo. Soft blockages count, because the
  # plan leaves the gaps by the array rows open to repair buffers.
  proc covered {box rectangles} {
    lassign $box x0 y0 x1 y1
    set xs [list $x0 $x1]
    set ys [list $y0 $y1]
    foreach rectangle $rectangles {
      lassign $rectangle left bottom right top
      foreach x [list $left $right] { if {$x > $x0 && $x < $x1} { lappend xs $x } }
      foreach y [list $bottom $top] { if {$y > $y0 && $y < $y1} { lappend ys $y } }
    }
    set xs [lsort -integer -unique $xs]
    set ys [lsort -integer -unique $ys]
    for {set i 0} {$i < [llength $xs] - 1} {incr i} {
      for {set j 0} {$j < [llength $ys] - 1} {incr j} {
        set x [expr {([lindex $xs $i] + [lindex $xs $i+1]) / 2.0}]
        set y [expr {([lindex $ys $j] + [lindex $ys $j+1]) / 2.0}]
        set inside 0
        foreach rectangle $rectangles {
          lassign $rectangle left bottom right top
          if {$x > $left && $x < $right && $y > $bottom && $y < $top} {
            set inside 1
            break
          }
        }
        if {!$inside} {
          return 0
        }
      }
    }
    return 1
  }

  set blockages {}
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend blockages [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set halo [expr {round([dict get $settings BLOCK_HALO] * $dbu)}]
  set open_blocks {}
  foreach inst [concat [dict values $slice_insts] $arrays] {
    set box   [$inst getBBox]
    set grown [list [expr {max([$box xMin] - $halo, [$core xMin])}] [expr {max([$box yMin] - $halo, [$core yMin])}] \
                    [expr {min([$box xMax] + $halo, [$core xMax])}] [expr {min([$box yMax] + $halo, [$core yMax])}]]
    set rectangles $blockages
    set own_halo [$inst getHalo]
    if {$own_halo ne "NULL"} {
      lappend rectangles [list [expr {[$box xMin] - [$own_halo xMin]}] [expr {[$box yMin] - [$own_halo yMin]}] \
                               [expr {[$box xMax] + [$own_halo xMax]}] [expr {[$box yMax] + [$own_halo yMax]}]]
    }
    if {![covered $grown $rectangles]} {
      lappend open_blocks "[$inst getName] and its [dict get $settings BLOCK_HALO] um halo are not kept out"
    }
  }
  set blocks [expr {[dict size $slice_insts] + [llength $arrays]}]
  figure "keep-outs" "[expr {$blocks - [llength $open_blocks]}] of $blocks blocks" "halo under blockages" \
    [expr {$blocks && ![llength $open_blocks]}] $open_blocks

  # Port sides
  set side_plan {frag_* west shd_* west tag_* west drn_* east scan_* north clk north rst_n north}
  set side_wrong {}
  foreach name [lsort -dictionary [dict keys $ports]] {
    set edge none
    foreach {pattern side} $side_plan {
      if {[string match $pattern $name]} {
        set edge $side
        break
      }
    }
    lassign [pin_place [dict get $ports $name]] layer x y at
    if {$at ne $edge} {
      lappend side_wrong "$name at the $at edge, planned $edge"
    }
  }
  figure "port sides" "[expr {[dict size $ports] - [llength $side_wrong]}] of [dict size $ports]" \
    "frag shd tag W, drn E, N" [expr {[dict size $ports] && ![llength $side_wrong]}] $side_wrong
}

finish "check_floorplan $level $def"
