# toe_top, func mode (ps, fF)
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

# Ingress and egress
set outside [at_mean_arrival core_clk]
set ingress [get_ports {ig?_valid ig?_data* eg?_crd_valid eg?_crd_class*}]
set egress [get_ports {eg?_valid eg?_data* eg?_crd_ready ig?_ready}]
set_input_delay {*}$outside -max [expr {0.45 * $period}] $ingress
set_input_delay {*}$outside -min 0 $ingress
set_output_delay {*}$outside -max [expr {0.50 * $period}] $egress
set_output_delay {*}$outside -min 0 $egress

# Reset
# core_rst_n is asynchronous and may be released at any edge. In this mode only the synchroniser's two flops
# take it, and the second stage settles a release that the first one catches late, so the pin has no removal
# check. The bound keeps it within the share of the period that it had as a timed input.
set_max_delay -ignore_clock_latency [expr {0.55 * $period}] -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]

# Scan
set_input_delay {*}$outside -max [expr {0.45 * $period}] [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max [expr {0.50 * $period}] [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
