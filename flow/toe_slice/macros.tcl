# SRAM placement
source $::env(TOE_ROOT)/flow/toe_slice/setup.tcl

foreach item [macro_plan [core_box]] {
  place_block {*}$item
}
