# ============================================================================
# tasu_top.macros.tcl : top outline, slice row and array places
# ============================================================================
# Sourced by the floorplan stage in place of its sizing by utilization. Sizes
# are kept in database units and turned into microns for the commands.

proc um {value} {
  expr {round($value * $::dbu)}
}

proc microns {args} {
  lmap value $args {expr {double($value) / $::dbu}}
}

proc common_step {a b} {
  set x $a
  set y $b
  while {$y} {
    lassign [list $y [expr {$x % $y}]] x y
  }
  expr {$a / $x * $b}
}

proc snap_up {value step} {
  expr {(($value + $step - 1) / $step) * $step}
}

proc snap {value step} {
  expr {round(double($value) / $step) * $step}
}

# Centres of the pins of a master whose names start with prefix, in its frame.
proc pin_columns {master prefix} {
  set columns {}
  foreach mterm [$master getMTerms] {
    if {[string match ${prefix}_* [$mterm getName]]} {
      set box [$mterm getBBox]
      lappend columns [expr {([$box xMin] + [$box xMax]) / 2}]
    }
  }
  lsort -integer $columns
}

# ----------------------------------------------------------------------------
# Blocks
# ----------------------------------------------------------------------------
set slices {}
set arrays {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^u_slice([0-9]+)$} $name -> n]} {
    dict set slices $n $inst
  } elseif {[regexp {^u_(kd0|kd1|kt|col0|col1)_([0-9]+)[./]u_macro$} $name -> kind n]} {
    dict set arrays $n $kind $inst
  }
}
set slices      [lsort -integer -stride 2 -index 0 $slices]
set slice_count [dict size $slices]

set slice_master  [[dict get $slices 0] getMaster]
set slice_width   [$slice_master getWidth]
set slice_height  [$slice_master getHeight]
set array_insts   [concat {*}[lmap kinds [dict values $arrays] {dict values $kinds}]]
set array_master  [[dict get $arrays 0 kd0] getMaster]
set array_width   [$array_master getWidth]
set array_height  [$array_master getHeight]

# ----------------------------------------------------------------------------
# Grid steps
# ----------------------------------------------------------------------------
# The slice and the top make their tracks with the same offsets from their own
# origins. A slice whose origin lies on a multiple of the M4 and M6 pitches in
# y and of the M5 pitch in x therefore has every edge pin on a top track. The
# arrays' pins lie on M4 tracks when their origin is on the M4 pitch in y.
set tech [ord::get_db_tech]
foreach lib [$db getLibs] {
  if {[set site [$lib findSite asap7sc7p5t]] ne "NULL"} break
}
set site_width [$site getWidth]
set row_height [$site getHeight]
set m4_pitch   [[$tech findLayer M4] getPitch]
set m5_pitch   [[$tech findLayer M5] getPitch]
set m6_pitch   [[$tech findLayer M6] getPitch]

set row_step   [common_step $row_height $m4_pitch]
set slice_step [common_step $m4_pitch $m6_pitch]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
# The die is frozen. From south to north: the col arrays flush with the core
# edge, a gap, the slice row, a gap and the kd and kt arrays flush with the
# other edge. The core height is whole rows and a whole M4 pitch, so both
# array rows sit on tracks. From west to east: the west column, the slice row
# and the east column, the west column taking what is left of the width.
set margin       [snap_up [um $::env(CORE_MARGIN)] $row_step]
set die_w        [um $::env(DIE_WIDTH)]
set die_h        [um $::env(DIE_HEIGHT)]
set core_w       [expr {$die_w - 2 * $margin}]
set core_h       [expr {$die_h - 2 * $margin}]
if {$core_w % $site_width || $core_h % $row_step} {
  error "core [microns $core_w] x [microns $core_h] um is not whole sites and rows on the M4 pitch"
}
if {$core_h < 2 * $array_height + $slice_height + 2 * [um $::env(ARRAY_GAP)]} {
  error "the slice row and its arrays do not fit a core [microns $core_h] um tall"
}

