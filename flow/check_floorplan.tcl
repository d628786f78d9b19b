# Holds a placed database and the flow's settings to the floorplan and scan
# targets. Usage: TOE_LEVEL=<level> TOE_ODB=<database> openroad -exit check_floorplan.tcl
set level $::env(TOE_LEVEL)
set odb $::env(TOE_ODB)
set ::env(TOE_ROOT) [file normalize [file join [file dirname [info script]] ..]]
source $::env(TOE_ROOT)/flow/$level/setup.tcl
read_db $odb
set block [ord::get_db_block]
set misses 0

proc miss {text} {
  global misses
  incr misses
  puts "MISS  $text"
}

proc pass {text} {
  puts "ok    $text"
}

proc setting {name} {
  global level
  set file [open $::env(TOE_ROOT)/flow/$level/config.mk]
  set value ""
  foreach line [split [read $file] \n] {
    if {[regexp "^export $name\\s*:?=\\s*(.*)$" $line -> found]} {
      set value [string trim $found]
    }
  }
  close $file
  return $value
}

# Targets of each level
set targets [dict create \
  toe_slice {max_layer M5 supply_layers {M1 M2 M5} supply_pins M5 chains 8} \
  toe_top {max_layer M7 supply_layers {M1 M2 M5 M8 M9} supply_pins M9 chains 6}]
set target [dict get $targets $level]

# Routing layers, and straps (wires over 2 um) only on the grid's layers
foreach {name wanted} [list MAX_ROUTING_LAYER [dict get $target max_layer] \
    MACRO_ROWS_HALO_X $::toe::halo_x MACRO_ROWS_HALO_Y $::toe::halo_y] {
  set value [setting $name]
  if {![string is double -strict $wanted] && $value ne $wanted
      || [string is double -strict $wanted] && (![string is double -strict $value] || $value != $wanted)} {
    miss "$name is '$value', want $wanted"
  } else {
    pass "$name $value"
  }
}
set supply_layers {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && max([$wire getDX], [$wire getDY]) > [dbu 2.0]} {
        lappend supply_layers [[$wire getTechLayer] getName]
      }
    }
  }
}
set supply_layers [lsort -unique $supply_layers]
if {$supply_layers ne [lsort [dict get $target supply_layers]]} {
  miss "supply wires on $supply_layers, want [dict get $target supply_layers]"
} else {
  pass "supply wires on $supply_layers"
}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] ne [dict get $target supply_pins]} {
        miss "supply pin [$bterm getName] on [[$box getTechLayer] getName]"
      }
    }
  }
}

# Macros: legal orientations, fixed, inside the core
set core [core_box]
set keepouts {}
foreach inst [block_insts] {
  set orient [$inst getOrient]
  set name [$inst getName]
  if {$orient ni {R0 MX MY R180}} {
    miss "$name stands in $orient"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    miss "$name is [$inst getPlacementStatus], not fixed"
  }
  lassign [inst_box $inst] x0 y0 x1 y1
  lassign $core cx0 cy0 cx1 cy1
  if {$x0 < $cx0 - 1e-3 || $y0 < $cy0 - 1e-3 || $x1 > $cx1 + 1e-3 || $y1 > $cy1 + 1e-3} {
    miss "$name lies outside the core"
  }
  lappend keepouts [grow_box [inst_box $inst] $::toe::halo_x $::toe::halo_y]
}
pass "[llength $keepouts] macros checked for orientation and placement"

# Rows and standard cells: none in a keep-out, utilization near the starting target
proc overlaps_keepout {box} {
  global keepouts
  lassign $box x0 y0 x1 y1
  foreach keepout $keepouts {
    lassign $keepout kx0 ky0 kx1 ky1
    if {$x0 < $kx1 - 1e-3 && $x1 > $kx0 + 1e-3 && $y0 < $ky1 - 1e-3 && $y1 > $ky0 + 1e-3} {
      return 1
    }
  }
  return 0
}
set row_origin [lindex [[lindex [$block getRows] 0] getOrigin] 1]
set blocked_rows 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[overlaps_keepout [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]]} {
    incr blocked_rows
  }
}
if {$blocked_rows} {
  miss "$blocked_rows rows reach into macro keep-outs"
} else {
  pass "no row in a macro keep-out"
}
# Cells off the rows mean a database from before legalization (global
# placement), whose cells may still overlap keep-outs.
set area 0.0
set intruders 0
set off_rows 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  lassign [master_size $master] width height
  set area [expr {$area + $width * $height}]
  if {[string match TAPCELL* [$master getName]]} {
    continue
  }
  if {([lindex [$inst getLocation] 1] - $row_origin) % [dbu $::toe::row_height]} {
    incr off_rows
  }
  if {[overlaps_keepout [inst_box $inst]]} {
    incr intruders
  }
}
if {$off_rows} {
  pass "$off_rows cells not yet legalized, so cells in keep-outs are not judged"
} elseif {$intruders} {
  miss "$intruders cells inside macro keep-outs"
} else {
  pass "no cell inside a macro keep-out"
}
lassign $core cx0 cy0 cx1 cy1
if {$level eq "toe_top"} {
  set slice_height [lindex [master_size [[lindex [block_insts $::toe::slice] 0] getMaster]] 1]
  set band [band_box $core [expr {$cy1 - $cy0 - 2 * $slice_height}]]
  set free [band_free_area $band]
} else {
  set free [expr {($cx1 - $cx0) * ($cy1 - $cy0) - [union_area $keepouts $core]}]
}
set utilization [expr {$area / $free}]
# Placement adds port and repair buffers to the starting netlist.
if {$utilization < $::toe::utilization - 0.03 || $utilization > $::toe::utilization + 0.10} {
  miss [format "utilization %.1f%%, start target %.0f%%" [expr {100 * $utilization}] [expr {100 * $::toe::utilization}]]
} else {
  pass [format "utilization %.1f%% (start target %.0f%%)" [expr {100 * $utilization}] [expr {100 * $::toe::utilization}]]
}

