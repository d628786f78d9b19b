# Clock wires are estimated on M5, where the tree's trunks run. The platform's
# default clock RC is about 2.7 times M5's resistance and overbuilds the tree.
set_wire_rc -clock -layer M5

source $::env(TOE_ROOT)/flow/toe_slice/setup.tcl
sram_clocks_detach

# The H-tree leaf ends on one buffer right behind the clock pin, the same cell
# as at the top's taps, so that all eight leaves see the same load whatever
# the tree below asks for
set block [ord::get_db_block]
set clock_port [$block findBTerm core_clk]
set clock_net [$clock_port getNet]
set pin_box [$clock_port getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]

set master [[ord::get_db] findMaster $::toe::pin_clock_cell]
set pin_buffer [odb::dbInst_create $block $master clk_pin_buf]
set tree_net [odb::dbNet_create $block clk_pin]
$tree_net setSigType CLOCK
foreach iterm [$clock_net getITerms] {
  if {[$iterm isInputSignal]} {
    $iterm disconnect
    $iterm connect $tree_net
  }
}
[$pin_buffer findITerm A] connect $clock_net
[$pin_buffer findITerm Y] connect $tree_net
$pin_buffer setLocation [expr {$pin_x - [$master getWidth] / 2}] $pin_y
$pin_buffer setPlacementStatus PLACED
detailed_placement
$pin_buffer setPlacementStatus FIRM
lassign [inst_centre $pin_buffer] buffer_x buffer_y
puts [format "Clock pin buffer %s at %.2f %.2f, %.2f um from the pin" [$master getName] $buffer_x $buffer_y \
  [expr {abs($buffer_x - [microns $pin_x]) + abs($buffer_y - [microns $pin_y])}]]