set slice_pitch  [snap_up [expr {$slice_width + [um $::env(SLICE_CHANNEL)]}] $m5_pitch]
set slice_row    [expr {($slice_count - 1) * $slice_pitch + $slice_width}]
set east_column  [um $::env(EAST_COLUMN)]
set slice_x      [snap [expr {$die_w - $margin - $east_column - $slice_row}] $m5_pitch]
set slice_y      [snap [expr {$margin + ($core_h - $slice_height) / 2}] $slice_step]

initialize_floorplan -site asap7sc7p5t \
  -die_area  [microns 0 0 $die_w $die_h] \
  -core_area [microns $margin $margin [expr {$margin + $core_w}] [expr {$margin + $core_h}]]

source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

set core_width  [microns $core_w]
set core_height [microns $core_h]

# ----------------------------------------------------------------------------
# Slices
# ----------------------------------------------------------------------------
dict for {n slice} $slices {
  set x [expr {$slice_x + $n * $slice_pitch}]
  place_macro -macro_name [$slice getName] -location [microns $x $slice_y] -orientation R0 -exact
  $slice setPlacementStatus FIRM
}

# ----------------------------------------------------------------------------
# Arrays
# ----------------------------------------------------------------------------
# Each array stands upright with its pin edge at the slice pins that it
# serves. kd0 and kd1 face each other across a channel between their two pin
# groups, kt faces west with its pin edge over the first of its pins, and col0
# and col1 face each other across a channel between theirs. Offsets count from
# the slice origin. Each array's pin column stands half a pitch from an M5
# track and 15 nm east of an M3 track. The router then reaches every pin
# from vias outside the array. At other places it used vias over the array,
# next to the array's M4 supply rails, which end 24 nm behind the pins, and
# left up to 190 violations at each array.
set channel    [um $::env(ARRAY_CHANNEL)]
set pin_x      [lindex [pin_columns $array_master rdata] 0]
set m3_first   [lindex [[$block findTrackGrid [$tech findLayer M3]] getGridX] 0]
set m5_first   [lindex [[$block findTrackGrid [$tech findLayer M5]] getGridX] 0]
set m3_pitch   [[$tech findLayer M3] getPitch]
set pin_step   [common_step $m3_pitch $m5_pitch]
for {set pin_phase 0} {$pin_phase < $pin_step} {incr pin_phase} {
  if {($pin_phase - $m5_first - $m5_pitch / 2) % $m5_pitch == 0
      && ($pin_phase - $m3_first - [um 0.015]) % $m3_pitch == 0} break
}
set kd_middle  [expr {([lindex [pin_columns $slice_master kd0] end] + [lindex [pin_columns $slice_master kd1] 0]) / 2}]
set col_middle [expr {([lindex [pin_columns $slice_master col0] end] + [lindex [pin_columns $slice_master col1] 0]) / 2}]
set kt_edge    [lindex [pin_columns $slice_master kt] 0]

set north_y [expr {$margin + $core_h - $array_height}]
set south_y $margin

set array_plan [dict create \
  kd0  [list [expr {$kd_middle - $channel / 2 - $array_width}]  MY $north_y] \
  kd1  [list [expr {$kd_middle + $channel / 2}]                 R0 $north_y] \
  kt   [list $kt_edge                                           R0 $north_y] \
  col0 [list [expr {$col_middle - $channel / 2 - $array_width}] MY $south_y] \
  col1 [list [expr {$col_middle + $channel / 2}]                R0 $south_y]]

