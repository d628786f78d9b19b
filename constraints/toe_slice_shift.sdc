# toe_slice, shift mode (ps, fF)
source /opt/signoff/sdc.tcl

set period [expr {[info exists ::env(PERIOD_PS)] ? $::env(PERIOD_PS) : 10000}]

# core_clk
create_clock -name core_clk -period $period [get_ports core_clk]
set_clock_uncertainty -setup 35 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks core_clk]
}

# Shift mode: the chains are enabled.
set_case_analysis 1 [get_ports scan_en]
# Test mode takes the reset from the pin during shift.
set_case_analysis 1 [get_ports scan_mode]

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
# Every slice port is registered on both sides. The top side gets 700 ps of the
# 1176 ps period from its register through the band to the slice pin, so the slice
# keeps 476 ps less uncertainty from pin to port register. The minimum delays are
# -20 ps, so the slice itself pads the cross-tap OCV (about 20 ps at FF), and the
# 8 ps uncertainty comes from the clock above.
set outside [at_mean_arrival core_clk]
set data_inputs [get_ports -filter "direction == input && name != core_clk && name !~ scan_*" *]
set data_outputs [get_ports -filter "direction == output && name !~ scan_out*" *]
set_input_delay {*}$outside -max 700 $data_inputs
set_input_delay {*}$outside -min -20 $data_inputs
set_output_delay {*}$outside -max 700 $data_outputs
set_output_delay {*}$outside -min -20 $data_outputs
set_input_delay {*}$outside -max 700 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min -20 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 700 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min -20 [get_ports {scan_out[*]}]
