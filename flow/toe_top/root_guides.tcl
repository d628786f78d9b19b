# After the global route: the 950 MHz grade's repair, then the root net's
# route guides
source $::env(TOE_ROOT)/flow/hooks/grade_route_repair.tcl
source $::env(TOE_ROOT)/flow/toe_top/setup.tcl

# The root net runs from the root buffer at the die centre to the two stacks
# of four leaf buffers at the slice columns' centres, all in the band between
# the slice rows. The global router takes its own way for each half: in the
# trial of repairs 3 its guides sent the west half up 22 um on M5 and along
# M4 at the band's north edge, 43 um further than the straight line, and its
# four taps came 22 ps after the east's, more than the leaf buffers' twins
# can take back. The net's guides are drawn again here: at each pin a stack
# from M1 to M5 in the pin's own gcell, and one M6 corridor over the gcell
# rows of the pins and one row on either side, from the west column to the
# east. The detailed router then keeps both halves to the straight line, and
# the corridor's rows leave it room around the pads that the supply stacks
# leave on M6.
set block [ord::get_db_block]
set root_net [$block findNet clk_root]
if {$root_net eq "NULL"} {
  utl::error FLW 9231 "The root net clk_root is missing, so its guides cannot be drawn."
}
set old_guides [$root_net getGuides]
if {[llength $old_guides] == 0} {
  utl::error FLW 9232 "The root net clk_root has no route guides after the global route."
}

# The gcell is the side of the global router's pin boxes
set gcell 0
set old_length 0
foreach guide $old_guides {
  set box [$guide getBox]
  if {[$guide isConnectedToTerm]} {
    set gcell [expr {min([$box dx], [$box dy])}]
  }
  set old_length [expr {$old_length + max([$box dx], [$box dy])}]
}
if {$gcell <= 0} {
  utl::error FLW 9233 "No guide of clk_root reaches a pin, so the gcell size is unknown."
}

set tech [ord::get_db_tech]
set stack {}
foreach name {M1 M2 M3 M4 M5 M6} {
  set layer [$tech findLayer $name]
  if {$layer eq "NULL"} {
    utl::error FLW 9234 "Layer $name is missing."
  }
  lappend stack $layer
}

# Pin gcells: those of the global router's pin boxes, and every gcell that a
# pin's box overlaps
if {[llength [$root_net getITerms]] != 9} {
  utl::error FLW 9235 "clk_root has [llength [$root_net getITerms]] pins, expected the root buffer and eight leaf buffers."
}
set pin_cells {}
foreach guide $old_guides {
  if {[$guide isConnectedToTerm]} {
    set box [$guide getBox]
    lappend pin_cells [list [expr {[$box xMin] / $gcell}] [expr {[$box yMin] / $gcell}]]
  }
}
foreach iterm [$root_net getITerms] {
  set box [$iterm getBBox]
  for {set x [expr {[$box xMin] / $gcell}]} {$x <= ([$box xMax] - 1) / $gcell} {incr x} {
    for {set y [expr {[$box yMin] / $gcell}]} {$y <= ([$box yMax] - 1) / $gcell} {incr y} {
      lappend pin_cells [list $x $y]
    }
  }
}
set pin_cells [lsort -unique $pin_cells]
set columns [lmap cell $pin_cells {lindex $cell 0}]
set rows [lmap cell $pin_cells {lindex $cell 1}]
set x0 [tcl::mathfunc::min {*}$columns]
set x1 [tcl::mathfunc::max {*}$columns]
set y0 [expr {[tcl::mathfunc::min {*}$rows] - 1}]
set y1 [expr {[tcl::mathfunc::max {*}$rows] + 1}]

foreach guide $old_guides {
  odb::dbGuide_destroy $guide
}
proc gcell_rect {gcell x0 y0 x1 y1} {
  return [odb::new_Rect [expr {$x0 * $gcell}] [expr {$y0 * $gcell}] [expr {($x1 + 1) * $gcell}] [expr {($y1 + 1) * $gcell}]]
}
set drawn {}
foreach cell $pin_cells {
  lassign $cell x y
  set rect [gcell_rect $gcell $x $y $x $y]
  foreach layer [lrange $stack 0 4] above [lrange $stack 1 5] {
    set guide [odb::dbGuide_create $root_net $layer $above $rect 0]
    if {[$layer getName] eq "M1"} {
      $guide setIsConnectedToTerm 1
    }
  }
}
set m6 [lindex $stack 5]
odb::dbGuide_create $root_net $m6 $m6 [gcell_rect $gcell $x0 $y0 $x1 $y1] 0
puts [format "Root guides: %d boxes of %.0f um along their long sides replaced by stacks at %d gcells and an M6 corridor of %.2f by %.2f um" \
  [llength $old_guides] [expr {double($old_length) / [$tech getDbUnitsPerMicron]}] [llength $pin_cells] \
  [expr {double(($x1 - $x0 + 1) * $gcell) / [$tech getDbUnitsPerMicron]}] \
  [expr {double(($y1 - $y0 + 1) * $gcell) / [$tech getDbUnitsPerMicron]}]]
