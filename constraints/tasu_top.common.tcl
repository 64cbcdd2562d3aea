# ============================================================================
# tasu_top.common.tcl : top constraints of every grade and mode
# ============================================================================
# Sourced by constraints/tasu_top*.{func,shift}.sdc, which set:
#   period  clock period of the mode in ps
#   mode    func or shift
# The port budgets outside the unit are those of the limits and do not change
# with the grade (specification, sections 11.3 and 14).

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
# The scan enable is held by case analysis in each mode, on a line of its own
# for each, so that the sign-off counts one exception a mode.
if {$mode eq "shift"} {
  # The chains shift: the scan enable is held at 1.
  set_case_analysis 1 [get_ports scan_en]
} else {
  # Scan shift is off in functional mode: the scan enable is held at 0.
  set_case_analysis 0 [get_ports scan_en]
}

# ----------------------------------------------------------------------------
# Port drivers and loads
# ----------------------------------------------------------------------------
# Timing views are written with ideal drivers, because write_timing_model
# counts a driving cell into every arc of the view.
if {![info exists ::ideal_port_drivers]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R [all_inputs]
}
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# ----------------------------------------------------------------------------
# Ports while the chains shift
# ----------------------------------------------------------------------------
# Every port has 3 ns outside the unit while the chains shift.
if {$mode eq "shift"} {
  set_input_delay  {*}$outside -max 3000 [all_inputs -no_clocks]
  set_output_delay {*}$outside -max 3000 [all_outputs]
} else {
  # Fragment interface
  set_input_delay  {*}$outside -max 320 [get_ports {frag_valid frag_cfg frag_last frag_quad[*] frag_cov[*] frag_tag[*] frag_depth[*]}]
  set_output_delay {*}$outside -max 320 [get_ports {frag_ready frag_pass_valid frag_pass_again}]

  # Shaded return interface
  set_input_delay  {*}$outside -max 360 [get_ports {shd_valid shd_tile shd_quad[*] shd_mask[*] shd_rgba[*]}]
  set_output_delay {*}$outside -max 360 [get_ports shd_credit]

  # Tag interface
  set_input_delay  {*}$outside -max 320 [get_ports tag_credit]
  set_output_delay {*}$outside -max 320 [get_ports {tag_valid tag_tile tag_last tag_quad[*] tag_mask[*] tag_id[*]}]

  # Drain interface
  set_output_delay {*}$outside -max 290 [get_ports {drn_valid drn_last drn_pixel[*] drn_rgba[*]}]

  # Reset and scan
  set_input_delay  {*}$outside -max 320 [get_ports {rst_n scan_en scan_in[*]}]
  set_output_delay {*}$outside -max 320 [get_ports {scan_out[*]}]
}

# ----------------------------------------------------------------------------
# Hold
# ----------------------------------------------------------------------------
set_input_delay  {*}$outside -min 0 [all_inputs -no_clocks]
set_output_delay {*}$outside -min 0 [all_outputs]
