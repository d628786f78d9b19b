# Last setup and hold round on the routed top, run by the flow after detailed
# routing. Hold repair before routing works on estimated wires.
source $::env(TOE_ROOT)/flow/toe_top/setup.tcl
source $::env(TOE_ROOT)/flow/toe_top/root_route.tcl

# Every detailed route of this stage takes the root net's guides drawn again
# first (flow/toe_top/root_route.tcl)
rename detailed_route toe_detailed_route
proc detailed_route {args} {
  toe_root_guides
  toe_detailed_route {*}$args
}

eco_rounds $::all_args

# Leaf balance
# The eight leaves are alike by construction, but the router finds its own way
# for the root net's two halves. In top route 3 the west half ran 28 um
# around a crowded stretch of M6, and its four taps came 11 ps after the
# east's. The RVT twin of a leaf buffer has the same layout and some ps more
# delay, so the leaf buffers of early taps change flavour, with no new wires.
proc tap_arrival {leaf} {
  foreach iterm [[[$leaf findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      return [get_property $pin arrival_max_rise]
    }
  }
  error "[$leaf getName] drives no tap"
}

proc tap_spread {arrivals} {
  return [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
}

set block [ord::get_db_block]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_2_route_leaves.spef
read_spef $::env(RESULTS_DIR)/5_2_route_leaves.spef
puts [format "Leaf balance: setup %.2f ps, hold %.2f ps on extracted wires" \
  [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]
set leaves [lsort -command compare_inst_names [lmap inst [$block getInsts] {
  expr {[regexp {^clk_leaf_[a-z]+_[0-9]_buf$} [$inst getName]] ? $inst : [continue]}
}]]
if {[llength $leaves] != 8} {
  utl::error FLW 9221 "Found [llength $leaves] leaf buffers, expected 8."
}

# Delay that each leaf's twin adds at its own tap
set arrivals {}
set extra {}
foreach leaf $leaves {
  set fast [[$leaf getMaster] getName]
  set slow [regsub {_L$} $fast _R]
  set before [tap_arrival $leaf]
  replace_cell [$leaf getName] $slow
  lappend extra [expr {[tap_arrival $leaf] - $before}]
  replace_cell [$leaf getName] $fast
  lappend arrivals $before
}

# Every choice of twins, the one with the least spread
set best_spread [tap_spread $arrivals]
set best_choice 0
for {set choice 1} {$choice < 256} {incr choice} {
  set moved [lmap arrival $arrivals delay $extra bit {0 1 2 3 4 5 6 7} {
    expr {$arrival + (($choice >> $bit) & 1) * $delay}
  }]
  if {[tap_spread $moved] < $best_spread - 0.05} {
    set best_spread [tap_spread $moved]
    set best_choice $choice
  }
}
foreach leaf $leaves arrival $arrivals delay $extra bit {0 1 2 3 4 5 6 7} {
  set twin [expr {($best_choice >> $bit) & 1}]
  if {$twin} {
    replace_cell [$leaf getName] [regsub {_L$} [[$leaf getMaster] getName] _R]
  }
  puts [format "Leaf %-22s tap at %6.1f ps, twin adds %4.1f ps%s" [$leaf getName] $arrival $delay \
    [expr {$twin ? ", swapped" : ""}]]
}
puts [format "Tap spread at the slow corner: %.1f ps before, %.1f ps after (%.1f ps expected)" \
  [tap_spread $arrivals] [tap_spread [lmap leaf $leaves {tap_arrival $leaf}]] $best_spread]
detailed_route {*}$::all_args
