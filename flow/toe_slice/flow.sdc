# toe_slice flow constraints
source $::env(TOE_ROOT)/constraints/toe_slice_func.sdc

# Scan enable left free in the flow so that shift paths get hold repair too.
# The sign-off modes hold it by case analysis. It switches only in shift
# (10 ns), so it gets the whole functional cycle here: with the ports' budget
# its buffer tree to every SE pin set the top's worst path.
unset_case_analysis [get_ports scan_en]
set_input_delay {*}$outside -max 0 [get_ports scan_en]
set_input_delay {*}$outside -min -20 [get_ports scan_en]
