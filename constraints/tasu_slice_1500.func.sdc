# ============================================================================
# tasu_slice_1500.func.sdc : slice constraints of the 1.50 GHz grade, functional mode
# ============================================================================
# Grade of 1.50 GHz (specification, section 14): no spare on the hop, the lead
# window narrowed to 70 to 85 ps and the read allowance to 15 ps.

set period         666
set mode           func
set func_period    666
set hop_spare      0
set array_lead_min 70
set array_lead_max 85
set read_allowance 15

source [file join [file dirname [info script]] tasu_slice.common.tcl]
