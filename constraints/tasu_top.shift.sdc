# ============================================================================
# tasu_top.shift.sdc : top constraints in scan shift mode
# ============================================================================
# Releases 1.0 and 1.1, scan shift at 100 MHz.

set period 10000
set mode   shift

source [file join [file dirname [info script]] tasu_top.common.tcl]
