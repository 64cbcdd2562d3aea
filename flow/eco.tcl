# ============================================================================
# eco.tcl : repairs on the routed block, fill and hand-off files
# ============================================================================

set stage_input $::env(LEVEL_DIR)/10_droute.odb
set fast_corner 1
set ::clock_tree_built 1
source flow/load.tcl

set level_dir $::env(LEVEL_DIR)
set rules     $::env(PLATFORM_DIR)/rcx_patterns.rules

# ----------------------------------------------------------------------------
# Extracted timing
# ----------------------------------------------------------------------------
# The port budgets count from the mean clock arrival on extracted wires, so
# the constraints are read again once the parasitics are in.
extract_parasitics -ext_model_file $rules
write_spef $level_dir/11_eco.spef
read_spef $level_dir/11_eco.spef
read_sdc $::env(SDC_FILE)

# ----------------------------------------------------------------------------
# Routed repair
# ----------------------------------------------------------------------------
# Only a block that misses setup, hold or an electrical limit is changed.
set misses [expr {[sta::worst_slack -max] < 0 || [sta::worst_slack -min] < 0
                  || [sta::max_slew_violation_count] || [sta::max_capacitance_violation_count]
                  || [sta::max_fanout_violation_count]}]
if {$misses} {
  unset_dont_use $::env(HOLD_CELLS)
  source $::env(ROUTED_REPAIR_TCL)
  set_dont_use $::env(HOLD_CELLS)
  extract_parasitics -ext_model_file $rules
  write_spef $level_dir/11_eco.spef
  read_spef $level_dir/11_eco.spef
  read_sdc $::env(SDC_FILE)
}

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
# Plain fillers only, because decaps placed after routing can break spacing
# to the wires.
filler_placement $::env(FILL_CELLS)
check_placement -verbose

set stage 11_eco
source flow/report.tcl

report_check_types -max_slew -max_capacitance -max_fanout > $reports/11_eco.electrical.rpt

# ----------------------------------------------------------------------------
# Hand-off
# ----------------------------------------------------------------------------
write_db      $level_dir/final.odb
write_def     $level_dir/final.def
write_verilog -remove_cells $::env(PHYSICAL_CELLS) $level_dir/final.v
file copy -force $level_dir/11_eco.spef $level_dir/final.spef
