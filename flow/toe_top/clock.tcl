# After the tree: port delays follow the built tree, so the constraints are read
# again before timing repair
source $::env(TOE_ROOT)/flow/toe_top/setup.tcl

proc sta_pin {iterm} {
  return [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc arrival {iterm} {
  return [get_property [sta_pin $iterm] arrival_max_rise]
}

# Register clock pins below a net, through the tree's buffers and the gates
# of the always-on branches. The tree builder's dummy loads are inverters with
# a free output, and count as none.
proc tree_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [string match *_sram_buf [$inst getName]]} {
      continue
    }
    if {[regexp {^(BUF|INV|CKINV|ICG)} [$master getName]]} {
      set output [[$inst findITerm [expr {[string match ICG* [$master getName]] ? "GCLK" : "Y"}]] getNet]
      if {$output ne "NULL"} {
        lappend sinks {*}[tree_sinks $output]
      }
    } else {
      lappend sinks $iterm
    }
  }
  return $sinks
}

proc mean_arrival {sinks} {
  set sum 0.0
  foreach iterm $sinks {
    set sum [expr {$sum + [arrival $iterm]}]
  }
  return [expr {$sum / [llength $sinks]}]
}

# Puts a delay buffer between a branch head and its tree. The SRAM clock
# driver stays on the head. The pad stands beside the head, except where the
# head drives registers only, with no tree below it: then the pad stands at
# their centroid, so that the wire from the tap's zone runs to a buffer input
# and no register hangs on it. In repairs 3 the egress always-on branch had
# one register 59 um from its tap, on the last of its eight pads.
proc pad_branch {head number} {
  set block [ord::get_db_block]
  set output [expr {[string match ICG* [[$head getMaster] getName]] ? "GCLK" : "Y"}]
  set net [[$head findITerm $output] getNet]
  set name "[$net getName]_pad$number"
  set pad [odb::dbInst_create $block [[ord::get_db] findMaster $::toe::pad_cell] ${name}_buf]
  set padded [odb::dbNet_create $block $name]
  $padded setSigType CLOCK
  set registers 1
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![string match *_sram_buf [[$iterm getInst] getName]]} {
      set master [[$iterm getInst] getMaster]
      if {[$master isBlock] || [regexp {^(BUF|INV|CKINV|ICG)} [$master getName]]} {
        set registers 0
      }
      set box [[$iterm getInst] getBBox]
      set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
      set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
      incr count
      $iterm disconnect
      $iterm connect $padded
    }
  }
  [$pad findITerm A] connect $net
  [$pad findITerm Y] connect $padded
  set box [$head getBBox]
  if {$registers && $count > 0} {
    set pad_box [$pad getBBox]
    $pad setLocation [expr {round($sum_x / $count - [$pad_box getDX] / 2.0)}] [expr {round($sum_y / $count - [$pad_box getDY] / 2.0)}]
    puts [format "Pad %s stands at the centroid of the %d registers of its branch" [$pad getName] $count]
  } else {
    $pad setLocation [$box xMin] [$box yMin]
  }
  $pad setPlacementStatus PLACED
}

set slice_clock $::env(SLICE_VIEWS)/toe_slice_clock.tcl
if {![file exists $slice_clock]} {
  utl::error FLW 9211 "$slice_clock is missing, so the top's trees cannot be padded to the slice's insertion delay."
}
source $slice_clock
set block [ord::get_db_block]

# Trunk and tap buffers stay where the tree put them
foreach inst [$block getInsts] {
  if {[regexp {^clk_(root|leaf_[a-z]+_[0-9]|tap_[a-z]+|[a-z]+_(always|groups))_buf$} [$inst getName]]} {
    $inst setPlacementStatus FIRM
  }
}

