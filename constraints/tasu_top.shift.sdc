# ============================================================================
# tasu_top.shift.sdc : top constraints in scan shift mode
# ============================================================================

set period 10000

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------
create_clock -name core_clk -period $period [get_ports clk]
set_clock_uncertainty -setup 21 [get_clocks core_clk]
set_clock_uncertainty -hold   8 [get_clocks core_clk]

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The arrays' slow and fast views are scaled from their typical view, so
# their delays keep 10% as an estimate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# The scan enable is held at 1 while the chains shift.
set_case_analysis 1 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Port drivers and loads
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------
# Every port has 3 ns outside the unit while the chains shift.
set_input_delay  {*}$outside -max 3000 [all_inputs -no_clocks]
set_output_delay {*}$outside -max 3000 [all_outputs]

set_input_delay  {*}$outside -min 0 [all_inputs -no_clocks]
set_output_delay {*}$outside -min 0 [all_outputs]
