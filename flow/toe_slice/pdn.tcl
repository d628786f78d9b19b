# toe_slice power grid: M1 and M2 rails, M5 straps, supply pins on M5 for the top's via stacks
source $::env(TOE_ROOT)/flow/toe_slice/setup.tcl

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cells
define_pdn_grid -name core -voltage_domains CORE -pins M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.2
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# SRAMs: their M4 rails meet the M5 straps that cross them
define_pdn_grid -name sram -voltage_domains CORE -macro \
  -cells [list $::toe::queue_sram $::toe::rule_sram] -orient {R0 MX MY R180}
add_pdn_connect -grid sram -layers {M4 M5}
