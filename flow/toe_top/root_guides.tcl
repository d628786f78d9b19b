# After the global route: the 950 MHz grade's repair, then the root net's
# guides (flow/toe_top/root_route.tcl)
source $::env(TOE_ROOT)/flow/hooks/grade_route_repair.tcl
source $::env(TOE_ROOT)/flow/toe_top/setup.tcl
source $::env(TOE_ROOT)/flow/toe_top/root_route.tcl
toe_root_guides
