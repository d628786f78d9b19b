# Timing round on the routed database, with wires extracted from it

# Wires of every net that touches a new or moved instance are taken off, so
# that the incremental global route and the detailed router route them again.
proc eco_moved_nets {before} {
  set nets {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [$inst getLocation]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets [$net getName] $net
      }
    }
  }
  return [dict values $nets]
}

# Returns 1 if it repaired and routed again, 0 if the extracted wires showed
# nothing to repair.
proc eco_round {round route_args} {
  set block [ord::get_db_block]
  set spef $::env(RESULTS_DIR)/5_2_route_eco$round.spef
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef

  # Nets that the repair adds or splits get placement estimates, every other
  # net keeps its extracted wires. Without the estimates a new net counts as
  # no wire at all: in slice r6 one 57 um buffer net came out 64 ps over the
  # slew limit and its paths 27 ps short.
  estimate_parasitics -placement
  read_spef $spef

  # The route stage gets neither the flow's cell list nor its slack margins,
  # and in slice r6 the round took RVT cells.
  set_dont_use $::env(DONT_USE_CELLS)

  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [$inst getLocation]
  }
  set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
  set hold [expr {[sta::worst_slack_cmd min] * 1e12}]
  puts [format "ECO round %d: setup %.2f ps, hold %.2f ps on extracted wires" $round $setup $hold]
  if {$setup >= 0 && $hold >= 0} {
    # extract_parasitics drops the router's patches. In top route 3 the second
    # round found nothing to repair, and sign-off read 16,458 Min_Area markers
    # on M2 in the database it left, so the router runs once more.
    detailed_route {*}$route_args
    return 0
  }
  # At the 950 MHz grade every repair in this round crashed the detailed
  # router's pin access (signal 11 in FlexPA), with or without Vt swaps (grade
  # slice route 1, tries 2 to 4). The grade closes on the global route instead,
  # and a shortfall here goes unrepaired to sign-off, which judges it, rather
  # than into a repair that ends the flow.
  if {$::env(TOE_GRADE) eq "950"} {
    puts "ECO round $round: no repair at the 950 MHz grade, the shortfall goes to sign-off"
    detailed_route {*}$route_args
    return 0
  }

  global_route -start_incremental
  # Slew and load first: the router's wires are longer than the placement's estimate
  repair_design_helper
  # SLVT stays barred here (the grade does not reach this point, see above).
  repair_timing_helper -setup_margin $::toe::eco_margin -hold_margin $::toe::eco_margin
  detailed_placement
  set nets [eco_moved_nets $before]
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  puts "ECO: [llength $nets] nets routed again"
  if {[llength $nets]} {
    detailed_route {*}$route_args
  }
  return 1
}

