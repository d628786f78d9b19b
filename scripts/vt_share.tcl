# SLVT share of the standard cells, per level and for the engine
source [file join [file dirname [info script]] metric.tcl]

set slices 4

foreach {level variable} {toe_slice TOE_SLICE_ODB toe_top TOE_TOP_ODB} {
  set block [metric_block [metric_input $variable]]
  if {[$block getName] ne $level} {
    metric_error "$::env($variable) holds [$block getName], not $level"
  }

  set counts [dict create L 0 R 0 SL 0]
  set units [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![metric_logic_cell $master]} {
      continue
    }
    if {![regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} {
      metric_error "[$inst getName]: no threshold voltage in the name [$master getName]"
    }
    dict incr counts $flavour
    # Where the SLVT cells sit: the unit is the first part of the hierarchical
    # name. Cells that the flow added outside a unit count as "(level)".
    set parts [split [string map {\\ {}} [$inst getName]] /]
    set unit [expr {[llength $parts] > 1 ? [regsub {\[[0-9]+\]$} [lindex $parts 0] {[*]}] : "($level)"}]
    dict update units $unit cells {
      if {![info exists cells]} {
        set cells {0 0}
      }
      lassign $cells unit_total unit_slvt
      set cells [list [incr unit_total] [expr {$unit_slvt + ($flavour eq "SL")}]]
    }
  }
  set total [tcl::mathop::+ {*}[dict values $counts]]
  if {!$total} {
    metric_error "$level has no standard cells"
  }
  dict set level_counts $level $counts

  puts [format "%s: %d cells, LVT %d, RVT %d, SLVT %d" $level $total \
    [dict get $counts L] [dict get $counts R] [dict get $counts SL]]
  foreach unit [lsort [dict keys $units]] {
    lassign [dict get $units $unit] unit_total unit_slvt
    if {$unit_slvt} {
      puts [format "  %-24s %6d cells, SLVT %5d (%.1f%%)" $unit $unit_total $unit_slvt [expr {100.0 * $unit_slvt / $unit_total}]]
    }
  }
  metric_check "$level SLVT %" [expr {100.0 * [dict get $counts SL] / $total}] 25 <=
}

# Engine: the top and four slices
set engine_total 0
set engine_slvt 0
foreach {level copies} [list toe_slice $slices toe_top 1] {
  set counts [dict get $level_counts $level]
  incr engine_total [expr {$copies * [tcl::mathop::+ {*}[dict values $counts]]}]
  incr engine_slvt [expr {$copies * [dict get $counts SL]}]
}
puts [format "engine: %d cells, SLVT %d" $engine_total $engine_slvt]
metric_check "engine SLVT %" [expr {100.0 * $engine_slvt / $engine_total}] 25 <=

metric_exit
