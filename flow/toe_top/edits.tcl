# Edits ahead of timing repair after the tree, on nets that the flow's own
# buffering leaves alone

# Test mode input
# buffer_ports leaves an input under case analysis alone, so scan_mode ran from
# its pin to the reset synchroniser and the four slices through 62 fF of wire,
# 475 ps of slew at SS against the 320 ps limit (top sign-off 2). The channel
# below the band has no rows, so the buffer goes on the first row above the pin.
set block [ord::get_db_block]
set box [[lindex [[$block findBTerm scan_mode] getBPins] 0] getBBox]
set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
set row_y {}
foreach row [$block getRows] {
  set row_box [$row getBBox]
  if {[$row_box xMin] <= $pin_x && [$row_box xMax] >= $pin_x} {
    lappend row_y [$row_box yMin]
  }
}
insert_buffer -net scan_mode -buffer_cell BUFx6f_ASAP7_75t_L \
  -location [list [microns $pin_x] [microns [tcl::mathfunc::min {*}$row_y]]] \
  -buffer_name scan_mode_buf -net_name scan_mode_buffered
