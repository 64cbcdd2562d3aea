# ============================================================================
# tasu_slice_1500.shift.sdc : slice constraints of the 1.50 GHz grade, scan shift mode
# ============================================================================
# Grade of 1.50 GHz, scan shift at 100 MHz with the grade's budgets.

set period         10000
set mode           shift
set func_period    666
set hop_spare      0
set array_lead_min 70
set array_lead_max 85
set read_allowance 15

source [file join [file dirname [info script]] tasu_slice.common.tcl]
