# ============================================================================
# electrical_repair.tcl : laypnr repair of slew, load and fanout
# ============================================================================
# Sourced by flow/repair.tcl. laypnr leaves a port under case analysis with
# all its loads unless -case_ports is given, and the scan enable is such a
# port in both modes.

repair_design -case_ports
