# ============================================================================
# late_setup_repair.tcl : laypnr setup repair of the failing paths only
# ============================================================================
# Sourced by flow/repair.tcl once SLVT cells are free. A plain repair_timing
# sizes all cells together and trades area for SLVT, which gave a quarter of
# the slice's cells SLVT. With -few_cells it changes the cells of the paths
# that still miss and nothing else.

repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -few_cells