# Register drivers stand at their loads. The tree builder puts the last
# buffers of a region's tree at the points of its H, so a group of registers
# at the region's edge can hang 20 to 30 um of wire on one driver. In repairs 3
# clknet_4_5_0_ingress_clk, 22 registers 29 um from their BUFx24, reached 81 ps
# of clock slew at TT against the sign-off's 60 ps. Every tree buffer that
# drives a register, alone or beside other buffers, moves to the centroid of
# its loads when it stands more than 10 um from it, so the longer wire is its
# input, which its parent drives with no register on it. A buffer that drives
# buffers only stays at its point of the H. The tree builder's dummy loads
# stay where they are and count as no load.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]]} {
    continue
  }
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL"} {
    continue
  }
  set loads {}
  set registers 0
  set blocks 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set load [$iterm getInst]
    set master [$load getMaster]
    if {[regexp {^(INV|CKINV)} [$master getName]] && [[$load findITerm Y] getNet] eq "NULL"} {
      continue
    }
    lappend loads $iterm
    if {[$master isBlock]} {
      incr blocks
    } elseif {![regexp {^(BUF|INV|CKINV|ICG)} [$master getName]]} {
      incr registers
    }
  }
  if {$blocks > 0 || $registers == 0} {
    continue
  }
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $loads {
    set box [[$iterm getInst] getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  set centre_x [expr {$sum_x / [llength $loads]}]
  set centre_y [expr {$sum_y / [llength $loads]}]
  set box [$inst getBBox]
  set distance [expr {abs(([$box xMin] + [$box xMax]) / 2.0 - $centre_x) + abs(([$box yMin] + [$box yMax]) / 2.0 - $centre_y)}]
  if {$distance > 10 * $dbu} {
    $inst setLocation [expr {round($centre_x - [$box getDX] / 2.0)}] [expr {round($centre_y - [$box getDY] / 2.0)}]
    $inst setPlacementStatus PLACED
    puts [format "Tree buffer %s moved %.1f um to its %d loads, %d of them registers" [$inst getName] \
      [expr {double($distance) / $dbu}] [llength $loads] $registers]
  }
}

# SRAM clock pins hang on a driver at their region gate's output, ahead of
# any padding, because the SRAM views ask for 50 ps of input hold. The gate
# itself is too weak for their 25 fF each.
set sram_pins [dict create]
foreach inst [block_insts $::toe::table_sram] {
  foreach iterm [$inst getITerms] {
    set property [odb::dbStringProperty_find $inst "toe_clock_net:[[$iterm getMTerm] getName]"]
    if {$property ne "NULL"} {
      dict lappend sram_pins [$property getValue] $iterm
    }
  }
}
dict for {gated_name pins} $sram_pins {
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $pins {
    set box [$iterm getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2}]
  }
  set name "${gated_name}_sram"
  set driver [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L] ${name}_buf]
  set sram_net [odb::dbNet_create $block $name]
  $sram_net setSigType CLOCK
  [$driver findITerm A] connect [$block findNet $gated_name]
  [$driver findITerm Y] connect $sram_net
  $driver setLocation [expr {round($sum_x / [llength $pins])}] [expr {round($sum_y / [llength $pins])}]
  $driver setPlacementStatus PLACED
  foreach iterm $pins {
    $iterm connect $sram_net
  }
  puts "SRAM clocks on $name: [llength $pins] pins"
}

# Padding of the top's trees to the slice's insertion delay, a buffer at a
# time at each branch head, measured from the tap's input at the slow corner
set ::toe::pad_cell BUFx4_ASAP7_75t_L
set_propagated_clock [all_clocks]
set top_taps {}
foreach inst [$block getInsts] {
  if {[regexp {^clk_tap_([a-z]+)_buf$} [$inst getName]]} {
    lappend top_taps $inst
  }
}
set branches {}
foreach tap_buffer $top_taps {
  regexp {^clk_tap_([a-z]+)_buf$} [$tap_buffer getName] -> region
  set tap [$tap_buffer findITerm A]
  foreach iterm [[[$tap_buffer findITerm Y] getNet] getITerms] {
    set inst [$iterm getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set kind gated
      set sinks [tree_sinks [[$inst findITerm GCLK] getNet]]
    } elseif {[$iterm isInputSignal]} {
      set kind [expr {[string match *_groups_buf [$inst getName]] ? "groups" : "always"}]
      set sinks [tree_sinks [[$inst findITerm Y] getNet]]
    } else {
      continue
    }
    if {[llength $sinks] == 0} {
      puts "Branch $region $kind has no registers and is not padded"
      continue
    }
    lappend branches [list $region $kind $tap $inst $sinks]
  }
}

