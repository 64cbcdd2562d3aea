# ============================================================================
# tasu_slice.func.sdc : slice constraints in functional mode
# ============================================================================
# Releases 1.0 and 1.1 at 1.40 GHz. tasu_slice.common.tcl derives the budgets.

set period         714
set mode           func
set func_period    714
set hop_spare      30
set array_lead_min 40
set array_lead_max 90
set read_allowance 30

source [file join [file dirname [info script]] tasu_slice.common.tcl]
