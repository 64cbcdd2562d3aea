# ============================================================================
# floorplan.tcl : outline, rows, tracks, pins and taps
# ============================================================================

set stage_input $::env(LEVEL_DIR)/1_synth.v
source flow/load.tcl

# ----------------------------------------------------------------------------
# Cell area with scan flops
# ----------------------------------------------------------------------------
# The flops are swapped for their scan twins after the floorplan, so the core
# is sized for the twins' area.
set db        [ord::get_db]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_(\w+)$} [$master getName] -> size vt]} {
    set master [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
# A level built around hardened blocks has a block plan, which also makes the
# tracks and places the blocks. Any other level takes its frozen core size,
# which must be whole sites and rows, with a margin to the die edge that keeps
# the supply straps clear of the pins.
if {[info exists ::env(BLOCK_PLAN)]} {
  source $::env(BLOCK_PLAN)
} else {
  foreach lib [$db getLibs] {
    if {[set site [$lib findSite asap7sc7p5t]] ne "NULL"} break
  }
  set site_width  [expr {double([$site getWidth]) / $dbu}]
  set row_height  [expr {double([$site getHeight]) / $dbu}]
  set margin      $::env(CORE_MARGIN)

  set core_width  $::env(CORE_WIDTH)
  set core_height $::env(CORE_HEIGHT)
  foreach {size step} [list $core_width $site_width $core_height $row_height] {
    if {abs($size / $step - round($size / $step)) > 1e-6} {
      error "core size $size um is not a whole number of steps of $step um"
    }
  }

  initialize_floorplan -site asap7sc7p5t \
    -die_area  [list 0 0 [expr {$core_width + 2 * $margin}] [expr {$core_height + 2 * $margin}]] \
    -core_area [list $margin $margin [expr {$core_width + $margin}] [expr {$core_height + $margin}]]

  source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
}
set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(ROUTING_LAYERS)

puts [format "cell area with scan flops %.1f um2, core %.3f x %.3f um, starting utilization %.1f %%" \
  $cell_area $core_width $core_height [expr {100 * $cell_area / $core_width / $core_height}]]

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
source $::env(PIN_SCRIPT)

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------
# A block plan cuts the rows around its blocks itself, so the taps cut no
# further.
tapcell -distance $::env(TAP_DISTANCE) \
  -tapcell_master $::env(TAP_CELL) \
  -endcap_master  $::env(TAP_CELL) \
  -halo_width_x   0 \
  -halo_width_y   0

set stage 2_floorplan
source flow/report.tcl
