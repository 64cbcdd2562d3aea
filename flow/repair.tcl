# ============================================================================
# repair.tcl : port buffers, electrical and setup repair
# ============================================================================

set stage_input $::env(LEVEL_DIR)/5_place.odb
source flow/load.tcl

set_dont_use *_ASAP7_75t_SL
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Ports and electrical limits
# ----------------------------------------------------------------------------
buffer_ports

# Every port that switches must keep a buffer, and setup repair removes
# buffers that it finds slow, so the port buffers are kept from the repairs.
foreach inst [$block getInsts] {
  if {[regexp {^(input|output)[0-9]+$} [$inst getName]]} {
    set_dont_touch [$inst getName]
  }
}

# The electrical repair also buffers the scan enable, which case analysis
# holds in both modes, and shares the tie cells out by place.
source $::env(ELECTRICAL_REPAIR_TCL)

# ----------------------------------------------------------------------------
# Setup
# ----------------------------------------------------------------------------
# All cells are sized in LVT and RVT first. SLVT then goes only to the cells
# of paths that still miss, which keeps it well under a quarter of the cells.
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)

# Freeing the SLVT cells frees the base list too, so that is set again.
unset_dont_use *_ASAP7_75t_SL
set_dont_use $::env(PNR_DONT_USE_CELLS)
source $::env(LATE_SETUP_REPAIR_TCL)

estimate_parasitics -placement

set stage 6_repair
source flow/report.tcl
