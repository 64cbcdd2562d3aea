# ============================================================================
# scan_netlist.tcl : netlist of a placed level from its DEF
# ============================================================================
# Run in OpenROAD with NETLIST_LEFS, NETLIST_DEF and NETLIST_OUT set.

foreach lef $::env(NETLIST_LEFS) {
  read_lef $lef
}
read_def $::env(NETLIST_DEF)

write_verilog $::env(NETLIST_OUT)
