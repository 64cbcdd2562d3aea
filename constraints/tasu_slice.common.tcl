# ============================================================================
# tasu_slice.common.tcl : slice constraints of every grade and mode
# ============================================================================
# Sourced by constraints/tasu_slice*.{func,shift}.sdc, which set:
#   period           clock period of the mode in ps
#   mode             func or shift
#   func_period      functional period of the grade in ps, from which every
#                    budget below is derived (the slice keeps its functional
#                    budgets while the chains shift)
#   hop_spare        ps of the chain hop left unassigned
#   array_lead_min   least lead of the array clocks over the slice's
#   array_lead_max   registers at SS, in ps
#   read_allowance   ps kept in hand on array read data
# The derivation is that of the specification (sections 11.4 and 14).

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
# Chain hops
# ----------------------------------------------------------------------------
# Each budget below is the time inside the slice, from the mean clock arrival
# to the pin or from the pin to the register's clock, uncertainty included.
# The port delay is the rest of the period; in shift mode the neighbours and
# the top take the rest of the longer period.
#
# The hop registers sit in a column at the west edge. The side of a hop that
# crosses the slice (west column to an east pin, or an east pin to the west
# column) and the side that stays at the west edge, which also feeds the clock
# gate of each hop register group from the valid bit, share what the period
# and the setup uncertainty (21 ps) leave after the 4 um channel (5 ps), the
# skew between neighbours (40 ps) and the spare, 6 to 5. Both slices take the
# uncertainty off their own share. At 714 ps with 30 ps spare that is 360
# and 300 ps; at 666 ps with none, 350 and 292 ps.
set hop_total [expr {$func_period + 21 - 5 - 40 - $hop_spare}]
set crossing  [expr {$hop_total * 6 / 11}]
set near      [expr {$hop_total - $crossing}]

set_input_delay  {*}$outside -max [expr {$period - $near}]     [get_ports {frag_in_word[*]}]
set_input_delay  {*}$outside -max [expr {$period - $near}]     [get_ports {shd_in_word[*]}]
set_input_delay  {*}$outside -max [expr {$period - $near}]     [get_ports {drn_in_word[*]}]
set_input_delay  {*}$outside -max [expr {$period - $crossing}] [get_ports {tag_in_word[*]}]

set_output_delay {*}$outside -max [expr {$period - $crossing}] [get_ports {frag_out_word[*]}]
set_output_delay {*}$outside -max [expr {$period - $crossing}] [get_ports {shd_out_word[*]}]
set_output_delay {*}$outside -max [expr {$period - $crossing}] [get_ports {drn_out_word[*]}]
set_output_delay {*}$outside -max [expr {$period - $near}]     [get_ports {tag_out_word[*]}]

# ----------------------------------------------------------------------------
# Array ports
# ----------------------------------------------------------------------------
# The arrays stand beside the slice and are clocked array_lead_min to
# array_lead_max ps before its registers at SS. Read data leaves an array
# 384 ps after its clock (218 ps typical, scaled to SS and derated) and
# reaches the slice after 40 ps of wire in the top, so at most
# 424 - array_lead_min ps after the slice's edge, taken with the read
# allowance. Address, enable, mask and write data must reach the array 80 ps
# (setup at SS) before its clock, after up to 100 ps of buffered wire in the
# top, so 180 + array_lead_max ps before the slice's next edge, taken with
# 4 ps more. The slice gets the rest of the functional period: 300 and 440 ps
# at 714 ps with a lead of 40 to 90 ps and 30 ps allowance, 297 and 397 ps at
# 666 ps with a lead of 70 to 85 ps and 15 ps allowance.
set array_read  [expr {$func_period - (424 - $array_lead_min + $read_allowance)}]
set array_write [expr {$func_period - (180 + $array_lead_max + 4)}]

set array_inputs  [get_ports {kd0_rdata[*] kd1_rdata[*] kt_rdata[*] col0_rdata[*] col1_rdata[*]}]
set array_outputs [get_ports {kd0_ren kd0_raddr[*] kd0_wen kd0_waddr[*] kd0_wdata[*] kd0_wmask[*]
                              kd1_ren kd1_raddr[*] kd1_wen kd1_waddr[*] kd1_wdata[*] kd1_wmask[*]
                              kt_ren  kt_raddr[*]  kt_wen  kt_waddr[*]  kt_wdata[*]  kt_wmask[*]
                              col0_ren col0_raddr[*] col0_wen col0_waddr[*] col0_wdata[*]
                              col1_ren col1_raddr[*] col1_wen col1_waddr[*] col1_wdata[*]}]

set_input_delay  {*}$outside -max [expr {$period - $array_read}]  $array_inputs
set_output_delay {*}$outside -max [expr {$period - $array_write}] $array_outputs

# ----------------------------------------------------------------------------
# Reset, pass and scan ports
# ----------------------------------------------------------------------------
# These run between the slice and the top's own registers, which may stand at
# the far end of the row, so the top gets the larger share.
set control 260

set_input_delay  {*}$outside -max [expr {$period - $control}] [get_ports {rst_n scan_en scan_in[*]}]
set_output_delay {*}$outside -max [expr {$period - $control}] [get_ports {pass_found scan_out[*]}]

# ----------------------------------------------------------------------------
# Position strap
# ----------------------------------------------------------------------------
# The top ties slice_id to a constant with a tie cell beside the slice, so the
# slice's logic gets nearly the whole period from it.
set_input_delay  {*}$outside -max 50 [get_ports {slice_id[*]}]

# ----------------------------------------------------------------------------
# Hold
# ----------------------------------------------------------------------------
set_input_delay  {*}$outside -min 0 [all_inputs -no_clocks]
set_output_delay {*}$outside -min 0 [all_outputs]
