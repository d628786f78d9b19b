# Placement figures of one level: setup at the slow corner, utilization, cell counts and a picture
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
source $::env(TOE_ROOT)/flow/$::env(TOE_LEVEL)/setup.tcl

estimate_parasitics -placement
set path $::env(REPORTS_DIR)/3_toe_place.txt

# Timing with ideal clocks, worst over the slow and fast corners
report_worst_slack -max -digits 1 > $path
report_tns -digits 1 >> $path
report_worst_slack -min -digits 1 >> $path

# Cells
set cells 0
set flops 0
set scan 0
set area 0.0
set vt_counts [dict create L 0 R 0 SL 0]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set name [$master getName]
  incr cells
  if {[regexp {^(DFF|SDF)} $name]} {
    incr flops
  }
  if {[string match SDF* $name]} {
    incr scan
  }
  if {[regexp {_ASAP7_75t_([A-Z]+)$} $name -> vt]} {
    dict incr vt_counts $vt
  }
  lassign [master_size $master] width height
  set area [expr {$area + $width * $height}]
}
set keepouts {}
foreach inst [block_insts] {
  lappend keepouts [grow_box [inst_box $inst] $::toe::halo_x $::toe::halo_y]
}
set core [core_box]
lassign $core x0 y0 x1 y1
set report [open $path a]
set free [expr {($x1 - $x0) * ($y1 - $y0) - [union_area $keepouts $core]}]
puts $report [format "cells %d, flops %d, scan flops %d, cell area %.1f um2" $cells $flops $scan $area]
puts $report [format "LVT %d, RVT %d, SLVT %d cells (SLVT %.1f%%)" [dict get $vt_counts L] \
  [dict get $vt_counts R] [dict get $vt_counts SL] [expr {100.0 * [dict get $vt_counts SL] / $cells}]]
puts $report [format "core %.3f x %.3f um, free %.1f um2, utilization %.1f%%" \
  [expr {$x1 - $x0}] [expr {$y1 - $y0}] $free [expr {100.0 * $area / $free}]]
close $report
puts [exec cat $::env(REPORTS_DIR)/3_toe_place.txt]

report_checks -path_delay max -scenes slow -group_path_count 5 -format end > $::env(REPORTS_DIR)/3_toe_paths.txt
report_checks -path_delay max -scenes slow >> $::env(REPORTS_DIR)/3_toe_paths.txt

save_image -resolution [expr {[microns [[[ord::get_db_block] getDieArea] dy]] / 400.0}] \
  $::env(REPORTS_DIR)/3_toe_place.png
