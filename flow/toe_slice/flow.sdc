# toe_slice flow constraints
source $::env(TOE_ROOT)/constraints/toe_slice_func.sdc

# Scan enable left free in the flow so that shift paths get hold repair too.
# The sign-off modes hold it by case analysis.
unset_case_analysis [get_ports scan_en]
