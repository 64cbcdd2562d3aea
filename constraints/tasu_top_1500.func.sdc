# ============================================================================
# tasu_top_1500.func.sdc : top constraints of the 1.50 GHz grade, functional mode
# ============================================================================
# Grade of 1.50 GHz (specification, section 14), with the port budgets of 1.40 GHz.

set period 666
set mode   func

source [file join [file dirname [info script]] tasu_top.common.tcl]
