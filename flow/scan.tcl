# ============================================================================
# scan.tcl : plain flops swapped for scan flops
# ============================================================================
# Every DFFHQNx* becomes the SDFHx* of its size and threshold, with the same
# name, place and connections, and its scan enable on the scan_en port. The
# kit's flops have no reset pin, so the synchronous reset stays in the logic
# before D. The chains are stitched by location once the cells are placed.

set stage_input $::env(LEVEL_DIR)/2_floorplan.odb
source flow/load.tcl

set db      [ord::get_db]
set scan_en [[$block findBTerm scan_en] getNet]
set swapped 0

foreach flop [$block getInsts] {
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(\w+)$} [[$flop getMaster] getName] -> size vt]} continue
  set name [$flop getName]
  set nets {}
  foreach pin [$flop getITerms] {
    if {[$pin getSigType] ni {POWER GROUND} && [$pin getNet] ne "NULL"} {
      lappend nets [[$pin getMTerm] getName] [$pin getNet]
    }
  }
  odb::dbInst_destroy $flop

  set scan_flop [odb::dbInst_create $block [$db findMaster SDFHx${size}_ASAP7_75t_$vt] $name]
  foreach {pin net} $nets {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_en
  incr swapped
}
puts "scan flops: $swapped"

set stage 3_scan
source flow/report.tcl
