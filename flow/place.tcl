# ============================================================================
# place.tcl : timing-driven global placement and scan stitching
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
# One chain for each scan_in port. The core is cut into as many bands of rows,
# each band holding an equal share of the flops, and each chain snakes through
# its band in strips of STITCH_STRIP um. A chain starts at its scan_in port,
# goes from each flop's QN to the next flop's SI, and ends at its scan_out
# port.
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend flops [list $x $y $inst]
  }
}
set flops  [lsort -integer -index 1 $flops]
set chains [llength [get_ports {scan_in[*]}]]
set share  [expr {double([llength $flops]) / $chains}]
set strip  [expr {round($::env(STITCH_STRIP) * $dbu)}]

for {set chain 0} {$chain < $chains} {incr chain} {
  set band [lrange $flops [expr {round($chain * $share)}] [expr {round(($chain + 1) * $share) - 1}]]
  set band_low [lindex $band 0 1]
  set ordered {}
  foreach flop $band {
    lassign $flop x y inst
    set row [expr {($y - $band_low) / $strip}]
    lappend ordered [list $row [expr {$row % 2 ? -$x : $x}] $inst]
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

estimate_parasitics -placement

set stage 5_place
source flow/report.tcl
