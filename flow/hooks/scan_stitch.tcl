# Chains by location, once the placer has put the flops near their logic
source $::env(TOE_ROOT)/flow/$::env(TOE_LEVEL)/setup.tcl

set ordered [serpentine_order [scan_flops] $::toe::scan_strip]
if {[info commands scan_tap] ne ""} {
  set keyed [lmap flop $ordered {list [scan_tap $flop] $flop}]
  set ordered [lmap item [lsort -integer -index 0 $keyed] {lindex $item 1}]
  scan_stitch $ordered $::toe::chains scan_tap
} else {
  scan_stitch $ordered $::toe::chains
}
