# toe_top bumps: a pin on M9 of VDD or VSS under each bump's pad

set bump_pitch 50.0
set pad_size 16.0

# Each net's bumps lie on a square grid of bump_pitch, and the VSS grid is
# offset by half a pitch in x and y, so every VSS bump sits between four VDD
# bumps. The array is centred on the die.
lassign [die_box] die_x0 die_y0 die_x1 die_y1
set step [expr {$bump_pitch / 2}]
set columns [expr {int(floor(($die_x1 - $die_x0 - $pad_size) / $step)) + 1}]
set rows [expr {int(floor(($die_y1 - $die_y0 - $pad_size) / $step)) + 1}]
set first_x [expr {($die_x0 + $die_x1 - ($columns - 1) * $step) / 2}]
set first_y [expr {($die_y0 + $die_y1 - ($rows - 1) * $step) / 2}]

set block [ord::get_db_block]
set m9 [[ord::get_db_tech] findLayer M9]
foreach name {VDD VSS} parity {0 1} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 9303 "No $name net to place bumps on."
  }
  set port [$block findBTerm $name]
  if {$port eq "NULL"} {
    set port [odb::dbBTerm_create $net $name]
    $port setSigType [$net getSigType]
    $port setIoType INOUT
  }

  # The net's own M9 straps
  set straps {}
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $m9} {
        lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }

  # One pin a bump, made of the whole straps under its pad, so that no shape
  # is wider than a strap and none is a sliver
  set count 0
  for {set column $parity} {$column < $columns} {incr column 2} {
    for {set row $parity} {$row < $rows} {incr row 2} {
      set centre_x [expr {$first_x + $column * $step}]
      set centre_y [expr {$first_y + $row * $step}]
      set pad_x0 [dbu [expr {$centre_x - $pad_size / 2}]]
      set pad_y0 [dbu [expr {$centre_y - $pad_size / 2}]]
      set pad_x1 [dbu [expr {$centre_x + $pad_size / 2}]]
      set pad_y1 [dbu [expr {$centre_y + $pad_size / 2}]]
      set pin ""
      foreach strap $straps {
        lassign $strap x0 y0 x1 y1
        set y0 [expr {max($y0, $pad_y0)}]
        set y1 [expr {min($y1, $pad_y1)}]
        if {$x0 < $pad_x0 || $x1 > $pad_x1 || $y0 >= $y1} {
          continue
        }
        if {$pin eq ""} {
          set pin [odb::dbBPin_create $port]
        }
        odb::dbBox_create $pin $m9 $x0 $y0 $x1 $y1
      }
      if {$pin eq ""} {
        utl::error FLW 9301 [format "No %s strap under the bump at (%.2f, %.2f)." $name $centre_x $centre_y]
      }
      $pin setPlacementStatus FIRM
      incr count
    }
  }
  utl::info FLW 9302 "$name: $count bumps on M9 at a $bump_pitch um pitch, pads $pad_size um."
}
