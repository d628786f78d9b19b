# Flat timing of the engine across both levels, one corner and mode a session (sta)
source [file join [file dirname [info script]] metric.tcl]
set root [file normalize [file join [file dirname [info script]] ..]]

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set corner [setting TOE_CORNER SS]
set mode [setting TOE_MODE func]
if {$corner ni {SS FF} || $mode ni {func shift}} {
  metric_error "TOE_CORNER must be SS or FF, and TOE_MODE func or shift"
}
set top_out [file normalize [setting TOE_TOP_OUT build/signoff/toe_top]]
set slice_out [file normalize [setting TOE_SLICE_OUT build/signoff/toe_slice]]
set reports [file normalize [setting TOE_FLAT_REPORTS build/metrics/flat]]
file mkdir $reports

# A development run may go without parasitics. Its figures are not flat
# timing with extracted parasitics, and no final run may set it.
set development [setting TOE_FLAT_DEVELOPMENT 0]
if {$development} {
  puts "DEVELOPMENT run: a missing SPEF leaves its level without parasitics"
}

# Runs a reading step and stops on any warning or error that it prints, so
# that a name that matches nothing or a pin that a SPEF misses is never passed.
proc read_step {label script} {
  sta::redirect_string_begin
  set failed [catch {uplevel #0 $script} message]
  set log [sta::redirect_string_end]
  set problems 0
  foreach line [split $log \n] {
    if {[regexp {^(Warning|Error)} $line]} {
      puts "$label: $line"
      incr problems
    }
  }
  if {$failed} {
    metric_error "$label: $message"
  }
  if {$problems} {
    metric_error "$label printed $problems warnings or errors"
  }
}

# Liberty of the corner. The kit's ICGs put a when condition on their falling
# clock arc, and OpenSTA then passes no rising edge through a gate whose ENA
# or SE is held at 1, which leaves shift mode's gated flops untimed. We read
# a copy of each SEQ library without that condition.
set library_dir /opt/orfs/flow/platforms/asap7/lib/NLDM
if {[info exists ::env(PLATFORM_DIR)]} {
  set library_dir $::env(PLATFORM_DIR)/lib/NLDM
}
set libraries {}
foreach flavour {LVT RVT SLVT} {
  foreach name [list AO_${flavour}_${corner}_nldm_211120.lib.gz INVBUF_${flavour}_${corner}_nldm_220122.lib.gz \
      OA_${flavour}_${corner}_nldm_211120.lib.gz SIMPLE_${flavour}_${corner}_nldm_211120.lib.gz] {
    lappend libraries $library_dir/asap7sc7p5t_$name
  }
  set sequential asap7sc7p5t_SEQ_${flavour}_${corner}_nldm_220123.lib
  set file [open $library_dir/$sequential]
  set text [read $file]
  close $file
  set removed [regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]
  if {!$removed} {
    metric_error "$sequential has no ICG clock condition to remove"
  }
  set file [open $reports/$sequential.$mode w]
  puts -nonewline $file $text
  close $file
  file rename -force $reports/$sequential.$mode $reports/$sequential
  lappend libraries $reports/$sequential
}
# The SRAMs have a typical view only, so their figures are estimates.
foreach name {fakeregfile_128x64 fakeram7_64x28} {
  lappend libraries $library_dir/$name.lib
}
# Output pins' timing groups in the kit's combinational libraries
suppress_msg 1212
read_step liberty {
  foreach library $libraries {
    read_liberty $library
  }
}

# Netlists: the slices as their own netlists, not as Liberty views
set top_netlist [metric_input TOE_TOP_NETLIST $top_out/layout/final.v]
set slice_netlist [metric_input TOE_SLICE_NETLIST $slice_out/layout/final.v]
read_step netlists {
  read_verilog $top_netlist
  read_verilog $slice_netlist
  link_design toe_top
}
set slices {}
foreach index {0 1 2 3} {
  set slice [get_cells -quiet u_slice$index]
  if {![llength $slice] || ![get_property $slice is_hierarchical] || [get_property $slice ref_name] ne "toe_slice"} {
    metric_error "u_slice$index is not a toe_slice linked from its netlist"
  }
  lappend slices u_slice$index
}

# Parasitics of each level, each slice copy under its instance
set spefs [list $top_out/parasitics/$corner.spef {}]
foreach slice $slices {
  lappend spefs $slice_out/parasitics/$corner.spef $slice
}
set annotated 0
foreach {spef path} $spefs {
  if {![file readable $spef]} {
    if {$development} {
      puts "DEVELOPMENT run: no parasitics for [expr {$path eq {} ? {toe_top} : $path}]"
      continue
    }
    metric_error "cannot read $spef"
  }
  # The reader takes the file's own divider, which is | where the flat
  # layout's names hold slashes.
  if {$path eq ""} {
    read_step "parasitics of toe_top" [list read_spef $spef]
  } else {
    read_step "parasitics of $path" [list read_spef -path $path $spef]
  }
  incr annotated
}

# Every loaded net must have its parasitics. The report also lists drivers
# of unused SRAM outputs, tie cells and input bits that drive nothing.
proc wire_loads {pin} {
  set count 0
  foreach vertex [$pin vertices] {
    set edges [$vertex out_edge_iterator]
    while {[$edges has_next]} {
      if {[[$edges next] role] eq "wire"} {
        incr count
      }
    }
    $edges finish
  }
  return $count
}

if {$annotated} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set log [sta::redirect_string_end]
  set counted 0
  set missing {}
  foreach line [split $log \n] {
    if {[regexp {^Found (\d+) (partially )?unannotated drivers\.$} $line -> count]} {
      incr counted
    } elseif {[regexp {^ (\S+)$} $line -> name]} {
      set pin [sta::find_pin $name]
      if {$pin eq "NULL"} {
        metric_error "report_parasitic_annotation names $name, which is no pin"
      }
      if {[wire_loads $pin]} {
        lappend missing $name
      }
    } elseif {[regexp {^  (\S+)$} $line -> name]} {
      # A load that a partly annotated driver's network misses
      if {[sta::find_pin $name] eq "NULL"} {
        metric_error "report_parasitic_annotation names $name, which is no pin"
      }
      lappend missing $name
    } elseif {[string trim $line] ne ""} {
      metric_error "report_parasitic_annotation: cannot read '$line'"
    }
  }
  if {$counted != 2} {
    metric_error "report_parasitic_annotation gave $counted counts, want 2"
  }
  if {[llength $missing]} {
    puts "loaded drivers without parasitics: [lrange $missing 0 9]"
    if {!$development} {
      metric_error "[llength $missing] loaded drivers have no parasitics"
    }
  }
  puts "parasitics: $annotated SPEF files, [llength $missing] loaded drivers without"
}

# Constraints of the mode, with the tree built
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $mode
set ::env(SIGNOFF_CORNER) $corner
cd $root
read_step constraints [list read_sdc constraints/toe_top_$mode.sdc]

# Slack
set figures [dict create]
foreach {side name} {max setup min hold} {
  set worst [expr {[worst_slack -$side]}]
  set total [expr {[total_negative_slack -$side]}]
  puts [format "%s %s %s: WNS %.1f ps, TNS %.1f ps" $mode $corner $name $worst $total]
  dict set figures $name $worst
  report_checks -path_delay $side -group_path_count 20 -endpoint_path_count 1 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $reports/${mode}_${corner}_$name.rpt
  set worst_paths {}
  foreach path_end [find_timing_paths -path_delay $side -group_path_count 5 -endpoint_path_count 1] {
    lappend worst_paths [list [get_property $path_end slack] \
      [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
  }
  foreach path [lrange [lsort -real -index 0 $worst_paths] 0 4] {
    puts [format "  %8.1f  %s -> %s" {*}$path]
  }
}
metric_check "$mode $corner setup WNS ps" [dict get $figures setup] 0 >=
metric_check "$mode $corner hold WNS ps" [dict get $figures hold] 0 >=

# Clock arrival at a pin: late, and mid between early and late. Skew and
# spread use the mid arrival, so that OCV, which the slack already carries,
# is not counted in them as well.
proc arrival {pin} {
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {![string is double -strict $late] || ![string is double -strict $early]} {
    metric_error "[get_full_name $pin] has no clock arrival"
  }
  return [list $late [expr {($late + $early) / 2}]]
}

# Every flop of top and slices, which are rising-edge scan flops. SRAM clock
# pins and lockup latches are not flops.
set late {}
set mid {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {![string match *_ASAP7_75t_* [get_property [get_cells -of_objects $pin] ref_name]]} {
    continue
  }
  lassign [arrival $pin] pin_late pin_mid
  lappend late $pin_late
  lappend mid $pin_mid
}
if {![llength $late]} {
  metric_error "no clocked flop found"
}
set insertion_max [tcl::mathfunc::max {*}$late]
set insertion_min [tcl::mathfunc::min {*}$late]
set insertion_mean [expr {[tcl::mathop::+ {*}$late] / [llength $late]}]
set skew [expr {[tcl::mathfunc::max {*}$mid] - [tcl::mathfunc::min {*}$mid]}]
puts [format "%d flops: insertion (late) max %.1f, min %.1f, mean %.1f ps" \
  [llength $late] $insertion_max $insertion_min $insertion_mean]

# Taps: each slice's core_clk pin, seen at the first cells inside the slice,
# and the inputs of the top's four tap buffers, which the H-tree script names
# clk_tap_<region>_buf. TOE_TAP_BUFFERS can give another pattern.
set tap_pattern [setting TOE_TAP_BUFFERS clk_tap_*_buf]
set taps {}
foreach slice $slices {
  set first {}
  foreach pin [get_pins -quiet -of_objects [get_nets -quiet $slice/core_clk]] {
    if {![get_property $pin is_hierarchical] && [get_property $pin direction] eq "input"} {
      lappend first [lindex [arrival $pin] 1]
    }
  }
  if {![llength $first]} {
    metric_error "$slice/core_clk reaches no cell"
  }
  lappend taps $slice/core_clk [tcl::mathfunc::min {*}$first]
}
set buffers {}
foreach cell [get_cells *] {
  if {[string match $tap_pattern [get_full_name $cell]]} {
    lappend buffers $cell
  }
}
if {[llength $buffers] != 4} {
  metric_error "[llength $buffers] top tap buffers match '$tap_pattern', want 4"
}
foreach cell $buffers {
  set inputs [get_pins -of_objects $cell -filter "direction == input"]
  if {[llength $inputs] != 1} {
    metric_error "tap buffer [get_full_name $cell] has [llength $inputs] inputs"
  }
  lappend taps [get_full_name [lindex $inputs 0]] [lindex [arrival [lindex $inputs 0]] 1]
}
foreach {name time} $taps {
  puts [format "  tap %-40s %7.1f ps" $name $time]
}
set tap_times [dict values $taps]
set spread [expr {[tcl::mathfunc::max {*}$tap_times] - [tcl::mathfunc::min {*}$tap_times]}]

# Clock targets are judged in the functional mode, the tap spread at SS
if {$mode eq "func"} {
  metric_check "$corner insertion delay ps" $insertion_max 600 <=
  metric_check "$corner flop skew ps" $skew 100 <=
  if {$corner eq "SS"} {
    metric_check "$corner tap spread ps" $spread 15 <=
  } else {
    puts [format "%s tap spread %.1f ps" $corner $spread]
  }
} else {
  puts [format "%s %s: flop skew %.1f ps, tap spread %.1f ps" $mode $corner $skew $spread]
}

# Tap pairs

# The clock tree from the clock's source down to every clock sink. Each pin
# keeps the pin that feeds it, and each sink the tap above it. A top tap is
# the input of a tap buffer, a slice tap the slice's clock pin.
set registers [dict create]
foreach cell [all_registers -cells] {
  dict set registers [get_full_name $cell] 1
}
set tap_of_pin [dict create]
foreach slice $slices {
  foreach pin [get_pins -of_objects [get_nets $slice/core_clk]] {
    if {![get_property $pin is_hierarchical] && [get_property $pin direction] eq "input"} {
      dict set tap_of_pin [get_full_name $pin] $slice/core_clk
    }
  }
}
foreach cell $buffers {
  dict set tap_of_pin [get_full_name [get_pins -of_objects $cell -filter "direction == input"]] \
    [get_full_name [get_pins -of_objects $cell -filter "direction == input"]]
}

set clock_sources [get_property [lindex [all_clocks] 0] sources]
if {[llength $clock_sources] != 1} {
  metric_error "the clock has [llength $clock_sources] sources, want 1"
}
set source [get_full_name [lindex $clock_sources 0]]
set parent [dict create $source {}]
set sink_tap [dict create]
set sink_pin [dict create]
set gate_depth [dict create]
# The walk follows the timing graph's wire edges, which are flat across the
# slice boundaries.
proc wire_fanout {pin} {
  set loads {}
  foreach vertex [$pin vertices] {
    set edges [$vertex out_edge_iterator]
    while {[$edges has_next]} {
      set edge [$edges next]
      if {[$edge role] eq "wire"} {
        lappend loads [[$edge to] pin]
      }
    }
    $edges finish
  }
  return $loads
}

set queue [list [list [lindex $clock_sources 0] "" 0]]
while {[llength $queue]} {
  set queue [lassign $queue item]
  lassign $item driver tap gates
  set driver_name [get_full_name $driver]
  foreach pin [wire_fanout $driver] {
    set name [get_full_name $pin]
    if {[dict exists $parent $name]} {
      metric_error "clock pin $name is reached twice"
    }
    dict set parent $name $driver_name
    set pin_tap $tap
    if {[dict exists $tap_of_pin $name]} {
      if {$tap ne ""} {
        metric_error "tap $name sits below tap $tap"
      }
      set pin_tap [dict get $tap_of_pin $name]
    }
    set cell [get_cells -of_objects $pin]
    set cell_name [get_full_name $cell]
    set is_gate [string match ICG* [get_property $cell ref_name]]
    if {$is_gate || [dict exists $registers $cell_name]} {
      if {$pin_tap eq ""} {
        metric_error "clock pin $name sits above every tap"
      }
      dict set sink_tap $cell_name $pin_tap
      dict set sink_pin $cell_name $name
      dict set gate_depth $cell_name $gates
    }
    if {[dict exists $registers $cell_name]} {
      continue
    }
    foreach output [get_pins -of_objects $cell -filter "direction == output"] {
      dict set parent [get_full_name $output] $name
      lappend queue [list $output $pin_tap [expr {$gates + $is_gate}]]
    }
  }
}
puts "clock tree: [dict size $parent] pins, [dict size $sink_tap] sinks"

# Clock arrival at a tree pin, late and early
set clock_arrivals [dict create]
proc clock_arrival {name} {
  if {![dict exists $::clock_arrivals $name]} {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} {
      metric_error "clock pin $name is not in the netlist"
    }
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {![string is double -strict $late] || ![string is double -strict $early]} {
      metric_error "$name has no clock arrival"
    }
    dict set ::clock_arrivals $name [list $late $early]
  }
  return [dict get $::clock_arrivals $name]
}

# Lowest pin that two clock pins share on their way from the source
proc common_point {launch capture} {
  set above [dict create]
  for {set pin $launch} {$pin ne ""} {set pin [dict get $::parent $pin]} {
    dict set above $pin 1
  }
  for {set pin $capture} {$pin ne ""} {set pin [dict get $::parent $pin]} {
    if {[dict exists $above $pin]} {
      return $pin
    }
  }
  metric_error "$launch and $capture share no clock pin"
}

# Link ports between slices, by the slice's input port names (eph_, epv_)
set links [dict create]
foreach from_slice $slices {
  foreach to_slice $slices {
    if {$from_slice eq $to_slice} {
      continue
    }
    set ports {}
    foreach pin [get_pins -quiet $to_slice/*] {
      if {[get_property $pin direction] ne "input"} {
        continue
      }
      foreach other [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin]] {
        if {[string match $from_slice/* [get_full_name $other]] && [get_property $other direction] eq "output"} {
          regexp {^[a-z]+_} [string range [get_full_name $pin] [string length $to_slice/] end] prefix
          lappend ports $prefix
        }
      }
    }
    dict set links $from_slice $to_slice [lsort -unique $ports]
  }
}

proc tap_side {tap} {
  return [expr {[regexp {^(u_slice[0-9]+)/} $tap -> slice] ? $slice : "top"}]
}

set hold_pattern {^hold[0-9]+$}
if {[info exists ::env(TOE_HOLD_PATTERN)]} {
  set hold_pattern $::env(TOE_HOLD_PATTERN)
}

# Clock arrivals are read before any path search, because a search with
# -from leaves filtered arrivals behind and frees the path ends of the last.
dict for {name driver} $parent {
  clock_arrival $name
}

# Paths from each tap's registers: the worst path to every endpoint that they
# reach, in both checks. Paths to the engine's output ports have no capture
# tap and stay with the port budgets.
set path_limit 200000
set records {}
set port_paths 0
foreach launch_tap [lsort -unique [dict values $sink_tap]] {
  set from {}
  dict for {cell tap} $sink_tap {
    if {$tap eq $launch_tap && [dict exists $registers $cell]} {
      lappend from [sta::find_pin [dict get $sink_pin $cell]]
    }
  }
  foreach {check side} {setup max hold min} {
    set path_ends [find_timing_paths -from $from -path_delay $side -group_path_count $path_limit -endpoint_path_count 1]
    if {[llength $path_ends] >= $path_limit} {
      metric_error "more than $path_limit paths from $launch_tap"
    }
    foreach path_end $path_ends {
      set capture_cell [get_full_name [get_cells -quiet -of_objects [get_property $path_end endpoint]]]
      if {$capture_cell eq "" || ![dict exists $sink_tap $capture_cell]} {
        if {$check eq "setup"} {
          incr port_paths
        }
        continue
      }
      set launch_cell [get_full_name [get_cells -of_objects [get_property $path_end startpoint]]]
      set buffers {}
      set slvt {}
      if {$check eq "hold"} {
        foreach point [get_property $path_end points] {
          set cell [get_cells -quiet -of_objects [get_property $point pin]]
          if {[llength $cell] && [regexp $hold_pattern [lindex [split [get_full_name $cell] /] end]]} {
            lappend buffers [get_full_name $cell]
          }
          # SLVT cells, which the 950 MHz grade takes for setup, speed up the hold path too
          if {[llength $cell] && [string match *_ASAP7_75t_SL [get_property $cell ref_name]]} {
            lappend slvt [get_full_name $cell]
          }
        }
      }
      lappend records [list $check $launch_tap $launch_cell $capture_cell [get_property $path_end slack] $buffers $slvt]
    }
  }
}

set pairs [dict create]
foreach record $records {
  lassign $record check launch_tap launch_cell capture_cell slack buffers slvt
  if {![dict exists $sink_pin $launch_cell]} {
    metric_error "$launch_cell starts a path from $launch_tap but is on no tap"
  }
  if {![string is double -strict $slack]} {
    metric_error "the $check path from $launch_cell to $capture_cell has no slack"
  }
  set capture_tap [dict get $sink_tap $capture_cell]
  set kind data
  if {![dict exists $registers $capture_cell]} {
    set kind [expr {[dict get $gate_depth $capture_cell] == 0 ? "root gate" : "gate"}]
  }
  set key [list $launch_tap $capture_tap $kind]

  # OCV on the unshared tree: late minus early arrival below the common point
  set launch_pin [dict get $sink_pin $launch_cell]
  set capture_pin [dict get $sink_pin $capture_cell]
  set common [common_point $launch_pin $capture_pin]
  lassign [clock_arrival $common] common_late common_early
  lassign [clock_arrival $launch_pin] launch_late launch_early
  lassign [clock_arrival $capture_pin] capture_late capture_early
  set ocv [expr {$launch_late - $launch_early + $capture_late - $capture_early - 2 * ($common_late - $common_early)}]

  if {![dict exists $pairs $key]} {
    dict set pairs $key [dict create endpoints {} setup {} hold {} worst_ocv 0.0 hold_path {} buffers {} slvt {}]
  }
  set pair [dict get $pairs $key]
  dict set pair endpoints $capture_cell 1
  if {$ocv > [dict get $pair worst_ocv]} {
    dict set pair worst_ocv $ocv
  }
  if {[dict get $pair $check] eq "" || $slack < [dict get $pair $check]} {
    dict set pair $check $slack
    if {$check eq "hold"} {
      dict set pair hold_path [list $common [expr {$launch_late - $common_late}] [expr {$capture_late - $common_late}] $ocv]
    }
  }
  foreach buffer $buffers {
    dict set pair buffers $buffer 1
  }
  foreach cell $slvt {
    dict set pair slvt $cell 1
  }
  dict set pairs $key $pair
}

# Pair classes. A slice-to-slice pair is named by the link ports that it
# crosses.
proc pair_class {launch_tap capture_tap kind} {
  set from [tap_side $launch_tap]
  set to [tap_side $capture_tap]
  if {$kind eq "root gate"} {
    return [expr {$to eq "top" ? "region gate enable" : "slice root gate enable"}]
  }
  if {$kind eq "gate"} {
    return "gate enable"
  }
  if {$from eq "top" && $to eq "top"} {
    return [expr {$launch_tap eq $capture_tap ? "top, same tap" : "top tap to top tap"}]
  }
  if {$from eq "top"} {
    return "top to slice"
  }
  if {$to eq "top"} {
    return "slice to top"
  }
  if {$from eq $to} {
    return "slice, same tap"
  }
  set ports [dict get $::links $from $to]
  if {![llength $ports]} {
    return "slice to slice"
  }
  return "slice to slice over [join $ports {, }]"
}

set rows {}
foreach key [dict keys $pairs] {
  lassign $key launch_tap capture_tap kind
  lappend rows [list [pair_class $launch_tap $capture_tap $kind] $launch_tap $capture_tap $kind]
}

set table $reports/${mode}_${corner}_taps.rpt
set file [open $table w]
puts $file "Tap pairs at $mode $corner, slack and delays in ps. Unshared: late clock delay below the common point,"
puts $file "launch and capture side, on the worst hold path. OCV: late minus early arrival on both unshared parts,"
puts $file "on the worst hold path and the worst of the pair. Hold buffers (top, slice) and SLVT cells: on the pair's"
puts $file "worst hold paths.\n"
set format "%-18s %-18s %-28s %6s %8s %8s  %-22s %7s %7s %6s %6s  %5s %5s %5s"
puts $file [format $format launch capture class paths setup hold "common point" launch capture OCV "worst" top slice SLVT]
set summary [dict create]
foreach row [lsort -index 0 [lsort -index 2 [lsort -index 1 $rows]]] {
  lassign $row class launch_tap capture_tap kind
  set pair [dict get $pairs [list $launch_tap $capture_tap $kind]]
  foreach check {setup hold} {
    if {[dict get $pair $check] eq ""} {
      metric_error "$class $launch_tap -> $capture_tap has no $check path"
    }
  }
  lassign [dict get $pair hold_path] common launch_delay capture_delay ocv
  set top_buffers 0
  set slice_buffers 0
  foreach buffer [dict keys [dict get $pair buffers]] {
    if {[regexp {^u_slice[0-9]+/} $buffer]} {
      incr slice_buffers
    } else {
      incr top_buffers
    }
  }
  set paths [dict size [dict get $pair endpoints]]
  puts $file [format $format [regsub {/core_clk$|_buf/A$} $launch_tap {}] [regsub {/core_clk$|_buf/A$} $capture_tap {}] \
    $class $paths [format %.1f [dict get $pair setup]] [format %.1f [dict get $pair hold]] $common \
    [format %.1f $launch_delay] [format %.1f $capture_delay] [format %.1f $ocv] [format %.1f [dict get $pair worst_ocv]] \
    $top_buffers $slice_buffers [dict size [dict get $pair slvt]]]

  if {![dict exists $summary $class]} {
    dict set summary $class [list 0 0 1e9 1e9 0.0 0 0 0]
  }
  lassign [dict get $summary $class] count total setup hold worst top slice slvt
  dict set summary $class [list [incr count] [expr {$total + $paths}] [expr {min($setup, [dict get $pair setup])}] \
    [expr {min($hold, [dict get $pair hold])}] [expr {max($worst, [dict get $pair worst_ocv])}] \
    [expr {$top + $top_buffers}] [expr {$slice + $slice_buffers}] [expr {$slvt + [dict size [dict get $pair slvt]]}]]
}
close $file

puts "tap pairs ($table), $port_paths paths to engine outputs left to the port budgets:"
puts [format "  %-30s %5s %6s %8s %8s %7s %11s %5s" class pairs paths setup hold OCV "hold bufs" SLVT]
foreach class [lsort [dict keys $summary]] {
  lassign [dict get $summary $class] count total setup hold worst top slice slvt
  puts [format "  %-30s %5d %6d %8.1f %8.1f %7.1f %5d/%-5d %5d" $class $count $total $setup $hold $worst $top $slice $slvt]
}
foreach class {"top to slice" "slice to top" "top tap to top tap" "region gate enable" "slice root gate enable"} {
  if {![dict exists $summary $class]} {
    metric_error "no tap pair of class '$class'"
  }
}
if {![llength [lsearch -all -glob [dict keys $summary] "slice to slice over *"]]} {
  metric_error "no tap pair over a link between slices"
}

metric_exit
