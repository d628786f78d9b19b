# After the tree: the SRAMs join it early, and port delays follow the built
# tree, so the constraints are read again before timing repair
source $::env(TOE_ROOT)/flow/toe_slice/setup.tcl

sram_clocks_attach $::toe::sram_clock_depth $::toe::sram_clock_buffer
estimate_parasitics -placement

set ::clock_tree_built 1
read_sdc $::env(TOE_FLOW_SDC)
repair_timing_grade $::toe::slvt_setup_margin
detailed_placement