# Input buffers at their pins
# Placement pulls an input port's buffer to its loads, so a port whose loads sit
# across the block drives the whole wire through the port's own driver. In
# repairs 1 the epoch links' buffers stood 73 um from their east pins, and the
# port wire of eph_in[3] alone took 46 ps of the link gate's enable path, 9.9 ps
# short at sign-off, which no sizing in the rounds above repaired. Each buffer
# goes to the core edge beside its pin at the size of the strongest of them,
# then the placement is legalised and the moved nets are routed again.
proc eco_port_buffers {route_args patterns} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [$inst getLocation]
  }
  global_route -start_incremental
  set moved 0
  set buffers {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![llength [lmap pattern $patterns {expr {[string match $pattern $name] ? 1 : [continue]}}]]} {
      continue
    }
    set loads [lmap iterm [[$bterm getNet] getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {![llength $loads]} {
      continue
    }
    set buffer [[lindex $loads 0] getInst]
    if {[llength $loads] != 1 || ![string match BUF* [[$buffer getMaster] getName]]} {
      utl::error FLW 9231 "Port $name drives [llength $loads] pins, expected its input buffer alone."
    }
    # The buffer now drives the wire that the port drove, so it takes the size of the strongest one there.
    replace_cell [$buffer getName] BUFx12f_ASAP7_75t_L
    set pin [[lindex [$bterm getBPins] 0] getBBox]
    set width [[$buffer getMaster] getWidth]
    set height [[$buffer getMaster] getHeight]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2 - $width / 2}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2 - $height / 2}]
    set x [tcl::mathfunc::max [$core xMin] [tcl::mathfunc::min $x [expr {[$core xMax] - $width}]]]
    set y [tcl::mathfunc::max [$core yMin] [tcl::mathfunc::min $y [expr {[$core yMax] - $height}]]]
    $buffer setLocation $x $y
    dict set buffers [$buffer getName] 1
    incr moved
  }

  # Every other cell stays where it is: a neighbour that the legaliser moved
  # lost its pin access in the router (DRT-1231 on a flop's SI pin).
  set held {}
  foreach inst [$block getInsts] {
    if {![dict exists $buffers [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus FIRM
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  set nets [eco_moved_nets $before]
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  puts "Port buffers: $moved moved to their pins, [llength $nets] nets routed again"
  # No extraction after this route: it drops the router's patches, and a route
  # in a session of its own on the database that it left crashed the router
  # (checkConnectivity on scan_out[0]). Sign-off judges the result.
  detailed_route {*}$route_args
}

# Up to three rounds, each on the wires that the one before routed. In slice r8
# two rounds left one endpoint 2.5 ps short (slice sign-off 3).
proc eco_rounds {route_args} {
  foreach round {1 2 3} {
    if {![eco_round $round $route_args]} {
      return
    }
  }
}

# Repair after the tree, both grades
# The 950 MHz grade repairs setup with the SLVT twins allowed and with margin
# ps of slack for the wires, then hold with SLVT barred again, because a faster
# cell only takes hold slack away. SLVT cells whose pins keep the margin as LVT
# then go back to LVT to recover leakage.
proc repair_timing_grade {margin} {
  if {$::env(TOE_GRADE) ne "950"} {
    repair_timing_helper
    return
  }
  set slvt [get_lib_cells *_ASAP7_75t_SL]
  set barred [lsearch -all -inline -not -exact $::env(DONT_USE_CELLS) *_ASAP7_75t_SL]
  unset_dont_use $slvt
  set_dont_use $barred
  repair_timing_helper -setup -setup_margin $margin
  set_dont_use $slvt
  repair_timing_helper -hold
  slvt_recover $margin
}

# Worst setup slack at an instance's pins, in the library's unit (ps)
proc instance_setup_slack {inst} {
  set worst 1e6
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
      set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
      set slack [get_property $pin slack_max]
      if {$slack ne "" && $slack < $worst} {
        set worst $slack
      }
    }
  }
  return $worst
}

# Each SLVT cell with more than margin_ps of setup slack is tried as its LVT
# twin, most slack first, and kept as LVT while its pins keep the margin.
proc slvt_recover {margin_ps} {
  puts [format "SLVT recovery from setup %.2f ps" [expr {[sta::worst_slack_cmd max] * 1e12}]]
  set candidates {}
  set total 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(.*)_ASAP7_75t_SL$} $master -> base]} {
      continue
    }
    incr total
    set slack [instance_setup_slack $inst]
    if {$slack > $margin_ps} {
      lappend candidates [list $inst $slack ${base}_ASAP7_75t_L $master]
    }
  }
  set restored 0
  foreach candidate [lsort -real -decreasing -index 1 $candidates] {
    lassign $candidate inst slack twin master
    replace_cell [$inst getName] $twin
    if {[instance_setup_slack $inst] < $margin_ps} {
      replace_cell [$inst getName] $master
    } else {
      incr restored
    }
  }
  puts [format "SLVT recovery: %d of %d SLVT cells back to LVT, %d left, setup %.2f ps" $restored $total \
    [expr {$total - $restored}] [expr {[sta::worst_slack_cmd max] * 1e12}]]
}
