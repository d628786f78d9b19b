# Hold round on the routed database, through the flow's run target:
# make ... run RUN_SCRIPT=flow/toe_slice/eco.tcl ECO_SPEF_DIR=<folder with slow.spef and fast.spef>
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
source $::env(TOE_ROOT)/flow/toe_slice/setup.tcl

foreach corner {slow fast} {
  read_spef -corner $corner $::env(ECO_SPEF_DIR)/$corner.spef
}

remove_fillers
global_route -start_incremental
repair_timing -hold -hold_margin 0.01
detailed_placement
global_route -end_incremental
detailed_route
orfs_write_db $::env(RESULTS_DIR)/7_eco.odb
