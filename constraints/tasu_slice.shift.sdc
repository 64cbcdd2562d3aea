# ============================================================================
# tasu_slice.shift.sdc : slice constraints in scan shift mode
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

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# The scan enable is held at 1 while the chains shift.
set_case_analysis 1 [get_ports scan_en]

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
# The port delay is the rest of the period. The slice keeps its functional
# budgets while the chains shift, and the neighbours and the top take the rest
# of the longer period.
#
# The hop registers sit in a column at the west edge. The side of a hop that
# crosses the slice gets 360 ps, the side that stays at the west edge 300 ps.
set crossing 360
set near     300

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
# The arrays stand beside the slice and are clocked 40 to 90 ps before its
# registers at SS. Read data leaves an array 384 ps after its clock (218 ps
# typical, scaled to SS and derated) and reaches the slice after 40 ps of wire
# in the top, at most 384 ps after the slice's edge, taken as 414 ps. Address,
# enable, mask and write data must reach the array 80 ps (setup at SS) before
# its clock, after up to 100 ps of buffered wire in the top, which is 270 ps
# before the slice's next edge, taken as 274 ps.
set array_read  300
set array_write 440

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
