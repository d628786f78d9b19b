# toe_slice, constraints for the timing views (ps, fF)
# No driving cell here: write_timing_model counts the clock port's driver into
# every arc, and the top times the slice pins with its own drivers.
set grade [expr {[info exists ::env(TOE_GRADE)] ? $::env(TOE_GRADE) : 850}]
create_clock -name core_clk -period [dict get {850 1176 950 1052} $grade] [get_ports core_clk]
set_propagated_clock [get_clocks core_clk]
set_load 2 [all_outputs]
