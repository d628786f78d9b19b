# Scan flops in place of plain ones, before the tap cells and the grid
source $::env(TOE_ROOT)/flow/$::env(TOE_LEVEL)/setup.tcl

scan_swap scan_en
