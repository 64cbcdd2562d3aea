# ============================================================================
# tasu_top_1500.shift.sdc : top constraints of the 1.50 GHz grade, scan shift mode
# ============================================================================
# Grade of 1.50 GHz, scan shift at 100 MHz as in the releases at 1.40 GHz.

set period 10000
set mode   shift

source [file join [file dirname [info script]] tasu_top.common.tcl]
