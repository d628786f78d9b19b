# Reset removal buffers, sourced after the scan_mode buffer of edits.tcl up to
# commit e44a5eb. The flow no longer runs it: the top's SDC now bounds core_rst_n
# as an asynchronous input with no removal check from the pin, so the loop has no
# slack to read.

# Reset removal
# The synchroniser sits on an always-on branch that is padded to the slice's
# insertion delay, later than the clock arrival that the reset input's budget
# counts from, and the flow's hold repair leaves removal alone. Two buffers
# served in top route 3. With the branch padded on a head of its own and the
# slice at 343.6 ps, removal came out 4 ps short on a trial routed top, 25 ps
# below its estimate after the tree. So buffers go ahead of the input buffer
# until removal has the margin below at the fast corner. Recovery has over
# 400 ps to spare.
set removal_margin 40.0
set stage_pins [get_pins {u_reset_sync/stage*/RESETN}]
set reset_net [get_nets -of [get_pins {u_reset_sync/stage1*/RESETN}]]
set input_buffer [get_cells -of [get_pins -of $reset_net -filter "direction == output"]]
set load [get_pins -of $input_buffer -filter "direction == input"]
for {set count 0} {$count < 10} {incr count} {
  estimate_parasitics -placement
  set removal [tcl::mathfunc::min {*}[lmap pin $stage_pins {get_property $pin slack_min}]]
  puts [format "Reset removal slack %.1f ps with %d buffers" $removal $count]
  if {$removal >= $removal_margin} {
    break
  }
  insert_buffer -load_pins $load -buffer_cell BUFx2_ASAP7_75t_L -buffer_name reset_removal_buf
  set load [get_pins -of [get_cells -of [get_pins -of [get_nets -of $load] -filter "direction == output"]] -filter "direction == input"]
}
