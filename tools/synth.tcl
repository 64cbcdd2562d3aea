# ============================================================================
# synth.tcl : gatesyn synthesis of one level
# ============================================================================
# Run from the Makefile, which exports the inputs named below.

set_thread_count $env(THREADS)

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
# The standard cells come first because the first library sets the units.
foreach lib $env(SYNTH_LIB_FILES) {
  read_liberty $lib
}
foreach lib $env(BLOCK_LIB_FILES) {
  read_liberty $lib
}
set_dont_use $env(DONT_USE_CELLS)

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
read_rtl -top $env(DESIGN_NAME) -ignore_assertions {*}$env(RTL_FILES)

# ----------------------------------------------------------------------------
# Registers
# ----------------------------------------------------------------------------
# Registers keep the names and the stored values of the RTL, also where they are
# constant or equal from reset on, so that the register-by-register checks of
# the netlist pair every one of them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs rst_n

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
read_sdc -read_dir /opt/signoff $env(SDC_FILE)

# The port delays count from the mean clock arrival at the registers, so the
# clock is ideal here. Without a latency gatesyn would count them from the
# clock's source and charge every output with the depth of its tree estimate.
set_clock_latency 0 [get_clocks core_clk]

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------
set out $env(LEVEL_DIR)
file delete -force $out/stages
synthesize -effort $env(SYNTH_EFFORT) -stages $out/stages

write_netlist $out/1_synth.v
write_register_record $out/1_synth.registers.tsv

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
report_results > $out/reports/1_synth.results.rpt
report_cell_usage -flat > $out/reports/1_synth.cells.rpt
report_estimate -path_count 4 > $out/reports/1_synth.estimate.rpt
report_checks -path_count 20 > $out/reports/1_synth.paths.rpt
report_self_check > $out/reports/1_synth.check.rpt
