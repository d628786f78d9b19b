# Setup repair with SLVT on the global route's wires, 950 MHz grade only
#
# The timing rounds after detailed routing crashed the router's pin access
# whenever they changed cells at the grade (grade slice route 1, tries 2 to 4),
# so the grade closes setup and hold here instead, with room for what detailed
# routing takes from the global route's estimate (the margins in setup.tcl).
if {$::env(TOE_GRADE) eq "950"} {
  source $::env(TOE_ROOT)/flow/$::env(TOE_LEVEL)/setup.tcl
  estimate_parasitics -global_routing
  set slvt [get_lib_cells *_ASAP7_75t_SL]
  set barred [lsearch -all -inline -not -exact $::env(DONT_USE_CELLS) *_ASAP7_75t_SL]

  global_route -start_incremental
  unset_dont_use $slvt
  set_dont_use $barred
  repair_timing_helper -setup -setup_margin $::toe::slvt_route_margin
  set_dont_use $slvt
  repair_timing_helper -hold -hold_margin $::toe::grade_hold_margin
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
  puts [format "Grade repair on the global route: setup %.2f ps, hold %.2f ps" \
    [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]
}
