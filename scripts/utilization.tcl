# Starting utilization of a level from its floorplan database
source [file join [file dirname [info script]] metric.tcl]
set ::env(TOE_ROOT) [file normalize [file join [file dirname [info script]] ..]]

if {![info exists ::env(TOE_LEVEL)] || $::env(TOE_LEVEL) ni {toe_slice toe_top}} {
  metric_error "TOE_LEVEL must be toe_slice or toe_top"
}
set level $::env(TOE_LEVEL)
set odb [metric_input TOE_ODB]
source $::env(TOE_ROOT)/flow/$level/setup.tcl
if {[catch {read_db $odb} message]} {
  metric_error "cannot read $odb: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL" || [$block getName] ne $level} {
  metric_error "$odb does not hold $level"
}

# Cells as size.tcl counts them: the synthesized netlist that sized the core,
# with each flop that the scan swap replaces at its scan twin's area. Tap cells
# are not part of the netlist.
proc netlist_cell_area {block} {
  set db [[$block getChip] getDb]
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![metric_logic_cell $master]} {
      continue
    }
    set twin [scan_twin [$master getName]]
    if {$twin ne ""} {
      set master [$db findMaster $twin]
    }
    set area [expr {$area + [metric_area $master]}]
  }
  return $area
}

set synth_odb [metric_input TOE_SYNTH_ODB [file join [file dirname $odb] 1_synth.odb]]
set synth_db [odb::dbDatabase_create]
if {[catch {odb::read_db $synth_db $synth_odb} message]} {
  metric_error "cannot read $synth_odb: $message"
}
set synth_block [[$synth_db getChip] getBlock]
if {[$synth_block getName] ne $level} {
  metric_error "$synth_odb does not hold $level"
}
set cell_area [netlist_cell_area $synth_block]
set placed_area [netlist_cell_area $block]

# Keep-outs of the placed macros
set keepouts {}
foreach inst [block_insts] {
  if {![$inst isPlaced]} {
    metric_error "[$inst getName] is not placed, so $odb is from before macro placement"
  }
  lappend keepouts [grow_box [inst_box $inst] $::toe::halo_x $::toe::halo_y]
}
if {![llength $keepouts]} {
  metric_error "$odb holds no macros"
}

# Free area. In a slice it is the core less the macro keep-outs. At the top
# it is the band's rows, which end a halo short of the slices, less the table
# keep-outs, because the channel between the slice columns holds no rows.
set core [core_box]
lassign $core cx0 cy0 cx1 cy1
if {$level eq "toe_slice"} {
  set free [expr {($cx1 - $cx0) * ($cy1 - $cy0) - [union_area $keepouts $core]}]
} else {
  set slice_height [lindex [master_size [[lindex [block_insts $::toe::slice] 0] getMaster]] 1]
  lassign [band_box $core [expr {$cy1 - $cy0 - 2 * $slice_height}]] bx0 by0 bx1 by1
  set rows [list $bx0 [expr {$by0 + $::toe::halo_y}] $bx1 [expr {$by1 - $::toe::halo_y}]]
  lassign $rows rx0 ry0 rx1 ry1
  set free [expr {($rx1 - $rx0) * ($ry1 - $ry0) - [union_area $keepouts $rows]}]
}
if {$free <= 0} {
  metric_error "$level has no free area"
}

# The rows that the flow cut around the macros must give the same area, or
# the database was built with other keep-outs than setup.tcl now gives.
set row_area 0.0
foreach row [$block getRows] {
  lassign [inst_box $row] x0 y0 x1 y1
  set row_area [expr {$row_area + ($x1 - $x0) * ($y1 - $y0)}]
}
if {abs($row_area - $free) > 0.02 * $free} {
  metric_error [format "rows cover %.1f um2 against %.1f um2 of free area, so %s does not match setup.tcl" \
    $row_area $free $odb]
}

# The core grows in whole sites and rows, so the start lands at or a little
# below the target: in the slice by at most a site of width and a row of
# height around the core, at the top by at most one row of the band.
set row_height [expr {$::toe::row_height}]
set site_width [expr {$::toe::site_width}]
if {$level eq "toe_slice"} {
  set step [expr {$site_width * ($cy1 - $cy0) + $row_height * ($cx1 - $cx0)}]
} else {
  set lines [dict create]
  foreach row [$block getRows] {
    lassign [inst_box $row] x0 y0 x1 y1
    set line [format %.3f $y0]
    set length [expr {[dict exists $lines $line] ? [dict get $lines $line] : 0.0}]
    dict set lines $line [expr {$length + $x1 - $x0}]
  }
  set step [expr {$row_height * [tcl::mathfunc::max {*}[dict values $lines]]}]
}
set target [expr {100 * $::toe::utilization}]
set tolerance [expr {$target * $step / $free}]
puts [format "%s: netlist cells %.1f um2 (%.1f um2 in this database), free %.1f um2 (rows %.1f um2)" \
  $level $cell_area $placed_area $free $row_area]
puts [format "%s: one grid step is %.1f um2 of free area, %.3f points at %.0f%%" $level $step $tolerance $target]
set utilization [expr {100 * $cell_area / $free}]
metric_check "$level utilization %" $utilization [expr {$target - $tolerance}] >=
metric_check "$level utilization %" $utilization $target <=

metric_exit
