# ============================================================================
# tasu_top.func.sdc : top constraints in functional mode
# ============================================================================
# Releases 1.0 and 1.1 at 1.40 GHz.

set period 714
set mode   func

source [file join [file dirname [info script]] tasu_top.common.tcl]
