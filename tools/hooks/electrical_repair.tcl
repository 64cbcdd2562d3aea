# ============================================================================
# electrical_repair.tcl : laypnr repair of slew, load and fanout
# ============================================================================
# Sourced by flow/repair.tcl, and at the top also on the global routes.
# laypnr leaves a port under case analysis with all its loads unless
# -case_ports is given, and the scan enable is such a port in both modes. A
# level may keep a share of each slew limit in hand (SLEW_MARGIN, percent).

if {[info exists ::env(SLEW_MARGIN)]} {
  repair_design -case_ports -slew_margin $::env(SLEW_MARGIN)
} else {
  repair_design -case_ports
}