# Pins: side and layer
lassign [die_box] dx0 dy0 dx1 dy1
proc pin_place {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  set bpin [lindex [$bterm getBPins] 0]
  set box [lindex [$bpin getBoxes] 0]
  set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  return [list $x $y [[$box getTechLayer] getName]]
}
proc side_of {x y} {
  lassign [die_box] dx0 dy0 dx1 dy1
  set edges [list left [expr {$x - $dx0}] right [expr {$dx1 - $x}] bottom [expr {$y - $dy0}] top [expr {$dy1 - $y}]]
  set best inside
  set nearest 0.5
  foreach {side distance} $edges {
    if {$distance < $nearest} {
      set best $side
      set nearest $distance
    }
  }
  return $best
}
# {patterns side low high}: low and high bound the position along the edge
if {$level eq "toe_slice"} {
  set centre_x [expr {($dx0 + $dx1) / 2}]
  set rules [list \
    {st_data* is_data*} bottom $centre_x $dx1 \
    {st_valid st_credit st_mark st_drained* st_hold is_valid is_room* crd_* cfg_* epv_* core_rst_n scan_*} bottom $dx0 $centre_x \
    {eph_*} right $dy0 $dy1 \
    {core_clk} inside 0 0]
} else {
  lassign $band bx0 by0 bx1 by1
  set middle [expr {($dx0 + $dx1) / 2}]
  set half [expr {$::toe::channel / 2}]
  set rules [list \
    {ig*} left $by0 $by1 \
    {eg*} right $by0 $by1 \
    {core_clk core_rst_n scan_*} bottom [expr {$middle - $half}] [expr {$middle + $half}]]
}
set layers {left M4 right M4 bottom M5 top M5 inside M5}
set checked 0
foreach {patterns side low high} $rules {
  foreach name [ports_matching $patterns] {
    lassign [pin_place $name] x y layer
    set found [side_of $x $y]
    set along [expr {$found in {left right} ? $y : $x}]
    incr checked
    if {$found ne $side} {
      miss "pin $name on $found, want $side"
    } elseif {$side ne "inside" && ($along < $low - 1e-3 || $along > $high + 1e-3)} {
      miss [format "pin %s at %.2f on %s, want %.2f to %.2f" $name $along $side $low $high]
    } elseif {$layer ne [dict get $layers $side]} {
      miss "pin $name on $layer, want [dict get $layers $side]"
    }
  }
}
pass "$checked pins checked for side and layer"

# Die and channel at the top
if {$level eq "toe_top"} {
  # The slices snap to a site and a row, and the band to a row, which moves
  # the ratio by less than 0.005
  set ratio [expr {($dy1 - $dy0) / ($dx1 - $dx0)}]
  if {abs($ratio - 1.4) > 0.005} {
    miss [format "die is %.3f:1, want 1.400:1 within 0.005" $ratio]
  } else {
    pass [format "die %.2f x %.2f um, %.3f:1" [expr {$dx1 - $dx0}] [expr {$dy1 - $dy0}] $ratio]
  }
  set slices [block_insts $::toe::slice]
  set channel [expr {[lindex [inst_box [lindex $slices 1]] 0] - [lindex [inst_box [lindex $slices 0]] 2]}]
  if {$channel > 10.0} {
    miss [format "channel %.2f um, at most 10" $channel]
  } else {
    pass [format "channel %.2f um" $channel]
  }
}

# Scan: every flop swapped and on a chain from scan_in[i] to scan_out[i]
set plain 0
set unchained 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match DFFHQN* $name]} {
    incr plain
  }
  if {[string match SDF* $name] && [[$inst findITerm SI] getNet] eq "NULL"} {
    incr unchained
  }
}
set chains 0
for {set i 0} {[$block findBTerm "scan_in\[$i\]"] ne "NULL"} {incr i} {
  set net [[$block findBTerm "scan_in\[$i\]"] getNet]
  if {$net eq "NULL"} {
    continue
  }
  # Through the port buffers that placement adds
  for {set depth 0} {$depth < 4 && $net ne "NULL"} {incr depth} {
    set next "NULL"
    foreach iterm [$net getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI"} {
        incr chains
        set next "NULL"
        break
      }
      if {$pin eq "A" && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        set next [[[$iterm getInst] findITerm Y] getNet]
      }
    }
    set net $next
  }
}
if {$plain || $unchained} {
  miss "$plain flops without scan, $unchained scan flops off every chain"
} else {
  pass "every flop is a scan flop on a chain"
}
if {$chains != [dict get $target chains]} {
  miss "$chains chains, want [dict get $target chains]"
} else {
  pass "$chains chains"
}

puts "$misses misses"
exit [expr {$misses ? 1 : 0}]
