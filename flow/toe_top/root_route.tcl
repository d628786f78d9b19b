# The root net's route guides, drawn by the hook after the global route and
# again before every detailed route of the route stage
#
# The root net runs from the root buffer at the die centre to the two stacks
# of four leaf buffers at the slice columns' centres, all in the band between
# the slice rows. The global router takes its own way for each half: in the
# trial of repairs 3 its guides sent the west half up 22 um on M5 and along
# M4 at the band's north edge, 43 um further than the straight line, and its
# four taps came 22 ps after the east's, more than the leaf buffers' twins
# can take back. The net's guides are drawn here in the global router's own
# form, boxes one gcell wide: at each pin a stack from M1 to M4 in the pin's
# gcell, an M5 box down each pin column over the corridor's rows, and M6 boxes
# along each of those rows from the west column to the east. The rows are
# those of the pins and one on either side, which leaves the detailed router
# room around the pads that the supply stacks leave on M6, and keeps both
# halves to the straight line.
#
# The detailed router reads the guides again at each call, and the timing
# rounds route again the nets whose cells they touch, so the guides are drawn
# again before each call. On unchanged pins they come out the same.

proc toe_root_guides {} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set root_net [$block findNet clk_root]
  if {$root_net eq "NULL"} {
    utl::error FLW 9231 "The root net clk_root is missing, so its guides cannot be drawn."
  }
  set iterms [$root_net getITerms]
  if {[llength $iterms] != 9} {
    utl::error FLW 9235 "clk_root has [llength $iterms] pins, expected the root buffer and eight leaf buffers."
  }
  set grid [$block getGCellGrid]
  if {$grid eq "NULL"} {
    utl::error FLW 9233 "The block has no gcell grid, so the root's guides cannot be drawn."
  }
  set grid_x [$grid getGridX]
  set grid_y [$grid getGridY]
  set gcell [expr {[lindex $grid_x 1] - [lindex $grid_x 0]}]
  if {$gcell <= 0 || [lindex $grid_x 0] != 0 || [lindex $grid_y 0] != 0 || [lindex $grid_y 1] != $gcell} {
    utl::error FLW 9236 "The gcell grid is not a square grid from the origin: x [lrange $grid_x 0 1], y [lrange $grid_y 0 1]."
  }
  set stack {}
  foreach name {M1 M2 M3 M4 M5 M6} {
    set layer [$tech findLayer $name]
    if {$layer eq "NULL"} {
      utl::error FLW 9234 "Layer $name is missing."
    }
    lappend stack $layer
  }
  lassign $stack m1 m2 m3 m4 m5 m6

  # Pin gcells: every gcell that a pin's box overlaps, and those of the
  # guides that reach a pin
  set old_guides [$root_net getGuides]
  set pin_cells {}
  foreach guide $old_guides {
    if {[$guide isConnectedToTerm]} {
      set box [$guide getBox]
      lappend pin_cells [list [expr {[$box xMin] / $gcell}] [expr {[$box yMin] / $gcell}]]
    }
  }
  foreach iterm $iterms {
    set box [$iterm getBBox]
    for {set x [expr {[$box xMin] / $gcell}]} {$x <= ([$box xMax] - 1) / $gcell} {incr x} {
      for {set y [expr {[$box yMin] / $gcell}]} {$y <= ([$box yMax] - 1) / $gcell} {incr y} {
        lappend pin_cells [list $x $y]
      }
    }
  }
  set pin_cells [lsort -unique $pin_cells]
  set columns [lsort -unique -integer [lmap cell $pin_cells {lindex $cell 0}]]
  set rows [lmap cell $pin_cells {lindex $cell 1}]
  set x0 [tcl::mathfunc::min {*}$columns]
  set x1 [tcl::mathfunc::max {*}$columns]
  set y0 [expr {[tcl::mathfunc::min {*}$rows] - 1}]
  set y1 [expr {[tcl::mathfunc::max {*}$rows] + 1}]

  foreach guide $old_guides {
    odb::dbGuide_destroy $guide
  }
  set boxes 0
  foreach cell $pin_cells {
    lassign $cell x y
    set rect [odb::new_Rect [expr {$x * $gcell}] [expr {$y * $gcell}] [expr {($x + 1) * $gcell}] [expr {($y + 1) * $gcell}]]
    foreach layer [list $m1 $m2 $m3 $m4] above [list $m2 $m3 $m4 $m5] {
      set guide [odb::dbGuide_create $root_net $layer $above $rect 0]
      if {$layer eq $m1} {
        $guide setIsConnectedToTerm 1
      }
      incr boxes
    }
  }
  foreach x $columns {
    odb::dbGuide_create $root_net $m5 $m5 [odb::new_Rect [expr {$x * $gcell}] [expr {$y0 * $gcell}] \
      [expr {($x + 1) * $gcell}] [expr {($y1 + 1) * $gcell}]] 0
    incr boxes
  }
  for {set y $y0} {$y <= $y1} {incr y} {
    odb::dbGuide_create $root_net $m6 $m6 [odb::new_Rect [expr {$x0 * $gcell}] [expr {$y * $gcell}] \
      [expr {($x1 + 1) * $gcell}] [expr {($y + 1) * $gcell}]] 0
    incr boxes
  }
  set dbu [$tech getDbUnitsPerMicron]
  puts [format "Root guides: %d boxes: stacks at %d pin gcells, M5 down %d columns, M6 along %d rows of %.2f um" \
    $boxes [llength $pin_cells] [llength $columns] [expr {$y1 - $y0 + 1}] [expr {double(($x1 - $x0 + 1) * $gcell) / $dbu}]]
}
