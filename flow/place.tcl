# ============================================================================
# place.tcl : global placement, scan stitching and spare cells
# ============================================================================

set stage_input $::env(LEVEL_DIR)/4_pdn.odb
source flow/load.tcl

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------
# SLVT cells are kept for the last setup repair, which gives them only to the
# paths that still miss.
set_dont_use *_ASAP7_75t_SL

global_placement -timing_driven -density $::env(PLACE_DENSITY)

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
# One chain for each scan_in port that nothing loads yet. At a level with
# hardened blocks the other scan_in ports already feed the blocks' own chains.
# The core is cut along its longer side into as many bands as chains, each
# band holding an equal share of the flops, and each chain snakes through its
# band in strips of STITCH_STRIP um across that side. A chain starts at its
# scan_in port, goes from each flop's QN to the next flop's SI, and ends at its
# scan_out port.
set chains {}
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> bit]} {
    set net [$bterm getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] == 0} {
      lappend chains $bit
    }
  }
}
set chains [lsort -integer $chains]

# Each flop as {across along instance}, along the core's longer side.
set core  [$block getCoreArea]
set axis  [expr {[$core dy] >= [$core dx] ? 1 : 0}]
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set place [$inst getLocation]
    lappend flops [list [lindex $place [expr {1 - $axis}]] [lindex $place $axis] $inst]
  }
}
set flops  [lsort -integer -index 1 $flops]
set share  [expr {double([llength $flops]) / [llength $chains]}]
set strip  [expr {round($::env(STITCH_STRIP) * $dbu)}]

for {set index 0} {$index < [llength $chains]} {incr index} {
  set chain [lindex $chains $index]
  set band [lrange $flops [expr {round($index * $share)}] [expr {round(($index + 1) * $share) - 1}]]
  set band_low [lindex $band 0 1]
  set ordered {}
  foreach flop $band {
    lassign $flop across along inst
    set row [expr {($along - $band_low) / $strip}]
    lappend ordered [list $row [expr {$row % 2 ? -$across : $across}] $inst]
  }
  set ordered [lsort -integer -index 1 $ordered]
  set ordered [lsort -integer -index 0 $ordered]

  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $net
  }
  foreach flop $ordered {
    set inst [lindex $flop 2]
    [$inst findITerm SI] connect $net
    set output [$inst findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$inst getName]_scan"]
      $output connect $net
    }
  }

  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set tied     [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $net

  # The cells that tied the port low now drive nothing and go, back to the
  # tie cell.
  while {$tied ne "NULL" && [llength [$tied getBTerms]] == 0 && [llength [$tied getITerms]] == 1} {
    set driver [[lindex [$tied getITerms] 0] getInst]
    set source NULL
    foreach pin [$driver getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
        set source [$pin getNet]
      }
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $tied
    set tied $source
  }
  puts "scan chain $chain: [llength $ordered] flops"
}

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------
# A level whose settings name no spare cells gets none.
if {[info exists ::env(SPARE_CELLS)]} {
  source flow/spares.tcl
}

estimate_parasitics -placement

set stage 5_place
source flow/report.tcl