# A pad adds about 20 ps at first guess. Each branch stops within half a pad
# of the target.
set pads [dict create]
set steps [dict create]
set last [dict create]
for {set round 0} {$round < 40} {incr round} {
  estimate_parasitics -placement
  set short 0
  foreach branch $branches {
    lassign $branch region kind tap head sinks
    set delay [expr {[mean_arrival $sinks] - [arrival $tap]}]
    set count [expr {[dict exists $pads $head] ? [dict get $pads $head] : 0}]
    if {[dict exists $last $head]} {
      dict set steps $head [expr {max(5.0, $delay - [dict get $last $head])}]
      dict unset last $head
    }
    set step [expr {[dict exists $steps $head] ? [dict get $steps $head] : 20.0}]
    if {$::toe::slice_insertion_ps - $delay > $step / 2} {
      dict set last $head $delay
      pad_branch $head $count
      dict set pads $head [incr count]
      incr short
    }
  }
  if {$short == 0} {
    break
  }
}
estimate_parasitics -placement
foreach branch $branches {
  lassign $branch region kind tap head sinks
  set arrivals [lmap iterm $sinks {expr {[arrival $iterm] - [arrival $tap]}}]
  set count [expr {[dict exists $pads $head] ? [dict get $pads $head] : 0}]
  puts [format "Branch %-8s %-6s %5d sinks, %2d pads, tap to registers %6.1f ps mean (%6.1f to %6.1f), slice %6.1f ps" \
    $region $kind [llength $sinks] $count [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] \
    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $::toe::slice_insertion_ps]
}

# Arrival at the eight taps
set taps [lmap inst [block_insts $::toe::slice] {$inst findITerm core_clk}]
foreach inst $top_taps {
  lappend taps [$inst findITerm A]
}
set tap_arrivals [lmap iterm $taps {arrival $iterm}]
foreach iterm $taps value $tap_arrivals {
  puts [format "Tap %-28s %6.1f ps" "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $value]
}
puts [format "Tap spread: %.1f ps" [expr {[tcl::mathfunc::max {*}$tap_arrivals] - [tcl::mathfunc::min {*}$tap_arrivals]}]]

# Clock drivers that still stand more than 10 um from the centroid of the
# registers that they drive, with the farthest register. Printed for the
# sign-off's slew check, which judges them.
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {[$net getSigType] ne "CLOCK" || $driver eq "NULL"} {
    continue
  }
  set registers [lmap iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    expr {[$iterm isInputSignal] && ![$master isBlock] && ![regexp {^(BUF|INV|CKINV|ICG)} [$master getName]] ? $iterm : [continue]}
  }]
  if {[llength $registers] == 0} {
    continue
  }
  set far 0.0
  set sum_x 0.0
  set sum_y 0.0
  set driver_box [[$driver getInst] getBBox]
  foreach iterm $registers {
    set box [[$iterm getInst] getBBox]
    set far [expr {max($far, abs([$box xMin] - [$driver_box xMin]) + abs([$box yMin] - [$driver_box yMin]))}]
    set sum_x [expr {$sum_x + [$box xMin]}]
    set sum_y [expr {$sum_y + [$box yMin]}]
  }
  set centre [expr {abs($sum_x / [llength $registers] - [$driver_box xMin]) + abs($sum_y / [llength $registers] - [$driver_box yMin])}]
  if {$centre > 10 * $dbu} {
    puts [format "Clock driver %s stands %.1f um from the centroid of its %d registers on %s, %.1f um from the farthest" \
      [[$driver getInst] getName] [expr {$centre / $dbu}] [llength $registers] [$net getName] [expr {$far / $dbu}]]
  }
}
detailed_placement

set ::clock_tree_built 1
read_sdc $::env(TOE_FLOW_SDC)
source $::env(TOE_ROOT)/flow/toe_top/edits.tcl
repair_timing_grade $::toe::slvt_setup_margin
detailed_placement
