# Slice and SRAM placement
source $::env(TOE_ROOT)/flow/toe_top/setup.tcl

set core [core_box]
set slice_height [lindex [master_size [[lindex [block_insts $::toe::slice] 0] getMaster]] 1]
set band_height [expr {[lindex $core 3] - [lindex $core 1] - 2 * $slice_height}]
foreach item [concat [slice_plan $core $band_height] [table_plan [band_box $core $band_height]]] {
  place_block {*}$item
}
