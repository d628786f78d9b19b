# Die size: the slices' width and the channel set the width, and the band is
# made tall enough for the top's cells at the starting utilization.
source $::env(TOE_ROOT)/flow/toe_top/setup.tcl

# The floorplan's own setup repair follows, and it reads no cell list. At the
# 950 MHz grade it swapped 13 slice cells to SLVT on timing without wires, so
# the grade bars them here, as every later stage does.
if {$::env(TOE_GRADE) eq "950"} {
  set_dont_use $::env(DONT_USE_CELLS)
}

lassign [master_size [[lindex [block_insts $::toe::slice] 0] getMaster]] slice_width slice_height
lassign [master_size [[lindex [block_insts $::toe::table_sram] 0] getMaster]] table_width table_height
set width [expr {2 * $slice_width + $::toe::channel}]
set cell_area [placeable_cell_area]
set free_target [expr {$cell_area / $::toe::utilization}]

set band_height [snap_up [expr {$table_height + 2 * $::toe::row_height}] $::toe::row_height]
while {1} {
  set core [list 0 0 $width [expr {2 * $slice_height + $band_height}]]
  set free [band_free_area [band_box $core $band_height]]
  if {$free >= $free_target} {
    break
  }
  set band_height [expr {$band_height + $::toe::row_height}]
}

set height [expr {2 * $slice_height + $band_height}]
set margin $::toe::core_margin
set ::env(CORE_AREA) [list $margin $margin [expr {$margin + $width}] [expr {$margin + $height}]]
set ::env(DIE_AREA) [list 0 0 [expr {2 * $margin + $width}] [expr {2 * $margin + $height}]]
puts [format "Top size: cells %.1f um2, band %.2f um tall with %.1f um2 free, die %.3f x %.3f um (%.2f:1)" \
  $cell_area $band_height $free [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}] \
  [expr {($height + 2 * $margin) / ($width + 2 * $margin)}]]
