# Setup paths of a placed level by class (times in the library unit, ps): slack histogram, and for each pair of
# register groups the endpoints, the cells on their worst paths, and what SLVT
# on those paths' logic cells would give (est.)
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(TOE_VIEW_ODB) 3_place.sdc
source $::env(TOE_ROOT)/flow/$::env(TOE_LEVEL)/setup.tcl
estimate_parasitics -placement

# SLVT is about 15% faster than LVT at SS (INVx2 at 20 ps input slew and
# 5.76 fF: 19.6 against 23.2 ps); flops keep their scan cells and macros
# have no twin, so only logic cells count
set slvt_gain 0.15
set window_ps [expr {[info exists ::env(TOE_CLASS_WINDOW_PS)] ? $::env(TOE_CLASS_WINDOW_PS) : 140}]
set path_limit 100000

# A register group: the instance path with indices and the register suffix taken off
proc group_name {pin} {
  if {[llength [get_ports -quiet [get_full_name $pin]]]} {
    return "port [regsub {\[[0-9]+\]} [get_full_name $pin] {}]"
  }
  set cells [get_cells -of_objects $pin]
  set name [get_full_name $cells]
  if {[string match fake* [get_property $cells ref_name]]} {
    return "SRAM [regsub -all {\\?\[[0-9]+\\?\]} $name {[]}]"
  }
  set name [regsub {\$_[A-Z_0-9]+_$} $name {}]
  set name [regsub -all {\\?\[[0-9]+\\?\]} $name {[]}]
  return $name
}

proc logic_cell {cell} {
  set master [get_property $cell ref_name]
  return [expr {![regexp {^(SDF|DFF|DHL|DLL|ICG)} $master] && [string match *_ASAP7_75t_* $master]}]
}

set path_ends [find_timing_paths -path_delay max -group_path_count $path_limit -endpoint_path_count 1 \
  -slack_max $window_ps -sort_by_slack -scenes slow]
if {[llength $path_ends] >= $path_limit} {
  error "more than $path_limit endpoints within $window_ps ps"
}

set report [open $::env(REPORTS_DIR)/3_toe_classes.txt w]
puts $report [format "%s, core_clk %.0f ps, %d endpoints below %.0f ps of setup slack (ideal clocks, placement estimates)" \
  $::env(TOE_LEVEL) [get_property [get_clocks core_clk] period] [llength $path_ends] $window_ps]

# Slack histogram, 20 ps bins
set bins [dict create]
foreach path_end $path_ends {
  set slack [get_property $path_end slack]
  dict incr bins [expr {int(floor($slack / 20.0)) * 20}]
}
puts $report "\nslack ps      endpoints"
foreach bin [lsort -integer [dict keys $bins]] {
  puts $report [format "%5d to %4d  %6d" $bin [expr {$bin + 20}] [dict get $bins $bin]]
}

# Classes
set classes [dict create]
set failing_cells [dict create]
set window_cells [dict create]
foreach path_end $path_ends {
  set slack [get_property $path_end slack]
  set key "[group_name [get_property $path_end startpoint]] -> [group_name [get_property $path_end endpoint]]"

  # Cell delays along the path, from each cell's input point to its output point
  set logic_delay 0.0
  set levels 0
  set previous_cell ""
  set previous_arrival 0.0
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    set cell [get_cells -quiet -of_objects $pin]
    if {[llength $cell] && $previous_cell ne "" && [get_full_name $cell] eq [get_full_name $previous_cell]} {
      if {[logic_cell $cell]} {
        set logic_delay [expr {$logic_delay + $arrival - $previous_arrival}]
        incr levels
        dict set window_cells [get_full_name $cell] 1
        if {$slack < 0} {
          dict set failing_cells [get_full_name $cell] 1
        }
      }
    }
    set previous_cell $cell
    set previous_arrival $arrival
  }

  if {![dict exists $classes $key]} {
    dict set classes $key [dict create endpoints 0 failing 0 worst $slack levels $levels logic $logic_delay]
  }
  dict with classes $key {
    incr endpoints
    if {$slack < 0} {
      incr failing
    }
  }
}

puts $report [format "\nendpoints failing %d, logic cells on failing worst paths %d, on worst paths within %.0f ps %d" \
  [tcl::mathop::+ 0 {*}[lmap {key class} $classes {dict get $class failing}]] \
  [dict size $failing_cells] $window_ps [dict size $window_cells]]

puts $report "\nworst ps  failing  endpoints  levels  logic ps  with SLVT ps (est.)  start -> end"
set order [lsort -real -index 1 [lmap {key class} $classes {list $key [dict get $class worst]}]]
foreach entry $order {
  set key [lindex $entry 0]
  dict with classes $key {
    puts $report [format "%8.1f  %7d  %9d  %6d  %8.1f  %19.1f  %s" $worst $failing $endpoints $levels $logic \
      [expr {$worst + $slvt_gain * $logic}] $key]
  }
}
close $report
puts [exec cat $::env(REPORTS_DIR)/3_toe_classes.txt]
