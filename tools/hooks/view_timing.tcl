# ============================================================================
# view_timing.tcl : laypnr timing mode for the timing views
# ============================================================================
# Sourced by flow/views.tcl before the view is written. laypnr times inputs
# of a gate that carry one signal (tied, or through buffers and inverters) as
# switching together, which OpenSTA and the sign-off do not. Turned off, the
# views match input-by-input timing of the routed block.

set_joint_inputs 0
