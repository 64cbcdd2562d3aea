# ============================================================================
# tasu_slice.shift.sdc : slice constraints in scan shift mode
# ============================================================================
# Releases 1.0 and 1.1, scan shift at 100 MHz with the budgets of 1.40 GHz.

set period         10000
set mode           shift
set func_period    714
set hop_spare      30
set array_lead_min 40
set array_lead_max 90
set read_allowance 30

source [file join [file dirname [info script]] tasu_slice.common.tcl]
