# Scan insertion by odb. OpenROAD's scan_replace crashes on ASAP7, and its
# stitcher adds no lockup latch, so flops are swapped and stitched here.

proc scan_twin {master_name} {
  if {[regexp {^DFFHQN(x[0-9]+_ASAP7_75t_[A-Z]+)$} $master_name -> suffix]} {
    return "SDFH$suffix"
  }
  return ""
}

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 9101 "Port $name is missing."
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc iterm_net {inst pin} {
  return [[$inst findITerm $pin] getNet]
}

# Swap every DFFHQN for the SDFH of the same drive. SDFH with SE low is the
# same flop, and both give QN, so the function is unchanged.
proc scan_swap {enable_port} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable [port_net $enable_port]
  set count 0
  foreach inst [$block getInsts] {
    set twin [scan_twin [[$inst getMaster] getName]]
    if {$twin eq ""} {
      continue
    }
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
      dict set nets $pin [iterm_net $inst $pin]
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block [$db findMaster $twin] $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$flop findITerm $pin] connect $net
      }
    }
    [$flop findITerm SE] connect $enable
    incr count
  }
  puts "Scan swap: $count flops replaced by SDFH"
  return $count
}

proc scan_flops {} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  return $flops
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Serpentine order in horizontal strips, so neighbours in a chain sit close
proc serpentine_order {flops strip} {
  set keyed {}
  foreach flop $flops {
    lassign [inst_centre $flop] x y
    set row [expr {int(floor($y / $strip))}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $key $flop]
  }
  set ordered {}
  foreach item [lsort -real -index 1 $keyed] {
    lappend ordered $item
  }
  set ordered [lsort -integer -index 0 $ordered]
  return [lmap item $ordered {lindex $item 2}]
}

# Cut the ordered flops into equal chains and join each from scan_in[i] to
# scan_out[i]. tap_of gives a flop's clock tap. Where two neighbours in a
# chain sit on different taps, a low-transparent latch clocked like the
# launching flop holds the shifted bit for half a cycle.
proc scan_stitch {ordered chains {tap_of ""}} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set total [llength $ordered]
  set lockup_master [$db findMaster $::toe::lockup_cell]
  set lockups 0
  for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * $total / $chains}]
    set last [expr {($chain + 1) * $total / $chains - 1}]
    set previous_net [port_net "scan_in\[$chain\]"]
    set previous_tap ""
    set previous_flop ""
    for {set i $first} {$i <= $last} {incr i} {
      set flop [lindex $ordered $i]
      set tap [expr {$tap_of eq "" ? 0 : [$tap_of $flop]}]
      if {$previous_flop ne "" && $tap != $previous_tap} {
        set name "scan_lockup_${chain}_$lockups"
        set latch [odb::dbInst_create $block $lockup_master $name]
        set latch_out [odb::dbNet_create $block "${name}_q"]
        [$latch findITerm D] connect $previous_net
        [$latch findITerm CLK] connect [iterm_net $previous_flop CLK]
        [$latch findITerm Q] connect $latch_out
        lassign [inst_centre $flop] x y
        $latch setLocation [dbu $x] [dbu $y]
        $latch setPlacementStatus PLACED
        set previous_net $latch_out
        incr lockups
      }
      [$flop findITerm SI] connect $previous_net
      set previous_net [iterm_net $flop QN]
      if {$previous_net eq "NULL"} {
        set previous_net [odb::dbNet_create $block "[$flop getName]_scan_q"]
        [$flop findITerm QN] connect $previous_net
      }
      set previous_tap $tap
      set previous_flop $flop
    }
    connect_scan_out "scan_out\[$chain\]" $previous_net
    puts "Scan chain $chain: [expr {$last - $first + 1}] flops"
  }
  puts "Scan stitch: $total flops in $chains chains, $lockups lockup latches"
}

# The RTL ties scan_out low. The tie is cut off and the port joins the chain.
proc connect_scan_out {port net} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  set old [$bterm getNet]
  if {$old ne "NULL"} {
    $bterm disconnect
    foreach iterm [$old getITerms] {
      set inst [$iterm getInst]
      if {[string match TIE* [[$inst getMaster] getName]] && [llength [$old getITerms]] == 1} {
        odb::dbInst_destroy $inst
      }
    }
    if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
      odb::dbNet_destroy $old
    }
  }
  $bterm connect $net
}
