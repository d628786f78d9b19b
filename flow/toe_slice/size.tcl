# Core size from the synthesized cell area at the starting utilization. The free
# area is the core less the SRAMs and their keep-outs where the macros land
# once they are moved onto their pin tracks (9 um2 more than the plan's in slice r8).
source $::env(TOE_ROOT)/flow/toe_slice/setup.tcl

# The floorplan's own setup repair follows, and it reads no cell list. At the
# 950 MHz grade it swapped 13 slice cells to SLVT on timing without wires, so
# the grade bars them here, as every later stage does.
if {$::env(TOE_GRADE) eq "950"} {
  set_dont_use $::env(DONT_USE_CELLS)
}

set cell_area [placeable_cell_area]
set free_area [expr {$cell_area / $::toe::utilization}]
set core_area $free_area
# The width w solves 2 R w^2 + (R (c + 6 m) - b - 6 m) w - 2 A = 0 for the
# engine's ratio R, the top's channel c and band b, the core margin m of both
# levels and the core area A, so that the engine's die, 2 w + c + 6 m wide and
# 2 h + b + 6 m tall, comes to R. The height is the nearest whole row to A / w,
# and the width the smallest whole site that then holds the area, so the core
# overshoots its area by less than a site's width times the height.
proc ratio_width {core_area} {
  set r $::toe::die_ratio
  set m6 [expr {6 * $::toe::core_margin}]
  set b [expr {$r * ($::toe::top_channel + $m6) - $::toe::top_band - $m6}]
  return [expr {(-$b + sqrt($b * $b + 16 * $r * $core_area)) / (4 * $r)}]
}
for {set pass 0} {$pass < 6} {incr pass} {
  set height [expr {round($core_area / [ratio_width $core_area] / $::toe::row_height) * $::toe::row_height}]
  set width [snap_up [expr {$core_area / $height}] $::toe::site_width]
  set core [list $::toe::core_margin $::toe::core_margin \
    [expr {$::toe::core_margin + $width}] [expr {$::toe::core_margin + $height}]]
  set keepout [union_area [plan_keepouts [aligned_plan [macro_plan $core] $core]] $core]
  set core_area [expr {$free_area + $keepout}]
}

set margin $::toe::core_margin
set ::env(CORE_AREA) [list $margin $margin [expr {$margin + $width}] [expr {$margin + $height}]]
set ::env(DIE_AREA) [list 0 0 [expr {2 * $margin + $width}] [expr {2 * $margin + $height}]]
puts [format "Slice size: cells %.1f um2, free %.1f um2, keep-outs %.1f um2, core %.3f x %.3f um" \
  $cell_area $free_area $keepout $width $height]
