# toe_slice, func mode (ps, fF)
source /opt/signoff/sdc.tcl

# Grade: 850 (release 1.0) or 950, given by the flow and by sign-off
set grade [expr {[info exists ::env(TOE_GRADE)] ? $::env(TOE_GRADE) : 850}]
if {![dict exists {850 1176 950 1052} $grade]} {
  error "TOE_GRADE is 850 or 950, not $grade"
}
set period [dict get {850 1176 950 1052} $grade]

# core_clk
create_clock -name core_clk -period $period [get_ports core_clk]
set_clock_uncertainty -setup 35 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks core_clk]
}

# Scan is held off in func so that shift paths do not set the functional budget.
set_case_analysis 0 [get_ports scan_en]
# Test mode takes the reset from the pin; it is held off outside the test modes.
set_case_analysis 0 [get_ports scan_mode]

# OCV derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAMs have only a typical view, so they take 10% each way.
foreach name {fakeregfile_128x64 fakeram7_64x28} {
  set cells [get_lib_cells -quiet */$name]
  if {[llength $cells]} {
    set_timing_derate -early 0.90 -cell_delay $cells
    set_timing_derate -late 1.10 -cell_delay $cells
  }
}

# Port environment
set_load 2 [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports -filter "direction == input" *]

# Port budgets
# Every slice port is registered on both sides. At 850 MHz the top side gets
# 700 ps of the 1176 ps period from its register through the band to the slice
# pin, so the slice keeps 476 ps less uncertainty from pin to port register.
# The 950 MHz grade takes its 124 ps cut on the top side of the inputs (576 ps),
# so the slice keeps the same 441 ps. Outputs leave registers and keep 700 ps.
# The minimum delays are -20 ps, so the slice itself pads the cross-tap OCV
# (about 20 ps at FF), and the 8 ps uncertainty comes from the clock above.
set input_outside [dict get {850 700 950 576} $grade]
set outside [at_mean_arrival core_clk]
set data_inputs [get_ports -filter "direction == input && name != core_clk && name !~ scan_*" *]
set data_outputs [get_ports -filter "direction == output && name !~ scan_out*" *]
set_input_delay {*}$outside -max $input_outside $data_inputs
set_input_delay {*}$outside -min -20 $data_inputs
set_output_delay {*}$outside -max 700 $data_outputs
set_output_delay {*}$outside -min -20 $data_outputs
set_input_delay {*}$outside -max 700 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min -20 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 700 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min -20 [get_ports {scan_out[*]}]
