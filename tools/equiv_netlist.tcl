# ============================================================================
# equiv_netlist.tcl : netlist of a stage database for equivalence
# ============================================================================
# Run by equiv.sh in laypnr, with the database in EQUIV_DATABASE and the
# netlist to write in EQUIV_NETLIST.

set stage_input $::env(EQUIV_DATABASE)
source flow/load.tcl

write_verilog -remove_cells $::env(PHYSICAL_CELLS) $::env(EQUIV_NETLIST)