dict for {n slice} $slices {
  set origin [lindex [$slice getOrigin] 0]
  dict for {kind plan} $array_plan {
    lassign $plan offset orientation y
    set pin  [expr {$orientation eq "MY" ? $array_width - $pin_x : $pin_x}]
    set x    [expr {$pin_phase + [snap [expr {$origin + $offset + $pin - $pin_phase}] $pin_step] - $pin}]
    set inst [dict get $arrays $n $kind]
    place_macro -macro_name [$inst getName] -location [microns $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
  }
}

# ----------------------------------------------------------------------------
# Mask buffers
# ----------------------------------------------------------------------------
# Each write mask group of a slice drives 16 or 32 array pins. Left to the
# placer's timing repair, such a net became a chain of ten buffers up the
# array's pin column, 420 ps in all. Instead every MASK_FANOUT pins, taken in
# order up the column, get one strong buffer of their own, which the repairs
# keep as it is and the placer places with the other cells. With one buffer
# for 32 pins, the global route left 250 ps on the wire up the channel.
set mask_buffers 0
foreach net [$block getNets] {
  set driver NULL
  set loads  {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[[$iterm getInst] getMaster] eq $array_master} {
      lappend loads [list [[$iterm getBBox] yMin] [$iterm getInst] [[$iterm getMTerm] getName]]
    }
  }
  if {$driver eq "NULL" || [[$driver getInst] getMaster] ne $slice_master || [llength $loads] < 8} continue

  set loads [lsort -integer -index 0 $loads]
  for {set first 0} {$first < [llength $loads]} {incr first $::env(MASK_FANOUT)} {
    set pins {}
    foreach load [lrange $loads $first [expr {$first + $::env(MASK_FANOUT) - 1}]] {
      lassign $load y inst pin
      lappend pins [get_pins "[$inst getName]/[string map {[ \\[ ] \\]} $pin]"]
    }
    set buffer [insert_buffer -load_pins $pins -buffer_cell BUFx16f_ASAP7_75t_R \
                  -buffer_name mask_buffer -net_name mask]
    $buffer setPlacementStatus UNPLACED
    set_dont_touch $buffer
    set_dont_touch [[[$buffer findITerm Y] getNet] getName]
    incr mask_buffers
  }
}
puts "mask buffers: $mask_buffers"

# ----------------------------------------------------------------------------
# Blockages and rows
# ----------------------------------------------------------------------------
# Cells stay out of the slice row with its channels, and out of each group of
# arrays with the channels between them. The gaps between the slice row and
# the array rows keep their rows for the buffers and tie cells of the array
# nets, whose channels are too narrow for rows of their own. Their blockages
# are soft, so that global placement leaves them to those cells and the wires
# into the channels. Rows are cut to match, and a row piece under
# ROW_MIN_WIDTH goes, because it would get no tap. Rows also stop
# BLOCK_HALO_Y short of the blocks' upper and lower edges, because the vias
# from the rails to the M7 straps there hemmed in the wires into the slices'
# edge pins.
set halo       [um $::env(BLOCK_HALO)]
set south_top  [expr {$south_y + $array_height}]
set slice_top  [expr {$slice_y + $slice_height}]
set row_end    [expr {$slice_x + $slice_row}]

create_blockage -region [microns [expr {$slice_x - $halo}] $slice_y [expr {$row_end + $halo}] $slice_top]
create_blockage -region [microns [expr {$slice_x - $halo}] $south_top [expr {$row_end + $halo}] $slice_y] -soft
create_blockage -region [microns [expr {$slice_x - $halo}] $slice_top [expr {$row_end + $halo}] $north_y] -soft

dict for {n slice} $slices {
  set kd0  [[dict get $arrays $n kd0] getBBox]
  set kt   [[dict get $arrays $n kt] getBBox]
  set col0 [[dict get $arrays $n col0] getBBox]
  set col1 [[dict get $arrays $n col1] getBBox]
  create_blockage -region [microns [expr {[$kd0 xMin] - $halo}] $north_y [expr {[$kt xMax] + $halo}] [$kt yMax]]
  create_blockage -region [microns [expr {[$col0 xMin] - $halo}] $south_y [expr {[$col1 xMax] + $halo}] $south_top]
}

