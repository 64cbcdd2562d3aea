# ============================================================================
# routed_repair.tcl : laypnr repair of the routed block
# ============================================================================
# Sourced by flow/eco.tcl when the extracted block misses setup, hold or an
# electrical limit. laypnr sizes and buffers on extracted wires, routes the
# touched nets again and keeps a round only if it gains.

repair_routed_timing \
  -setup_margin 0 \
  -hold_margin $::env(HOLD_MARGIN) \
  -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules]
