# ============================================================================
# pdn.tcl : supply nets and power grid
# ============================================================================

set stage_input $::env(LEVEL_DIR)/3_scan.odb
source flow/load.tcl

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Grid
# ----------------------------------------------------------------------------
# A level with blocks and arrays builds its grid in a script of its own. The
# others get M1 and M2 rails and M5 and M6 straps, and the M6 straps are the
# block's supply pins, which the top joins from M7.
if {[info exists ::env(PDN_GRID_SCRIPT)]} {
  source $::env(PDN_GRID_SCRIPT)
} else {
  define_pdn_grid -name core -voltage_domains CORE -pins M6

  add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
  add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

  lassign $::env(PDN_M5_STRAPS) width spacing pitch offset
  add_pdn_stripe -grid core -layer M5 -width $width -spacing $spacing -pitch $pitch -offset $offset
  lassign $::env(PDN_M6_STRAPS) width spacing pitch offset
  add_pdn_stripe -grid core -layer M6 -width $width -spacing $spacing -pitch $pitch -offset $offset

  add_pdn_connect -grid core -layers {M1 M2}
  add_pdn_connect -grid core -layers {M2 M5}
  add_pdn_connect -grid core -layers {M5 M6}

  pdngen
}

check_power_grid -net VDD
check_power_grid -net VSS

set stage 4_pdn
source flow/report.tcl
