# Slice views for the top, from a placed database (TOE_PLACED_ODB): LEF, and
# Liberty for the one corner loaded (make runs this once with CORNERS=slow and
# once with fast).
# These rest on ideal clocks and estimated wires, so the top's figures from
# them are estimates until the routed views replace them.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(TOE_PLACED_ODB) 2_floorplan.sdc
source $::env(TOE_ROOT)/flow/toe_slice/setup.tcl

set folder $::env(WORK_HOME)/abstract
file mkdir $folder
set corner $::env(CORNERS)
estimate_parasitics -placement
write_timing_model -library_name toe_slice_$corner $folder/toe_slice_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $folder/toe_slice.lef
}