cut_rows -endcap_master $::env(TAP_CELL) \
  -halo_width_x  [microns $halo] \
  -halo_width_y  $::env(BLOCK_HALO_Y) \
  -row_min_width $::env(ROW_MIN_WIDTH)

# ----------------------------------------------------------------------------
# Alignment
# ----------------------------------------------------------------------------
# Every signal pin of the slices and arrays must lie on a track of its layer,
# and each east chain pin of a slice must face the west pin of its neighbour
# on the same track and layer.
foreach layer_name {M4 M5 M6} {
  set layer [$tech findLayer $layer_name]
  set grid  [$block findTrackGrid $layer]
  set lines [expr {[$layer getDirection] eq "HORIZONTAL" ? [$grid getGridY] : [$grid getGridX]}]
  foreach line $lines {
    set track($layer_name,$line) 1
  }
}

proc pin_place {iterm} {
  set layer [[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
  set box   [$iterm getBBox]
  if {[$layer getDirection] eq "HORIZONTAL"} {
    return [list [$layer getName] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  list [$layer getName] [expr {([$box xMin] + [$box xMax]) / 2}]
}

set pins     0
set off      0
set facing   0
set apart    0
set partners {frag_out_word frag_in_word shd_out_word shd_in_word drn_out_word drn_in_word tag_in_word tag_out_word}

foreach inst [concat [dict values $slices] $array_insts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    incr pins
    if {![info exists track([join [pin_place $iterm] ,])]} {
      incr off
    }
  }
}

for {set n 0} {$n < $slice_count - 1} {incr n} {
  set west_slice [dict get $slices $n]
  set east_slice [dict get $slices [expr {$n + 1}]]
  foreach iterm [$west_slice getITerms] {
    set name [[$iterm getMTerm] getName]
    if {![regexp {^(\w+)(\[\d+\])$} $name -> port bit] || ![dict exists $partners $port]} continue
    set partner [$east_slice findITerm "[dict get $partners $port]$bit"]
    if {[pin_place $iterm] eq [pin_place $partner]} {
      incr facing
    } else {
      incr apart
    }
  }
}

# ----------------------------------------------------------------------------
# Record
# ----------------------------------------------------------------------------
set record [open $::env(LEVEL_DIR)/reports/2_floorplan.blocks.rpt w]
puts $record [format "%-24s %.3f x %.3f um, core %.3f x %.3f um at %.3f" die \
  {*}[microns $die_w $die_h $core_w $core_h $margin]]
puts $record [format "%-24s %.3f" "aspect ratio" [expr {double($die_w) / $die_h}]]
puts $record [format "%-24s %.3f um, slice pitch %.3f um" "slice channel" {*}[microns [expr {$slice_pitch - $slice_width}] $slice_pitch]]
puts $record [format "%-24s %.3f um south, %.3f um north" "array gaps" \
  {*}[microns [expr {$slice_y - $south_top}] [expr {$north_y - $slice_top}]]]
puts $record [format "%-24s %.3f um west, %.3f um east" "end columns" \
  {*}[microns [expr {$slice_x - $margin}] [expr {$margin + $core_w - $row_end}]]]
puts $record [format "%-24s %d of %d off their tracks" "block pins" $off $pins]
puts $record [format "%-24s %d facing, %d apart" "chain pin pairs" $facing $apart]
puts $record ""
puts $record [format "%-16s %-20s %-4s %10s %10s" instance master orient x y]
foreach inst [concat [dict values $slices] $array_insts] {
  set box [$inst getBBox]
  puts $record [format "%-16s %-20s %-4s %10.3f %10.3f" [$inst getName] [[$inst getMaster] getName] \
    [$inst getOrient] {*}[microns [$box xMin] [$box yMin]]]
}
close $record

if {$off || $apart} {
  error "$off block pins off their tracks, $apart chain pin pairs apart"
}
