# toe_top floorplan: slices in a 2x2 grid, the band across the middle, and a
# plain channel between the slice columns.

# The slices' port edges face the band and the channel: u_slice0 (NW) stands in
# R0 and the others are its mirror images.
proc slice_plan {core band_height} {
  lassign $core x0 y0 x1 y1
  set plan {}
  set orients {R0 MY MX R180}
  foreach slice [block_insts $::toe::slice] {
    regexp {([0-9]+)$} [$slice getName] -> index
    lassign [master_size [$slice getMaster]] width height
    set east [expr {$index % 2}]
    set south [expr {$index / 2}]
    set x [expr {$east ? $x1 - $width : $x0}]
    set y [expr {$south ? $y0 : $y0 + $height + $band_height}]
    lappend plan [list $slice $x $y [lindex $orients $index]]
  }
  return $plan
}

proc band_box {core band_height} {
  lassign $core x0 y0 x1 y1
  set slice_height [lindex [master_size [[lindex [block_insts $::toe::slice] 0] getMaster]] 1]
  return [list $x0 [expr {$y0 + $slice_height}] $x1 [expr {$y0 + $slice_height + $band_height}]]
}

# Context tables at the west end with their pins facing east, egress tables at
# the east end facing west, the first lane outermost. A row of the shortest
# tapped length is left between keep-outs so that no sliver of row is made.
proc table_plan {band} {
  lassign $band x0 y0 x1 y1
  set plan {}
  set tables [block_insts $::toe::table_sram]
  lassign [master_size [[lindex $tables 0] getMaster]] width height
  set keepout [expr {$width + 2 * $::toe::halo_x}]
  set step [expr {$::toe::shortest_row + $keepout}]
  set y [expr {$y0 + ($y1 - $y0 - $height) / 2}]
  set west 0
  set east 0
  foreach table $tables {
    if {[string match *u_ingress* [$table getName]]} {
      set x [expr {$x0 + $::toe::shortest_row + $::toe::halo_x + $west * $step}]
      lappend plan [list $table $x $y MY]
      incr west
    } else {
      set x [expr {$x1 - $::toe::shortest_row - $::toe::halo_x - $width - $east * $step}]
      lappend plan [list $table $x $y R0]
      incr east
    }
  }
  return $plan
}

proc plan_keepouts {plan} {
  set boxes {}
  foreach item $plan {
    lassign $item inst x y
    lassign [master_size [$inst getMaster]] width height
    set box [list $x $y [expr {$x + $width}] [expr {$y + $height}]]
    lappend boxes [grow_box $box $::toe::halo_x $::toe::halo_y]
  }
  return $boxes
}

# Free area of the band: its rows, less the table keep-outs
proc band_free_area {band} {
  lassign $band x0 y0 x1 y1
  set rows [list $x0 [expr {$y0 + $::toe::halo_y}] $x1 [expr {$y1 - $::toe::halo_y}]]
  lassign $rows rx0 ry0 rx1 ry1
  return [expr {($rx1 - $rx0) * ($ry1 - $ry0) - [union_area [plan_keepouts [table_plan $band]] $rows]}]
}

# Scan chains cross taps only where they must. The four top taps serve the
# ingress end, the west and east inner band and the egress end, each with its
# region's clock gate. A gated flop is on its gate's tap wherever it stands,
# and an always-on flop on the tap of its zone. A gate on an always-on branch
# is clocked from its own zone's tap, and its flops follow it.
proc scan_tap {inst} {
  set clock_pin [$inst findITerm CLK]
  set clock_net [expr {$clock_pin eq "NULL" ? "NULL" : [$clock_pin getNet]}]
  if {$clock_net ne "NULL"} {
    foreach iterm [$clock_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        set tap [lsearch {ingress steer band egress} [region_gate [$driver getName]]]
        if {$tap >= 0} {
          return $tap
        }
        if {[string match ICG* [[$driver getMaster] getName]]} {
          return [scan_tap $driver]
        }
      }
    }
  }
  return [zone_tap $inst]
}

proc region_gate {name} {
  if {[regexp {u_clocks/u_([a-z]+)_gate} $name -> region]} {
    return $region
  }
  return ""
}

proc zone_tap {flop} {
  global tap_edges
  if {![info exists tap_edges]} {
    set west -1e9
    set east 1e9
    foreach table [block_insts $::toe::table_sram] {
      lassign [inst_box $table] tx0 ty0 tx1 ty1
      if {[string match *u_ingress* [$table getName]]} {
        set west [expr {max($west, $tx1)}]
      } else {
        set east [expr {min($east, $tx0)}]
      }
    }
    lassign [die_box] dx0 dy0 dx1 dy1
    set tap_edges [list $west [expr {($dx0 + $dx1) / 2}] $east]
  }
  set x [lindex [inst_centre $flop] 0]
  set tap 0
  foreach edge $tap_edges {
    if {$x >= $edge} {
      incr tap
    }
  }
  return $tap
}
